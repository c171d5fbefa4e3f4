// ============================================================================
// bank_first_set.v    Lowest set bit of a vector
// ============================================================================
module bank_first_set #(
    parameter WIDTH = 128
) (
    input  wire [WIDTH-1:0] vector,
    output wire             found,
    output wire [6:0]       index
);

    // Padded to 128 bits, so the index is always seven bits wide
    wire [127:0] padded;
    wire [15:0]  group_any;
    wire [2:0]   group_index [0:15];

    genvar bit_number;
    genvar group;

    generate
        for (bit_number = 0; bit_number < 128; bit_number = bit_number + 1) begin : pad
            if (bit_number < WIDTH) begin : used
                assign padded[bit_number] = vector[bit_number];
            end else begin : unused
                assign padded[bit_number] = 1'b0;
            end
        end
    endgenerate

    // ---------------------------------------------------------------------------
    // Lowest set bit within each group of eight
    // ---------------------------------------------------------------------------
    generate
        for (group = 0; group < 16; group = group + 1) begin : eight
            wire [7:0] slice = padded[group*8 +: 8];
            reg  [2:0] lowest;

            always @(*) begin
                casez (slice)
                    8'b???????1: lowest = 3'd0;
                    8'b??????10: lowest = 3'd1;
                    8'b?????100: lowest = 3'd2;
                    8'b????1000: lowest = 3'd3;
                    8'b???10000: lowest = 3'd4;
                    8'b??100000: lowest = 3'd5;
                    8'b?1000000: lowest = 3'd6;
                    default:     lowest = 3'd7;
                endcase
            end

            assign group_any[group]   = |slice;
            assign group_index[group] = lowest;
        end
    endgenerate

    // ---------------------------------------------------------------------------
    // Lowest group with a set bit
    // ---------------------------------------------------------------------------
    reg [3:0] first_group;
    integer   scan;

    always @(*) begin
        first_group = 4'd0;
        for (scan = 15; scan >= 0; scan = scan - 1) begin
            if (group_any[scan]) begin
                first_group = scan[3:0];
            end
        end
    end

    assign found = |group_any;
    assign index = {first_group, group_index[first_group]};

endmodule
