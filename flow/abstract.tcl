# ============================================================================
# abstract.tcl    Abstract, timing view and SPEF of a level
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
    if {$grid_top_layer eq "M9"} {
        # The platform gives the top straps no resistance
        set_layer_rc -layer M8 -resistance 8.4e-3
        set_layer_rc -layer M9 -resistance 8.9e-3
    }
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

    # The PLL's keep-out at the top is carried into the abstract as its own
    # obstructions on M1 to M7, so that the chip's router keeps signals off
    # the halo even where the block leaves a layer open
    if {[info exists pll_instance]} {
        set pll_box [[[ord::get_db_block] findInst $pll_instance] getBBox]
        set reach [expr {round($pll_halo * $dbu)}]
        set halo_llx [expr {[$pll_box xMin] - $reach}]
        set halo_lly [expr {[$pll_box yMin] - $reach}]
        set halo_urx [expr {[$pll_box xMax] + $reach}]
        set halo_ury [expr {[$pll_box yMax] + $reach}]
        set keepout ""
        set keepout_layers {}
        foreach obstruction [[ord::get_db_block] getObstructions] {
            set box [$obstruction getBBox]
            set layer [[$box getTechLayer] getName]
            if {[lsearch {M1 M2 M3 M4 M5 M6 M7} $layer] < 0 ||
                [$box xMax] <= $halo_llx || [$box xMin] >= $halo_urx ||
                [$box yMax] <= $halo_lly || [$box yMin] >= $halo_ury} {
                continue
            }
            append keepout [format "    LAYER %s ;\n     RECT  %.3f %.3f %.3f %.3f ;\n" $layer \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            lappend keepout_layers $layer
        }
        if {[llength [lsort -unique $keepout_layers]] != 7} {
            error "abstract: PLL keep-out found on [lsort -unique $keepout_layers] only"
        }
        if {![regsub "\n  END\nEND $level" $text "\n$keepout  END\nEND $level" text]} {
            error "abstract: no obstruction section in $level.lef"
        }
        puts "abstract: PLL keep-out, [llength $keepout_layers] obstructions on M1 to M7"
    }

    set lef [open $results/$level.lef w]
    puts -nonewline $lef $text
    close $lef
}
