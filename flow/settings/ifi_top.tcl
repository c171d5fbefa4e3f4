# ============================================================================
# ifi_top.tcl    Top level layout settings by stage
# ============================================================================

set partitions {link_slice counter_bank}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Partitions stand in one row, west to east, with their tops aligned. The
# east slices are mirrored so that every slice has its logic column and
# router pins toward the bank.
set partition_row {
    {u_slice0  R0}
    {u_slice1  R0}
    {u_bank    R0}
    {u_slice2  MY}
    {u_slice3  MY}
}
set channel          10.0
set channel_limit    12.0
# Two rows between the core and the die edge. With the core on the edge,
# the rails' via stacks and the M7 and M9 straps reached past the die (100
# router markers on supply wires).
set core_margin      0.54
set macro_halo       2.0

# PLL at the south centre under the bank, its halo reaching the die edge
set pll_instance     u_pll
set pll_under        u_bank
set pll_halo         4.0
set pll_left         217.728
set pll_bottom       5.0

# Pin sides: PCS south under each slice, TM north over each slice, clock
# south and TM queue ports north over the bank, AHB, resets and scan west.
# AHB and the resets take the south half of the west edge, nearest to the
# AHB registers and the reset synchronizers beside the PLL, and scan the
# north half. scan_clk stands at the south-west corner, where its wire to
# the scan muxes beside the PLL is shortest.
set pin_sides {}
set pin_ranges {
    left    0.00 0.05 {scan_clk}
    left    0.05 0.50 {ahb_* rst_n ref_rst_n}
    left    0.50 1.00 {scan_in* scan_out* scan_mode scan_enable}
}
set pin_spans {
    bottom  u_slice0  {pcs0_*}
    bottom  u_slice1  {pcs1_*}
    bottom  u_slice2  {pcs2_*}
    bottom  u_slice3  {pcs3_*}
    bottom  u_bank    {refclk fclk_out}
    top     u_slice0  {tm0_*}
    top     u_slice1  {tm1_*}
    top     u_slice2  {tm2_*}
    top     u_slice3  {tm3_*}
    top     u_bank    {tm_enq_* tm_deq_*}
}
# North and south ports use M5 alone, the layer of the partitions' pins
# and on the same track grid, so that each bus bit runs straight across its
# channel. With M7 ports as well, the first detailed route left 18,304
# violations, nearly all V6 and M6 at the partitions' north and south edges.
# Release 1.3 keeps release 1.2's pins, which the rules above placed for
# release 1.1's netlist: every signal pin is taken from the interface DEF
set pin_start_def signoff/start/ifi_top.def

set pin_layers_horizontal  {M4 M6}
set pin_layers_vertical    {M5}
set pin_min_tracks         2

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# Each rail has a bump every 50 um in both directions, modelled as source
# points on the M9 straps under it
set bump_pitch       50.0
set grid_top_layer   M9

# No rail via stack within 1.2 um above the PLL's halo over one of its pins
set pll_exit_clearance 1.2

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains       4
set scan_first_port   20

# The clock switch's flops run on refclk and the PLL output, which no scan
# mux reaches, so they stay out of the chains
set scan_exclude      {u_clock_switch.*}
set sync_first_stages {*stage1_q*}

# Port levels under which the last flop of every chain must be cleared
set scan_reset_values {rst_n 0 scan_mode 0 scan_enable 0}

# Most of the top's data flops have no reset, and the partitions' outputs
# are taken as unknown here, so the cone of unknown values after reset
# holds all but 7 of its flops. The top's chains end on flops that the reset
# clears, and the four-state run on the final netlists shows them known.
set scan_end_known_after_reset 0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set min_route_layer  M2
set max_route_layer  M7
set place_density    0.60

# These port buffers keep their cell through every repair. Outputs drive
# the channel wires to the next level. The TM data and tag inputs take the
# largest delay cell, which carries part of the hold that these ports need
# in shift mode at FF (48 ps before repair on layout T20).
set port_buffers {
    output  {pcs*_tx_* tm*_cell_ready tm_enq_ready tm_deq_* ahb_* scan_out*}  BUFx2_ASAP7_75t_R
    input   {tm*_cell_data* tm*_cell_tag*}  HB4xp67_ASAP7_75t_R
}

# One clock buffer every 150 um at most on the scan_clk wire from the west
# edge. The wire runs on the clock layers, where each buffer costs more than
# the wire it drives: at 50 um the seven buffers took 220 ps to the scan mux
# at SS, and at 90 um the port buffer and three more took 148 ps (release
# layout T18), 25 ps of the 615 ps that shift reached against 590.
set scan_clock_spacing 150.0

# The refclk domain's scan mux, and the chain that holds its flops within
# the core tree's window in shift mode
set scan_balance_mux    u_ref_scan_mux.u_mux
set scan_balance_buffer BUFx2_ASAP7_75t_L
set scan_balance_margin 20.0
set scan_balance_limit  40

# The clock switch's flops take their clocks from the nets at its combine
# gate, not from the balanced trees
set switch_combine u_clock_switch.u_combine
set switch_cells   *u_clock_switch*

# Core clock root cells, fixed above the PLL before global placement. The
# RTL gives them as AO22x1 RVT, which the simulators model; in the layout
# they take the LVT cell of twice the drive, like the tree's buffers. On
# release layout T18 the two in series took 73 ps at SS, of the 601 and 615
# ps that bypass and shift reached against the 590 ps limit.
set clock_mux_cells  {u_clock_switch.u_combine u_core_scan_mux.u_mux u_ref_scan_mux.u_mux}
set clock_mux_master AO22x2_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The plan of specification section 9: every register of the first
# placement within the cover radius of a group, more groups beside the
# AHB registers, request router, PLL controller and clock switch
# within the closer radius, and at least the plan's count
set spare_cover_radius  20.0
set spare_hot_radius    16.0
set spare_hot_cells     {u_registers.* u_request_router.* u_pll_controller.* u_clock_switch.*}
set spare_min_groups    20
set spare_max_groups    28
set spare_clock_exclude {u_clock_switch.*}

# A register that the second placement leaves farther than this from every
# group gets a group of its own, among the placed logic
set spare_top_up_radius 25.0
# Groups within the closer radius of these registers clock their flop on
# the net of the nearest one
set spare_reference_cells {u_pll_controller.*}

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
# Clock wires are estimated as M5 and routed on M4 to M7, where the
# platform's default of 51 ohm/um would overstate the tree by half
set clock_wire_layer   M5
set clock_route_layers M4-M7
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set memory_masters     {}
set memory_clock_pins  {}
set memory_clock_buffer BUFx12_ASAP7_75t_L

# The spine is built to fclk's mean arrival at the registers of both levels
# and to fclk_out's offset from it, release 1.2's (run R5, SS: mean 449.5 ps,
# fclk_out 439.5 early to 503.0 late). Delay cells after the core scan mux
# set the mean after the tree, on estimated wires; the correction is what the
# routed layout at sign-off adds to that estimate (layout T45, run L27). The
# SS mean is aimed 2.9 ps above release 1.2's, because on T45 the FF mean
# fell 3.0 ps further below release 1.2's (267.8 ps) than the SS mean did, and
# both must stay within 5 ps of it. fclk_out's
# port buffer and a delay cell ahead of it are chosen on the extracted wires
# of the func repair round to bring its offsets at SS and FF nearest release
# 1.2's (21.8 and 8.8 ps). The top's leaves reach FF relatively earlier than
# the partitions' registers, so the choice includes SLVT cells, whose delay
# moves less between corners. The ratios turn the timer's SS late and FF
# early arrivals into the check's SS midpoint and FF late arrival (release
# 1.2's fclk_out: 0.937 = (439.5 + 503.0) / 2 / 503.0, 1.134 = 294.0 /
# 259.2); the bias is what the flat check on sign-off's extraction reads over
# this estimate (layout T45, run L27).
set clock_target_clock     fclk
set clock_target_mean      452.4
set clock_target_correction        -2.9
set clock_target_root_cell u_core_scan_mux.u_mux
set clock_target_cells     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                            BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
set clock_target_step      2.0

# Faster cells for the root, taken in turn when the tree comes out later
# than the target: the root gates and the tree's first buffer in SLVT. At
# SS each takes 5 to 8 ps off every sink, at FF 1.5 to 2.5 (trial layouts).
set clock_target_fast_cells {u_core_scan_mux.u_mux    AO22x2_ASAP7_75t_SL
                             u_clock_switch.u_combine AO22x2_ASAP7_75t_SL
                             clkbuf_0_*               BUFx12_ASAP7_75t_SL}
# After routing the root cells' flavours are chosen again on the extracted
# wires. With the slice of release 1.6 this stage's estimate read 8.7 ps over
# the flat check on sign-off's extraction (layout T45, run L27), so the target
# is raised by that.
set clock_target_routed_bias 8.7
set clock_target_port_offsets {21.8 8.8}
set clock_target_ratios    {0.9369 1.1343}
set clock_target_port_bias {12.0 3.8}
set clock_target_port_buffers {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                               BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set clock_target_port_pads {none BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L HB1xp67_ASAP7_75t_SL
                            BUFx4_ASAP7_75t_SL}

# The refclk domain's scan branch is balanced in shift mode before routing
set clock_tree_result  5_shift

set setup_margin       0

# Hold is repaired on extracted wires, to 15 ps beyond the 8 ps uncertainty
# in every mode: the partitions' 14 ps and 1 ps that the shift round's new
# wires took once routed (layout T23). The margin is derived in the
# specification, section 2.6.
set eco_hold_margin    15

# The flat check read the TM data inputs' hold in shift at FF 13 ps below the
# shift round's own figure on the mended RTL's layout (run L23: -1.1 ps), so
# that round pads to 20 ps
set eco_mode_hold_margin {shift 20}

# The shift round repairs hold ahead of the func round
set eco_shift_first  1

# Crossings from the clock switch keep their func bound in the other rounds
set eco_crossing_cells {u_clock_switch.*}

# Ports keep their func budgets in the other rounds. Scaled to fclk's period,
# the shift round's TM input budget fell to 72 ps against func's 600, and its
# hold buffers on tm_deq_ready's fanout cost func setup 71 ps (layout T42).
set eco_port_budget_floor 1

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Every clock net keeps twice the layer's spacing, assigned once the tree
# is built, so that a later wire beside it can't change its delay
set clock_rule         CLOCK_2S
set clock_rule_spacing 2

# Global routing sees a quarter less capacity on every layer, which leaves
# the detailed router room for pin access and vias
set route_adjustment   0.25
