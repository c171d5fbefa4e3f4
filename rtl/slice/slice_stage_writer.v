// ============================================================================
// slice_stage_writer.v    Staging writer with beat realignment
// ============================================================================
module slice_stage_writer (
    input              clk,
    input              rst_n,
    input              read_pair,
    input              epoch,
    input              cell_valid,
    input      [5:0]   cell_tag,
    input      [511:0] cell_data,
    input              cell_expected,
    input              read_enable,
    input      [5:0]   read_address,
    output             staged_valid,
    output     [4:0]   staged_slot,
    output reg         discard_event,
    output             pair0_ce,
    output             pair0_we,
    output     [5:0]   pair0_addr,
    output             pair1_ce,
    output             pair1_we,
    output     [5:0]   pair1_addr,
    output     [511:0] write_data
);

    // ------------------------------------------------------------------------
    // Beat classification
    // ------------------------------------------------------------------------

    reg [1:0] beat;
    reg [1:0] discard_beat;

    // A beat is counted only if its slot waits for a cell, because the TM may
    // resume a cell that a reset cut, in either epoch, and the cells after it
    // come whole. Discarded beats have their own count, one event per four.
    wire current = cell_valid & (cell_tag[5] == epoch);
    wire store   = current & cell_expected;
    wire discard = cell_valid & ~store;

    // ------------------------------------------------------------------------
    // Realignment
    // ------------------------------------------------------------------------

    // The reader owns read_pair in every cycle and writes take the other
    // pair. A beat that arrives in the cycle of the wrong pair is held for one
    // cycle.
    reg         held;
    reg [5:0]   held_address;
    reg [511:0] held_data;

    wire       aligned       = beat[0] != read_pair;
    wire       write_enable  = held | (store & aligned);
    wire [5:0] write_address = held ? held_address : {cell_tag[4:0], beat[1]};

    assign write_data = held ? held_data : cell_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat          <= 2'd0;
            discard_beat  <= 2'd0;
            held          <= 1'b0;
            held_address  <= 6'd0;
            held_data     <= 512'd0;
            discard_event <= 1'b0;
        end else begin
            if (store) begin
                beat <= beat + 2'd1;
            end
            if (discard) begin
                discard_beat <= discard_beat + 2'd1;
            end
            held          <= store & ~aligned;
            held_address  <= {cell_tag[4:0], beat[1]};
            held_data     <= cell_data;
            discard_event <= discard & (discard_beat == 2'd0);
        end
    end

    // The rules judge only once a reset has acted: from power-up until then
    // the flops hold whatever state they came up in. The flag is read by
    // the rules alone, so synthesis removes it.
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    // Consecutive kept beats alternate pairs, so a held beat never meets an aligned one
    always @(posedge clk) begin
        if (checks_armed && rst_n && held && store) begin
            assert (!aligned);
        end
    end

    // The slot counts as staged when its last beat arrives. A held last beat
    // is written in the next cycle, still ahead of any read of that slot.
    assign staged_valid = store & (beat == 2'd3);
    assign staged_slot  = cell_tag[4:0];

    // ------------------------------------------------------------------------
    // Pair ports
    // ------------------------------------------------------------------------

    assign pair0_ce   = read_pair ? write_enable : read_enable;
    assign pair0_we   = read_pair & write_enable;
    assign pair0_addr = read_pair ? write_address : read_address;
    assign pair1_ce   = read_pair ? read_enable : write_enable;
    assign pair1_we   = ~read_pair & write_enable;
    assign pair1_addr = read_pair ? read_address : write_address;

endmodule
