// ============================================================================
// slice_tx_output.v    Staging read pipeline and TX output stage
// ============================================================================
module slice_tx_output (
    input              clk,
    input              rst_n,
    input              read_enable,
    input      [1:0]   read_beat,
    input              idle_late,
    input      [511:0] pair0_rdata,
    input      [511:0] pair1_rdata,
    output reg [511:0] beat_data,
    output     [1:0]   beat_index,
    input      [31:0]  crc,
    output reg [511:0] tx_data,
    output reg         tx_valid,
    output reg         tx_sop,
    output reg         ev_sent,
    output reg         ev_late
);

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg       stage1_valid;
    reg [1:0] stage1_beat;
    reg       stage1_late;
    reg       stage2_valid;
    reg [1:0] stage2_beat;
    reg       stage2_late;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_beat  <= 2'd0;
            stage1_late  <= 1'b0;
            beat_data    <= 512'd0;
            stage2_valid <= 1'b0;
            stage2_beat  <= 2'd0;
            stage2_late  <= 1'b0;
        end else begin
            stage1_valid <= read_enable;
            stage1_beat  <= read_beat;
            stage1_late  <= idle_late;
            if (!stage1_valid) begin
                beat_data <= 512'd0;
            end else if (stage1_beat[0]) begin
                beat_data <= pair1_rdata;
            end else begin
                beat_data <= pair0_rdata;
            end
            stage2_valid <= stage1_valid;
            stage2_beat  <= stage1_beat;
            stage2_late  <= stage1_late;
        end
    end

    assign beat_index = stage2_beat;

    // ------------------------------------------------------------------------
    // CRC alignment
    // ------------------------------------------------------------------------

    reg         stage3_valid;
    reg [1:0]   stage3_beat;
    reg         stage3_late;
    reg [511:0] delay_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage3_beat  <= 2'd0;
            stage3_late  <= 1'b0;
            delay_data   <= 512'd0;
        end else begin
            stage3_valid <= stage2_valid;
            stage3_beat  <= stage2_beat;
            stage3_late  <= stage2_late;
            delay_data   <= beat_data;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            tx_data  <= 512'd0;
            tx_valid <= 1'b0;
            tx_sop   <= 1'b0;
            ev_sent  <= 1'b0;
            ev_late  <= 1'b0;
        end else begin
            if (!stage3_valid) begin
                tx_data <= 512'd0;
            end else if (stage3_beat == 2'd3) begin
                tx_data <= {crc, delay_data[479:0]};
            end else begin
                tx_data <= delay_data;
            end
            tx_valid <= stage3_valid;
            tx_sop   <= stage3_valid & (stage3_beat == 2'd0);
            ev_sent  <= stage3_valid & (stage3_beat == 2'd3);
            ev_late  <= stage3_late;
        end
    end

endmodule
