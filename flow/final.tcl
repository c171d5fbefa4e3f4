# ============================================================================
# final.tcl    Final database, netlist and extracted timing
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
read_db $results/9_fill.odb

write_db      $results/final.odb
write_def     $results/final.def
write_verilog $results/final.v

# ---------------------------------------------------------------------------
# Router violations
# ---------------------------------------------------------------------------
set markers 0
set drc_report [open $reports/7_eco_drc.rpt]
foreach line [split [read $drc_report] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $drc_report
puts "final: $markers router violations"

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------
# Timed with the mode's own SDC, the scan enable held by case analysis
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$grid_top_layer eq "M9"} {
    # The platform gives the top straps no resistance
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
# The timer takes extracted wires only as SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $results/final.spef
}
report_stage final
if {[llength $partitions] == 0} {
    write_insertion $results/clock_insertion.txt
}
