# ============================================================================
# floorplan.tcl    Die, macros, taps and pins
# ============================================================================

set level $::env(LEVEL)
source [file join [file dirname [info script]] settings $level.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set results $build_root/$level
file mkdir $results
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_views 1
read_verilog $results/synth.v
link_design $level

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set tap_master  [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area    [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_distance 25.0

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# Each flop is counted at the size of its scan twin, which replaces it after the floorplan
proc scan_twin {name} {
    if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
        return [[ord::get_db] findMaster SDF${edge}${drive}_${suffix}]
    }
    return ""
}

proc find_macro {pattern} {
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no macro matches $pattern"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# ---------------------------------------------------------------------------
# Synthesized area
# ---------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "floorplan: %d macros %.1f um2, cells with scan %.1f um2" \
    [llength $macros] $macro_area $cell_area]

# ---------------------------------------------------------------------------
# Die and core
# ---------------------------------------------------------------------------
# Utilization counts cells, taps and macros over the core. Each row holds one
# tap per tap distance and an endcap at each end.
if {$level eq "ifi_top"} {
    source [file join [file dirname [info script]] top_outline.tcl]
} elseif {[info exists outline_start_def]} {
    # A frozen outline: the die of the interface DEF, whatever the new
    # synthesized area
    set stream [open $outline_start_def]
    set text [read $stream]
    close $stream
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_dbu] ||
        ![regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> x0 y0 x1 y1] ||
        $x0 != 0 || $y0 != 0 || $core_margin != 0.0} {
        error "floorplan: no outline at the origin in $outline_start_def, or a core margin"
    }
    set core_width  [expr {$x1 / double($def_dbu)}]
    set core_height [expr {$y1 / double($def_dbu)}]
    set die_width   $core_width
    set die_height  $core_height
} else {
    set cell_area   [expr {$cell_area * (1.0 + $repair_allowance)}]
    set rows        [expr {int($core_height / $row_height)}]
    set core_height [expr {$rows * $row_height}]
    set core_width  [expr {($cell_area + $macro_area + 2 * $rows * $tap_area) \
                           / ($core_height * $utilization - $rows * $tap_area / $tap_distance)}]
    set core_width  [expr {ceil($core_width / $site_width) * $site_width}]

    # An east column flush with the core edge has its pins on its west edge,
    # which must fall on a track of the layer that reaches them
    if {[info exists east_column_track]} {
        lassign $east_column_track track_offset track_pitch
        foreach {side patterns orientation} $macro_columns {
            if {$side eq "right"} {
                set east_width [lindex [macro_size [find_macro [lindex $patterns 0]]] 0]
            }
        }
        set site_count [expr {round($core_width / $site_width)}]
        for {set step 0} {$step < 64} {incr step} {
            set east_x [expr {floor(($site_count * $site_width - $east_width) / $site_width + 1e-6) * $site_width}]
            if {round(($east_x - $track_offset) * $dbu) % round($track_pitch * $dbu) == 0} {
                break
            }
            incr site_count
        }
        if {$step == 64} {
            error "floorplan: no core width puts the east column on a track"
        }
        set core_width [expr {$site_count * $site_width}]
    }
    set die_width   [expr {$core_width + 2 * $core_margin}]
    set die_height  [expr {$core_height + 2 * $core_margin}]
}
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
    $die_width $die_height $core_width $core_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Positions snap down onto the site grid, so a macro never leaves the core
proc put_macro {inst x y orientation} {
    set x [expr {floor($x / $::site_width + 1e-6) * $::site_width}]
    set y [expr {floor($y / $::row_height + 1e-6) * $::row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

switch $level {
    link_slice {
        # Staging column from the north edge down, table at the south edge,
        # each kept a little off the edge so that pin slots over them stay open
        set y [expr {$core_top - $macro_edge_clearance}]
        foreach entry [lrange $macro_column 0 end-1] {
            lassign $entry pattern orientation
            set inst [find_macro $pattern]
            lassign [macro_size $inst] width height
            set y [expr {$y - $height}]
            put_macro $inst $core_left $y $orientation
            set y [expr {$y - $macro_gap}]
        }
        lassign [lindex $macro_column end] pattern orientation
        set inst [find_macro $pattern]
        put_macro $inst $core_left [expr {$core_bottom + $macro_edge_clearance}] $orientation

        # No cell in the strips between the column and the edges, whose rows
        # the taps beside the column do not reach
        foreach inst $macros {
            set box [$inst getBBox]
            set right [expr {[$box xMax] / double($dbu) + $macro_halo}]
            if {[$box yMax] / double($dbu) > $core_top - $macro_halo} {
                create_blockage -region [list $core_left [expr {[$box yMax] / double($dbu)}] $right $core_top]
            }
            if {[$box yMin] / double($dbu) < $core_bottom + $macro_halo} {
                create_blockage -region [list $core_left $core_bottom $right [expr {[$box yMin] / double($dbu)}]]
            }
        }
    }
    counter_bank {
        foreach {side patterns orientation} $macro_columns {
            set insts {}
            foreach pattern $patterns {
                lappend insts [find_macro $pattern]
            }
            lassign [macro_size [lindex $insts 0]] width height
            set gap [expr {($core_height - [llength $insts] * $height) / ([llength $insts] + 1)}]
            set x [expr {$side eq "left" ? $core_left : $core_right - $width}]
            set y [expr {$core_top - $gap - $height}]
            foreach inst $insts {
                put_macro $inst $x $y $orientation
                set y [expr {$y - $gap - $height}]
            }
        }
    }
    ifi_top {
        source [file join [file dirname [info script]] top_macros.tcl]
    }
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell \
    -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

report_design_area
write_db  $results/1_floorplan.odb
write_def $results/1_floorplan.def
