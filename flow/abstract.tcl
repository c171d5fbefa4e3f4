# ============================================================================
# abstract.tcl    Partition LEF and timing view for one corner
# ============================================================================

set level $::env(LEVEL)
source [file join [file dirname [info script]] settings $level.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set results $build_root/$level
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_views 0
read_db $results/$stage.odb

# The view must not carry the clock port's driving cell into every arc, so
# the SDC is read without its set_driving_cell lines
set source_sdc [open $::env(SDC_FILE)]
set view_sdc   $results/${level}_view.sdc
set output     [open $view_sdc w]
foreach line [split [read $source_sdc] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $output $line
    }
}
close $source_sdc
close $output

# A view from the routed partition carries its built tree and extracted
# wires. One from the placement has ideal clocks and estimated wires.
source $platform_dir/setRC.tcl
if {$stage eq "final"} {
    set ::clock_tree_built 1
    read_sdc $view_sdc
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    read_sdc $view_sdc
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
