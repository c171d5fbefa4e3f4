// ============================================================================
// slice_crc32.v    Pipelined CRC-32 over the first 252 bytes
// ============================================================================
module slice_crc32 (
    input          clk,
    input          rst_n,
    input  [511:0] beat_data,
    input  [1:0]   beat_index,
    output [31:0]  crc
);

    // ------------------------------------------------------------------------
    // Matrices
    // ------------------------------------------------------------------------

    // Reflected IEEE 802.3 polynomial. shift_zero advances a remainder by one
    // zero bit and shift_back undoes that step.
    localparam [31:0] POLYNOMIAL = 32'hEDB88320;

    function automatic [31:0] shift_zero(input [31:0] state);
        shift_zero = state[0] ? ((state >> 1) ^ POLYNOMIAL) : (state >> 1);
    endfunction

    function automatic [31:0] shift_back(input [31:0] state);
        reg [30:0] unfolded;
        begin
            unfolded   = state[31] ? (state[30:0] ^ POLYNOMIAL[30:0]) : state[30:0];
            shift_back = {unfolded, state[31]};
        end
    endfunction

    // Bit n of the zero-start remainder of a 64-byte beat, one mask bit per data bit
    function automatic [511:0] beat_mask(input [4:0] n);
        reg [31:0] column;
        integer    i;
        begin
            column = POLYNOMIAL;
            for (i = 511; i >= 0; i = i - 1) begin
                beat_mask[i] = column[n];
                column       = shift_zero(column);
            end
        end
    endfunction

    // Bit n of a remainder after a run of zero bits, 32 or more
    function automatic [31:0] advance_mask(input [4:0] n, input integer bits);
        reg [31:0] column;
        integer    i;
        integer    j;
        begin
            column = POLYNOMIAL;
            for (i = 0; i < bits - 32; i = i + 1) begin
                column = shift_zero(column);
            end
            for (j = 31; j >= 0; j = j - 1) begin
                advance_mask[j] = column[n];
                column          = shift_zero(column);
            end
        end
    endfunction

    // Bit n of a remainder taken back by 32 bits
    function automatic [31:0] back_mask(input [4:0] n);
        reg [31:0] column;
        integer    j;
        begin
            column = 32'h80000000;
            for (j = 0; j < 32; j = j + 1) begin
                column       = shift_back(column);
                back_mask[j] = column[n];
            end
        end
    endfunction

    // Effect of the all-ones start over 2016 bits, with the final inversion
    function automatic [31:0] start_effect(input integer bits);
        reg [31:0] state;
        integer    i;
        begin
            state = 32'hFFFFFFFF;
            for (i = 0; i < bits; i = i + 1) begin
                state = shift_zero(state);
            end
            start_effect = ~state;
        end
    endfunction

    localparam [31:0] START = start_effect(2016);

    // ------------------------------------------------------------------------
    // Beat remainder
    // ------------------------------------------------------------------------

    // Bytes 252..255 are left out of the last beat. The beat then stands as
    // though followed by 32 zero bits, which the last stage takes back.
    wire [31:0]  tail_bytes = (beat_index == 2'd3) ? 32'd0 : beat_data[511:480];
    wire [511:0] tree_input = {tail_bytes, beat_data[479:0]};
    wire [31:0]  partial_low;
    wire [31:0]  partial_high;

    genvar n;

    // Each half is registered on its own to keep the first stage shallow
    generate
        for (n = 0; n < 32; n = n + 1) begin : beat_tree
            localparam [511:0] MASK = beat_mask(n);
            assign partial_low[n]  = ^(tree_input[255:0] & MASK[255:0]);
            assign partial_high[n] = ^(tree_input[511:256] & MASK[511:256]);
        end
    endgenerate

    reg [31:0] partial_low_q;
    reg [31:0] partial_high_q;
    reg [1:0]  index_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            partial_low_q  <= 32'd0;
            partial_high_q <= 32'd0;
            index_q        <= 2'd0;
        end else begin
            partial_low_q  <= partial_low;
            partial_high_q <= partial_high;
            index_q        <= beat_index;
        end
    end

    wire [31:0] partial_q = partial_low_q ^ partial_high_q;

    // ------------------------------------------------------------------------
    // Combine
    // ------------------------------------------------------------------------

    reg  [31:0] total_q;
    wire [31:0] advanced;

    generate
        for (n = 0; n < 32; n = n + 1) begin : advance_tree
            localparam [31:0] LINE = advance_mask(n, 512);
            assign advanced[n] = ^(total_q & LINE);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            total_q <= 32'd0;
        end else if (index_q == 2'd0) begin
            total_q <= partial_q;
        end else begin
            total_q <= advanced ^ partial_q;
        end
    end

    // Beats 0..2 are in total_q when beat 3 is in partial_q
    generate
        for (n = 0; n < 32; n = n + 1) begin : final_tree
            localparam [63:0] LINE = {advance_mask(n, 480), back_mask(n)};
            assign crc[n] = ^({total_q, partial_q} & LINE) ^ START[n];
        end
    endgenerate

endmodule
