# ============================================================================
# counter_bank.tcl    Counter bank layout settings by stage
# ============================================================================

set partitions {}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The plan's 180 um grows to 188 um, so that in the top the channel between
# the bank and the PLL keep-out below it is 11 um, within the 12 um limit.
set core_height      188.0
set core_margin      0.0
set utilization      0.54
set macro_halo       2.0

# Buffers from placement repair, as a share of the cell area with scan
# flops (3.2% in the first placed run), so that utilization is met as placed
set repair_allowance 0.03

# Register files in two columns, west mirrored and east unmirrored, so that
# every pin faces the central spine
set macro_columns {
    left   {u_bank0* u_bank1* u_bank2* u_bank3*}  MY
    right  {u_bank4* u_bank5* u_bank6* u_bank7*}  R0
}

# The east column's pins are reached from M5 tracks (offset 0.012 um, pitch
# 0.048 um), so the core widens by whole sites until its west edge lies on
# one. At a core 62.37 um wide it fell between two, and 1,372 routing
# violations lined that edge.
set east_column_track {0.012 0.048}

# Pin sides: enqueue and dequeue results north toward the TM ports, the
# routers and the AHB counter access west, on the side of the AHB ports,
# clock and scan south
set pin_sides {
    top     {enq_* grant_done_*}
    left    {req_ready req_valid* req0_* req1_* grant_valid grant_voq* grant_plane* grant_tag*
             cnt_rd_* sched_enable outstanding_limit* clear_busy}
    bottom  {clk rst_n scan_*}
}
# West pins stay off M6, whose grid straps shut in the pins that landed on
# them (no access point for 13 pins in the first detailed route). North and
# south pins stay off M3: the top's router found no access point for any of
# the 21 north pins on M3 of the bank's abstract.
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
set place_density    0.64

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
# scheduler (pick selector, operation arbiter, grant and request registers)
# within the closer radius, and at least the plan's count
set spare_cover_radius  20.0
set spare_hot_radius    10.0
set spare_hot_cells     {u_selector.* u_arbiter.* grant_* req0_* req1_*}
set spare_min_groups    24
set spare_max_groups    40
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
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set memory_masters     {fakeregfile_128x64}
set memory_clock_pins  {rclk wclk}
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
