# ============================================================================
# pins.tcl    Port pins, placed once the grid is built
# ============================================================================

# Pins are placed after the grid, so that no pin lands on a strap of its
# own layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [expr {[$die dx] / double($dbu)}]
set die_height  [expr {[$die dy] / double($dbu)}]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set row_height  [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# ---------------------------------------------------------------------------
# Closed edges
# ---------------------------------------------------------------------------
# Macros along an edge close it to pins. A macro that snapped down from an
# edge still counts as on it, as no pin slot fits the sliver that is left.
set blocked_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set llx [expr {[$box xMin] / double($dbu)}]
    set lly [expr {[$box yMin] / double($dbu)}]
    set urx [expr {[$box xMax] / double($dbu)}]
    set ury [expr {[$box yMax] / double($dbu)}]
    if {$llx <= $core_left + $row_height} { lappend blocked_edges left:$lly-$ury }
    if {$urx >= $core_right - $row_height} { lappend blocked_edges right:$lly-$ury }
    if {$lly <= $core_bottom + $row_height} { lappend blocked_edges bottom:$llx-$urx }
    if {$ury >= $core_top - $row_height} { lappend blocked_edges top:$llx-$urx }
}

# The PLL keep-out reaches the south edge
if {[info exists pll_instance]} {
    set box [[$block findInst $pll_instance] getBBox]
    set from [expr {[$box xMin] / double($dbu) - $pll_halo}]
    set to   [expr {[$box xMax] / double($dbu) + $pll_halo}]
    lappend blocked_edges bottom:[format %.3f $from]-[format %.3f $to]
}
set blocked_edges [lsort -unique $blocked_edges]

# ---------------------------------------------------------------------------
# Sides
# ---------------------------------------------------------------------------
# Supply ports have their pins on the grid's straps already
set all_ports {}
foreach port [get_ports *] {
    if {[[$block findBTerm [get_full_name $port]] getSigType] ni {POWER GROUND}} {
        lappend all_ports $port
    }
}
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
    error "pins: ports with no side: [lrange $loose_ports 0 9]"
}

# A level whose pins are fixed by an earlier release takes every signal pin
# from that release's interface DEF, shape for shape. Placed again by the
# rules above, 1,473 of the top's 4,839 pins moved with the new netlist.
proc pins_from_def {block file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
        error "pins: no PINS section in $file"
    }
    set tech [[ord::get_db] getTech]
    set placed 0
    foreach statement [split [string map {";\n" "\x01"} $section\n] \x01] {
        if {![regexp {^\s*- (\S+) } $statement -> name]} {
            continue
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: $file names a pin $name that the design does not have"
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set ports [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $statement]
        if {[llength $ports] != 8} {
            error "pins: cannot read the one port of $name in $file"
        }
        lassign $ports all layer_name x1 y1 x2 y2 x y
        set layer [$tech findLayer $layer_name]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus FIRM
        incr placed
    }
    set missing 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            incr missing
        }
    }
    if {$missing > 0} {
        error "pins: $missing signal pins are not in $file"
    }
    puts "pins: $placed signal pins placed as $file gives them"
}

if {[info exists pin_start_def]} {
    pins_from_def $block $pin_start_def
} else {
    set exclude_args {}
    foreach edge $blocked_edges {
        lappend exclude_args -exclude $edge
    }
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
        -min_distance $pin_min_tracks -min_distance_in_tracks {*}$exclude_args
}
