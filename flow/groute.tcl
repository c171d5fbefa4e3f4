# ============================================================================
# groute.tcl    Global route and repair on routed estimates
# ============================================================================

set level $::env(LEVEL)
source [file join [file dirname [info script]] settings $level.tcl]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] reports.tcl]
set results $build_root/$level
set reports $results/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_corner_views {ss ff}
read_db $results/$clock_tree_result.odb
set ::clock_tree_built 1
read_sdc $results/${level}_flow.sdc
set_propagated_clock [all_clocks]
set_wire_models
bar_cells

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
assign_clock_rule
global_route -congestion_report_file $reports/6_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "before repair"
report_corners

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_repaired.rpt
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage 6_groute

write_db  $results/6_groute.odb
write_def $results/6_groute.def
