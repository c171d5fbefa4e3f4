// ============================================================================
// clock_switch.v    Glitch-free switch between refclk and the PLL
// ============================================================================
module clock_switch (
    input  ref_clock,
    input  pll_clock,
    input  select,
    input  pll_lock,
    input  por_n,
    output clock,
    output ref_active,
    output pll_active
);

    wire pll_clock_n;
    wire select_stage1_n;
    wire select_synced;
    wire ref_off_stage1;
    wire ref_on_synced;
    wire pll_enable;
    wire pll_clear_n;
    wire pll_gate;
    wire pll_report;
    wire pll_off_stage1;
    wire pll_on_synced;
    wire ref_enable;
    wire ref_gate;
    wire ref_report;

    // Built from kit cells so that synthesis keeps the structure. Flip-flop
    // outputs are inverted (QN), so each D input is the complement of the
    // wanted state.

    // ---------------------------------------------------------------------------
    // PLL side
    // ---------------------------------------------------------------------------
    INVx1_ASAP7_75t_R u_pll_clock_inverter (
        .A (pll_clock),
        .Y (pll_clock_n)
    );

    // select into the PLL domain, cleared to refclk by por
    DFFASRHQNx1_ASAP7_75t_R u_select_stage1 (
        .CLK    (pll_clock),
        .D      (select),
        .RESETN (por_n),
        .SETN   (1'b1),
        .QN     (select_stage1_n)
    );

    DFFASRHQNx1_ASAP7_75t_R u_select_stage2 (
        .CLK    (pll_clock),
        .D      (select_stage1_n),
        .RESETN (1'b1),
        .SETN   (por_n),
        .QN     (select_synced)
    );

    // refclk gate state into the PLL domain, taken as on during por
    DFFASRHQNx1_ASAP7_75t_R u_ref_on_stage1 (
        .CLK    (pll_clock),
        .D      (ref_report),
        .RESETN (1'b1),
        .SETN   (por_n),
        .QN     (ref_off_stage1)
    );

    DFFASRHQNx1_ASAP7_75t_R u_ref_on_stage2 (
        .CLK    (pll_clock),
        .D      (ref_off_stage1),
        .RESETN (por_n),
        .SETN   (1'b1),
        .QN     (ref_on_synced)
    );

    assign pll_enable = select_synced & ~ref_on_synced;

    // The gate is cleared at once by por only while the PLL is unlocked,
    // because its output is then held low and the clear cannot cut a pulse.
    // A locked PLL closes the gate on its own low phase through the cleared
    // stages above.
    assign pll_clear_n = por_n | pll_lock;

    DFFASRHQNx1_ASAP7_75t_R u_pll_gate (
        .CLK    (pll_clock_n),
        .D      (~pll_enable),
        .RESETN (1'b1),
        .SETN   (pll_clear_n),
        .QN     (pll_gate)
    );

    // Closing is reported one PLL cycle after the gate closes, so the core
    // clock stays low for at least a full cycle of the clock being left
    DFFASRHQNx1_ASAP7_75t_R u_pll_report (
        .CLK    (pll_clock_n),
        .D      (~(pll_enable | pll_gate)),
        .RESETN (1'b1),
        .SETN   (pll_clear_n),
        .QN     (pll_report)
    );

    // ---------------------------------------------------------------------------
    // refclk side
    // ---------------------------------------------------------------------------
    // PLL gate state into the refclk domain; no por here, so refclk can take
    // over while por is held
    DFFHQNx1_ASAP7_75t_R u_pll_on_stage1 (
        .CLK (ref_clock),
        .D   (pll_report),
        .QN  (pll_off_stage1)
    );

    DFFHQNx1_ASAP7_75t_R u_pll_on_stage2 (
        .CLK (ref_clock),
        .D   (pll_off_stage1),
        .QN  (pll_on_synced)
    );

    assign ref_enable = ~select & ~pll_on_synced;

    DFFLQNx1_ASAP7_75t_R u_ref_gate (
        .CLK (ref_clock),
        .D   (~ref_enable),
        .QN  (ref_gate)
    );

    DFFLQNx1_ASAP7_75t_R u_ref_report (
        .CLK (ref_clock),
        .D   (~(ref_enable | ref_gate)),
        .QN  (ref_report)
    );

    // ---------------------------------------------------------------------------
    // Output
    // ---------------------------------------------------------------------------
    AO22x1_ASAP7_75t_R u_combine (
        .A1 (ref_clock),
        .A2 (ref_gate),
        .B1 (pll_clock),
        .B2 (pll_gate),
        .Y  (clock)
    );

    assign ref_active = ref_gate;
    assign pll_active = pll_on_synced;

endmodule
