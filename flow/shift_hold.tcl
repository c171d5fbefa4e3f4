# ============================================================================
# shift_hold.tcl    Hold repair in scan shift mode
# ============================================================================

set level $::env(LEVEL)
source [file join [file dirname [info script]] settings $level.tcl]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] reports.tcl]
set results $build_root/$level
set reports $results/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# In shift mode the refclk domain runs on scan_clk through its own mux, so
# the chain's step from that domain into the core domain is a hold path
# that the functional mode, with the two clocks asynchronous, never times
read_corner_views {ss ff}
read_db $results/5_cts.odb
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(SDC_FILE)] ${level}_shift.sdc]
set_propagated_clock [all_clocks]
set_wire_models
bar_cells
estimate_parasitics -placement

report_corners
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    > $reports/5_shift_hold.rpt

write_db  $results/5_shift.odb
write_def $results/5_shift.def
