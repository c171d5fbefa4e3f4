# ============================================================================
# libraries.tcl    Technology, cell and macro views by corner
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set flow_root [file normalize [file join [file dirname [info script]] ..]]
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "$flow_root/build"}]

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------
set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeram7_64x256.lef \
    $platform_dir/lef/fakeram7_64x28.lef \
    $platform_dir/lef/fakeregfile_128x64.lef \
    $flow_root/views/pll/fabric_pll.lef]

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF AO OA SIMPLE} {
        lappend cell_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*]
    }
    lappend cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}

# The SRAM views are typical only, so every corner reads them and derates them in the SDC
set macro_libs [list \
    $platform_dir/lib/NLDM/fakeram7_64x256.lib \
    $platform_dir/lib/NLDM/fakeram7_64x28.lib \
    $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
    $flow_root/views/pll/fabric_pll_${corner}.lib]

# Hardened partitions, read only at the top
set partition_lefs {}
set partition_libs {}
foreach partition $partitions {
    lappend partition_lefs $build_root/$partition/$partition.lef
    lappend partition_libs $build_root/$partition/${partition}_${corner}.lib
}

proc read_views {with_lef} {
    foreach file [concat $::cell_libs $::macro_libs $::partition_libs] {
        read_liberty $file
    }
    if {$with_lef} {
        read_lef $::tech_lef
        foreach file [concat $::cell_lefs $::macro_lefs $::partition_lefs] {
            read_lef $file
        }
    }
}

# Timing views of every cell, macro and partition for one corner
proc corner_libraries {corner} {
    set tag [dict get {ss SS tt TT ff FF} $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF AO OA SIMPLE} {
            lappend files {*}[glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
        }
        lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend files \
        $::platform_dir/lib/NLDM/fakeram7_64x256.lib \
        $::platform_dir/lib/NLDM/fakeram7_64x28.lib \
        $::platform_dir/lib/NLDM/fakeregfile_128x64.lib \
        $::flow_root/views/pll/fabric_pll_${corner}.lib
    foreach partition $::partitions {
        lappend files $::build_root/$partition/${partition}_${corner}.lib
    }
    return $files
}

# Setup is repaired at SS and hold at SS and FF, in one session
proc read_corner_views {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libraries $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# The flow's own copy of a mode's SDC. The scan enable is left free, so
# that shift paths get hold repair, but its own fan-out is not timed for
# setup, since every mode holds it by case analysis.
proc write_flow_sdc {source target} {
    set input  [open $source]
    set output [open $target w]
    foreach line [split [read $input] \n] {
        if {[regexp {^set_case_analysis [01] \[get_ports scan_enable\]} [string trim $line]]} {
            puts $output "set_false_path -setup -from \[get_ports scan_enable\]"
            continue
        }
        puts $output $line
    }
    close $input
    close $output
}

# Wire models of the estimates: the platform's layer values, clock wires
# as on their own layer, then the router's own settings that the make flow
# names in LAYOUT_HOOKS
proc set_wire_models {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
        source $::env(LAYOUT_HOOKS)
    }
}

# Cells that repair may not use: plain flops, which have no place in a
# chain, SLVT, well under its 32% cap, and the fractional drives, as in
# synthesis. The hold buffers among the fractional drives are freed, since
# every input port of a level needs about 50 ps of hold padding against the
# derated tree and these give it in one cell.
proc bar_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFH*_ASAP7* DFFL*_ASAP7* *_ASAP7_75t_SL}
    unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
}

# Clock nets get the rule of double spacing once the tree is built: every
# net of the timer's clock network and every net of clock type, from the
# sources through the switch, the scan clock chain and the trees to the
# leaves. An empty clock_rule leaves the tree builder's rule alone.
proc assign_clock_rule {} {
    if {![info exists ::clock_rule] || $::clock_rule eq ""} {
        puts "clock rule: none"
        return
    }
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule $::clock_rule] eq "NULL"} {
        create_ndr -name $::clock_rule -spacing *$::clock_rule_spacing
    }
    assign_ndr -ndr $::clock_rule -all_clocks
    set count 0
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne $::clock_rule} {
            assign_ndr -ndr $::clock_rule -net [$net getName]
            incr added
        }
        incr count
    }
    set ruled 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $::clock_rule} {
            incr ruled
        }
    }
    puts "clock rule: $::clock_rule on $ruled nets, $count of clock type, $added of these outside the timer's clock network"
}
