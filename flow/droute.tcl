# ============================================================================
# droute.tcl    Detailed route
# ============================================================================

set level $::env(LEVEL)
source [file join [file dirname [info script]] settings $level.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set results $build_root/$level
set reports $results/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_corner_views {ss ff}
read_db $results/6_groute.odb
set ::clock_tree_built 1
read_sdc $results/${level}_flow.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

detailed_route \
    -output_drc $reports/7_droute_drc.rpt \
    -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer \
    -verbose 1

# The database is written before any extraction, which would drop the
# router's patches
write_db  $results/7_droute.odb
write_def $results/7_droute.def
