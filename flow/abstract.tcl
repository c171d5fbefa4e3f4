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
    write_spef $results/${level}_view_$corner.spef
    read_spef $results/${level}_view_$corner.spef
} else {
    read_sdc $view_sdc
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
if {$corner eq "ss"} {
    # The top's own abstract, for chip integration, keeps the same clearance
    # on the layers that carry its ports
    if {![info exists pin_layers]} {
        set pin_layers    {M4 M5 M6}
        set pin_clearance 0.100
    }
    write_abstract_lef -bloat_occupied_layers $results/$level.lef

    # The whole-layer obstructions reach 23 nm past the edge and cover the
    # pins, which the top could then reach only through a via into the M6
    # obstruction (10,996 violations at the partitions' edges). On the pin
    # layers the obstruction is drawn back from every edge by more than a
    # pin's depth, so that top wires reach the pins on their own layer.
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width  [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set lef [open $results/$level.lef]
    set text [read $lef]
    close $lef
    set inner [format "RECT  %.3f %.3f %.3f %.3f ;" $pin_clearance $pin_clearance \
        [expr {$width - $pin_clearance}] [expr {$height - $pin_clearance}]]
    set drawn 0
    foreach layer $pin_layers {
        incr drawn [regsub "(\n    LAYER $layer ;\n     )RECT \[^;\]*;" $text "\\1$inner" text]
    }
    if {$drawn != [llength $pin_layers]} {
        error "abstract: $drawn of [llength $pin_layers] pin layer obstructions found in $level.lef"
    }
    set lef [open $results/$level.lef w]
    puts -nonewline $lef $text
    close $lef
}
