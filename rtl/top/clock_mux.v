// ============================================================================
// clock_mux.v    Static clock multiplexer for test modes
// ============================================================================
module clock_mux (
    input  clock0,
    input  clock1,
    input  select,
    output clock
);

    wire select_n;

    // The kit has no MUX2, so an AO22 is used. The select is static in every mode.
    INVx1_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x1_ASAP7_75t_R u_mux (
        .A1 (clock1),
        .A2 (select),
        .B1 (clock0),
        .B2 (select_n),
        .Y  (clock)
    );

endmodule
