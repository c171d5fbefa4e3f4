// ============================================================================
// fakeram7_64x256.v    Simulation model of the 64x256 single-port SRAM
// ============================================================================
module fakeram7_64x256 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [5:0]   addr_in,
    input      [255:0] wd_in,
    output reg [255:0] rd_out
);

    reg [255:0] memory [0:63];

    // A write leaves the read port holding its last value
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
