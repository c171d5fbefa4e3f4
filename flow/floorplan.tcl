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
} else {
    set cell_area   [expr {$cell_area * (1.0 + $repair_allowance)}]
    set rows        [expr {int($core_height / $row_height)}]
    set core_height [expr {$rows * $row_height}]
    set core_width  [expr {($cell_area + $macro_area + 2 * $rows * $tap_area) \
                           / ($core_height * $utilization - $rows * $tap_area / $tap_distance)}]
    set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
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
set blocked_edges {}

switch $level {
    link_slice {
        # Staging column from the north edge down, table at the south edge
        set y $core_top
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
        put_macro $inst $core_left $core_bottom $orientation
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

# Macros along an edge close it to pins. A macro that snapped down from an
# edge still counts as on it, as no pin slot fits the sliver that is left.
set edge_reach $row_height
foreach inst $macros {
    set box [$inst getBBox]
    set llx [expr {[$box xMin] / double($dbu)}]
    set lly [expr {[$box yMin] / double($dbu)}]
    set urx [expr {[$box xMax] / double($dbu)}]
    set ury [expr {[$box yMax] / double($dbu)}]
    if {$llx <= $core_left + $edge_reach} { lappend blocked_edges left:$lly-$ury }
    if {$urx >= $core_right - $edge_reach} { lappend blocked_edges right:$lly-$ury }
    if {$lly <= $core_bottom + $edge_reach} { lappend blocked_edges bottom:$llx-$urx }
    if {$ury >= $core_top - $edge_reach} { lappend blocked_edges top:$llx-$urx }
}
set blocked_edges [lsort -unique $blocked_edges]

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell \
    -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set all_ports [get_ports *]
set placed_ports {}
foreach {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            set name [get_full_name $port]
            if {[lsearch -exact $placed_ports $name] < 0} {
                lappend names $name
                lappend placed_ports $name
            }
        }
    }
    if {[llength $names] > 0} {
        set_io_pin_constraint -pin_names $names -region $side:*
    }
}
if {[info exists pin_spans]} {
    foreach {side instance patterns} $pin_spans {
        set box [[$block findInst $instance] getBBox]
        set from [format %.3f [expr {[$box xMin] / double($dbu)}]]
        set to   [format %.3f [expr {[$box xMax] / double($dbu)}]]
        set names {}
        foreach pattern $patterns {
            foreach port [get_ports -quiet $pattern] {
                lappend names [get_full_name $port]
                lappend placed_ports [get_full_name $port]
            }
        }
        set_io_pin_constraint -pin_names $names -region $side:$from-$to
    }
}
if {[info exists pin_ranges]} {
    foreach {side from to patterns} $pin_ranges {
        set length [expr {$side in {left right} ? $die_height : $die_width}]
        set names {}
        foreach pattern $patterns {
            foreach port [get_ports -quiet $pattern] {
                lappend names [get_full_name $port]
                lappend placed_ports [get_full_name $port]
            }
        }
        set_io_pin_constraint -pin_names $names \
            -region $side:[format %.3f [expr {$from * $length}]]-[format %.3f [expr {$to * $length}]]
    }
}
set loose_ports {}
foreach port $all_ports {
    if {[lsearch -exact $placed_ports [get_full_name $port]] < 0} {
        lappend loose_ports [get_full_name $port]
    }
}
if {[llength $loose_ports] > 0} {
    error "floorplan: ports with no side: [lrange $loose_ports 0 9]"
}

set exclude_args {}
foreach edge $blocked_edges {
    lappend exclude_args -exclude $edge
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance $pin_min_tracks -min_distance_in_tracks {*}$exclude_args

report_design_area
write_db  $results/1_floorplan.odb
write_def $results/1_floorplan.def
