// ============================================================================
// bank_read_port.v    Counter read for the AHB registers
// ============================================================================
module bank_read_port (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             request_valid,
    input  wire [9:0]       request_voq,
    input  wire             issued,
    input  wire [7:0][31:0] result_queued,
    input  wire [7:0][31:0] result_requested,
    output wire             read_valid,
    output wire             read_waiting,
    output wire [9:0]       read_voq,
    output wire             done,
    output wire [31:0]      queued,
    output wire [31:0]      requested
);

    reg        outstanding_q;
    reg        held_q;
    reg [9:0]  held_voq_q;
    reg        data_valid_q;
    reg [2:0]  data_bank_q;
    reg        modify_valid_q;
    reg [2:0]  modify_bank_q;
    reg        write_valid_q;
    reg [2:0]  write_bank_q;
    reg        done_q;
    reg [31:0] queued_q;
    reg [31:0] requested_q;

    // A request while another is outstanding is ignored.
    wire accept = request_valid & !outstanding_q;

    assign read_valid   = held_q | accept;
    assign read_waiting = held_q;
    assign read_voq   = held_q ? held_voq_q : request_voq;

    wire [2:0] read_bank = read_voq[5:3] ^ read_voq[2:0];

    assign done      = done_q;
    assign queued    = queued_q;
    assign requested = requested_q;

    // ---------------------------------------------------------------------------
    // Request until issued
    // ---------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            outstanding_q <= 1'b0;
            held_q        <= 1'b0;
            held_voq_q    <= 10'd0;
        end else begin
            if (write_valid_q) begin
                outstanding_q <= 1'b0;
            end else if (accept) begin
                outstanding_q <= 1'b1;
            end
            held_q     <= read_valid & !issued;
            held_voq_q <= read_voq;
        end
    end

    // ---------------------------------------------------------------------------
    // Follow the read through its RMW
    // ---------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            data_valid_q   <= 1'b0;
            data_bank_q    <= 3'd0;
            modify_valid_q <= 1'b0;
            modify_bank_q  <= 3'd0;
            write_valid_q  <= 1'b0;
            write_bank_q   <= 3'd0;
        end else begin
            data_valid_q   <= read_valid & issued;
            data_bank_q    <= read_bank;
            modify_valid_q <= data_valid_q;
            modify_bank_q  <= data_bank_q;
            write_valid_q  <= modify_valid_q;
            write_bank_q   <= modify_bank_q;
        end
    end

    // ---------------------------------------------------------------------------
    // Result registers, from the write stage after the merged RMW
    // ---------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            done_q      <= 1'b0;
            queued_q    <= 32'd0;
            requested_q <= 32'd0;
        end else begin
            done_q <= write_valid_q;
            if (write_valid_q) begin
                queued_q    <= result_queued[write_bank_q];
                requested_q <= result_requested[write_bank_q];
            end
        end
    end

endmodule
