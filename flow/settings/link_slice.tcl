# ============================================================================
# link_slice.tcl    Link slice layout settings by stage
# ============================================================================

set partitions {}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Height stays at the plan's 220 um so that all partitions share one row in
# the top. The utilization set the width of the first outline.
set core_height      220.0
set core_margin      0.0
set utilization      0.52
set macro_halo       2.0

# Outline and pins stay those of the interface that the top places (release
# 1.2's), since a change of the RTL moves the width that the area gives
set outline_start_def signoff/start/link_slice.def
set pin_start_def     signoff/start/link_slice.def

# Buffers from placement repair, as a share of the cell area with scan
# flops (2.1% in the first placed run), so that utilization is met as placed
set repair_allowance 0.02

# SRAM column at the west edge, north to south in data-flow order, pins
# mirrored to face the logic in the east
set macro_column {
    {u_stage0*  MY}
    {u_stage1*  MY}
    {u_stage2*  MY}
    {u_stage3*  MY}
    {u_table*   MY}
}
set macro_gap        1.08

# Four rows between the column and the north and south edges, inside the
# macro halo, so no cell is placed there
set macro_edge_clearance 1.08

# Pin sides: TM north, PCS south, router, clock and scan east
set pin_sides {
    top     {cell_data* cell_tag* cell_valid cell_ready}
    bottom  {tx_data* tx_valid tx_sop tx_ctrl* rx_ctrl*}
    right   {clk rst_n scan_* epoch req_* accept_enable acc_* void_* ev_*}
}

# The slices are mirrored in the top, and M3 and M5 tracks cannot both stay
# on grid under a mirror, so north and south pins use M5 alone. The SRAM
# column stands clear of both edges, which opens the edge above it to pins
# (the fakeram obstructs M1 to M4 only), so that the 650 PCS pins can keep
# a free track between them for their V5 cuts. East pins stay off M6,
# where four of them lay within 0.1 um of a grid strap and the first
# detailed route stalled at 76 spacing faults on M4 to M6.
set pin_layers_horizontal  {M4}
set pin_layers_vertical    {M5}
set pin_min_tracks         2

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set grid_top_layer   M6
set grid_pin_layer   M6

# Straps in um. M6 pins every 5.4 um keep the M5 run from any cell to a pin
# within 2.7 um. At 0.216 um an M5 strap takes four cuts on V3 and three on
# V4, where 0.120 um took two of each.
set m5_strap_width   0.216
set m5_strap_spacing 0.072
set m5_strap_pitch   5.400
set m5_strap_offset  0.300
set m6_strap_width   0.288
set m6_strap_spacing 0.096
set m6_strap_pitch   5.400

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains       4
set scan_first_port   0
set scan_exclude      {}
set sync_first_stages {}

# Port levels under which the last flop of every chain must be cleared
set scan_reset_values {rst_n 0 scan_enable 0}

# Every flop here is cleared by the reset, so the memories' outputs are the
# only unknown values after it. A chain ends on a flop outside their cone.
set scan_end_known_after_reset 1

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set min_route_layer  M2
set max_route_layer  M6
set place_density    0.62

# Output port buffers drive the channel wires to the next level, so they
# keep a buffer of their own size through every repair
set port_buffers {
    output  *  BUFx2_ASAP7_75t_R
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The plan of specification section 9: every register of the first
# placement within the cover radius of a group, more groups beside the
# request, grant and accept logic
# within the closer radius, and at least the plan's count
set spare_cover_radius  20.0
set spare_hot_radius    10.0
set spare_hot_cells     {u_decoder.* u_arbiter.* req_* acc_* void_*}
set spare_min_groups    24
set spare_max_groups    30
set spare_clock_exclude {}
# Groups within the closer radius of these registers clock their flop on
# the net of the nearest one
set spare_reference_cells {}

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
# Clock wires are estimated as M5 and routed on M4 to M6, where the
# platform's default of 51 ohm/um would overstate the tree by half
set clock_wire_layer   M5
set clock_route_layers M4-M6
set clock_root_buffer  BUFx12_ASAP7_75t_L

# Sinks a leaf buffer drives. Left to its own choice with the 28 spare flops
# among the registers, the tree builder made 136 leaf buffers, not 88, and
# the tree 18 ps slower (trial layouts); 50 brings it back to release 1.2's
# insertion delay.
set clock_cluster_size 50
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set memory_masters     {fakeram7_64x256 fakeram7_64x28}
set memory_clock_pins  {clk}
set memory_clock_buffer BUFx12_ASAP7_75t_L

# Shift runs on the one clock, so the functional repair covers its hold
set clock_tree_result  5_cts

set setup_margin       0

# Hold is repaired once, on extracted wires, to 14 ps beyond the 8 ps
# uncertainty as the flow reads it, which sign-off reads about 2 ps lower.
# The margin is derived in the specification, section 2.6.
set eco_hold_margin    14

# One round on extracted wires, in func mode
set eco_shift_first  0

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

# ---------------------------------------------------------------------------
# Abstract for the top
# ---------------------------------------------------------------------------
# The obstruction on the pin layers stops this far inside every edge; the
# pins reach 84 nm in
set pin_layers       {M4 M5}
set pin_clearance    0.100
