# ============================================================================
# check_floorplan.tcl    Floorplan and scan rules on a placed level
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set level    [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : $::env(LEVEL)}]
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
} else {
    set def_file $::env(BUILD_ROOT)/$level/4_place.def
}
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$flow_dir/settings/$level.tcl"}]

set misses 0
proc miss {text} {
    puts "MISS  $text"
    incr ::misses
}
proc pass {text} {
    puts "ok    $text"
}

# ---------------------------------------------------------------------------
# Specification
# ---------------------------------------------------------------------------
# Targets are the specification's, never read from the flow's settings
array set target_utilization {link_slice 0.52 counter_bank 0.54}
array set target_top_layer   {link_slice M6 counter_bank M6 ifi_top M7}
array set target_grid_layer  {link_slice M6 counter_bank M6 ifi_top M9}
set utilization_tolerance 0.010
set chains_per_level      4
set pll_keep_out          4.0
set channel_max           12.0
set pll_keep_out_layers   {M1 M2 M3 M4 M5 M6 M7}

if {![info exists target_top_layer($level)]} {
    puts "MISS  unknown level $level"
    exit 1
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
source $settings
source $flow_dir/libraries.tcl
source $flow_dir/reset_analysis.tcl
foreach file $cell_libs {
    read_liberty $file
}
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs $partition_lefs] {
    read_lef $file
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double($::dbu)}
}
set die  [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
if {[info exists target_utilization($level)]} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
    set text [format "utilization %.1f%%, target %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $target_utilization($level)}]]
    if {abs($utilization - $target_utilization($level)) > $utilization_tolerance} {
        miss $text
    } else {
        pass $text
    }
} else {
    pass "utilization: no target at $level"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set unplaced 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    miss "$unplaced cells unplaced"
} else {
    pass "[llength $cells] cells placed"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set tech [ord::get_db_tech]
if {$max_route_layer ne $target_top_layer($level)} {
    miss "signal layers end at $max_route_layer, limit $target_top_layer($level)"
} else {
    pass "signal layers $min_route_layer to $max_route_layer"
}
if {$grid_top_layer ne $target_grid_layer($level)} {
    miss "grid ends at $grid_top_layer, plan $target_grid_layer($level)"
} else {
    pass "grid up to $grid_top_layer"
}
set top_level  [[$tech findLayer $target_top_layer($level)] getRoutingLevel]
set grid_level [[$tech findLayer $target_grid_layer($level)] getRoutingLevel]
set high_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict set supply_layers [$bterm getName] [$layer getName] [$layer getRoutingLevel]
            } elseif {[$layer getRoutingLevel] > $top_level} {
                incr high_pins
            }
        }
    }
}

# A partition's supply pins are its grid's top straps, on the plan's layer
if {$level ne "ifi_top"} {
    foreach net {VDD VSS} {
        if {![dict exists $supply_layers $net $target_grid_layer($level)]} {
            miss "no $net pin on $target_grid_layer($level)"
            continue
        }
        set highest 0
        dict for {name routing_level} [dict get $supply_layers $net] {
            set highest [expr {max($highest, $routing_level)}]
        }
        if {$highest > $grid_level} {
            miss "$net pins above $target_grid_layer($level)"
        } else {
            pass "$net pins on $target_grid_layer($level)"
        }
    }
}
if {$high_pins > 0} {
    miss "$high_pins signal pins above $target_top_layer($level)"
} else {
    pass "signal pins at or below $target_top_layer($level)"
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------
proc pin_side {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die $::die
    set distances [list \
        left   [expr {$x - [$die xMin]}] \
        right  [expr {[$die xMax] - $x}] \
        bottom [expr {$y - [$die yMin]}] \
        top    [expr {[$die yMax] - $y}]]
    set side left
    set best [dict get $distances left]
    dict for {name distance} $distances {
        if {$distance < $best} {
            set side $name
            set best $distance
        }
    }
    list $side $x $y
}

set expected {}
foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
        lappend expected $pattern $side {}
    }
}
if {[info exists pin_spans]} {
    foreach {side instance patterns} $pin_spans {
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            miss "pin span names missing instance $instance"
            continue
        }
        set box [$inst getBBox]
        foreach pattern $patterns {
            lappend expected $pattern $side [list [$box xMin] [$box xMax]]
        }
    }
}

if {[info exists pin_ranges]} {
    foreach {side from to patterns} $pin_ranges {
        set length [expr {$side in {left right} ? [$die dy] : [$die dx]}]
        foreach pattern $patterns {
            lappend expected $pattern $side [list [expr {$from * $length}] [expr {$to * $length}] [expr {$side in {left right}}]]
        }
    }
}

set wrong 0
set loose 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        miss "port $name has no pin"
        continue
    }
    lassign [pin_side $bterm] side x y
    set rule ""
    foreach {pattern want span} $expected {
        if {[string match $pattern $name]} {
            set rule [list $want $span]
            break
        }
    }
    if {$rule eq ""} {
        incr loose
        continue
    }
    lassign $rule want span
    if {$side ne $want} {
        incr wrong
        if {$wrong <= 5} {
            miss "port $name on the $side edge, plan $want"
        }
    } elseif {$span ne ""} {
        set along [expr {[lindex $span 2] eq "1" ? $y : $x}]
        if {$along < [lindex $span 0] || $along > [lindex $span 1]} {
            incr wrong
            if {$wrong <= 5} {
                miss "port $name at [format %.2f [um $along]] um along its edge, outside its span"
            }
        }
    }
}
if {$loose > 0} {
    miss "$loose ports have no planned side"
}
if {$wrong > 5} {
    miss "[expr {$wrong - 5}] more ports off their side"
}
if {$wrong == 0 && $loose == 0} {
    pass "every port on its planned side"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# A memory's signal pins must face the core's centre line, and each macro
# must have the orientation that the plan gives it
proc pins_face_centre {inst} {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
                set sum [expr {$sum + ($mirrored ? [$box xMax] - $x : [$box xMin] + $x)}]
                incr count
            }
        }
    }
    set pin_x [expr {$sum / $count}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set core_centre [expr {([$::core xMin] + [$::core xMax]) / 2.0}]
    expr {($pin_x - $centre) * ($core_centre - $centre) > 0}
}

set planned {}
switch $level {
    link_slice {
        foreach entry $macro_column {
            lappend planned {*}$entry
        }
    }
    counter_bank {
        foreach {side patterns orientation} $macro_columns {
            foreach pattern $patterns {
                lappend planned $pattern $orientation
            }
        }
    }
    ifi_top {
        foreach entry $partition_row {
            lappend planned {*}$entry
        }
        lappend planned $pll_instance R0
    }
}
foreach inst $macros {
    set name [$inst getName]
    set want ""
    foreach {pattern orientation} $planned {
        if {[string match $pattern $name]} {
            set want $orientation
        }
    }
    set have [$inst getOrient]
    if {$want eq ""} {
        miss "macro $name is not in the plan"
    } elseif {$have ne $want} {
        miss "macro $name is $have, plan $want"
    } elseif {$level ne "ifi_top" && ![pins_face_centre $inst]} {
        miss "macro $name has its pins away from the logic"
    } else {
        pass "macro $name $have"
    }
    if {![string match *FIRM* [$inst getPlacementStatus]] && ![string match *LOCKED* [$inst getPlacementStatus]]} {
        miss "macro $name is not fixed"
    }
}

# ---------------------------------------------------------------------------
# PLL keep-out and channels
# ---------------------------------------------------------------------------
if {$level eq "ifi_top"} {
    set pll [$block findInst $pll_instance]
    set box [$pll getBBox]
    set halo [expr {round($pll_keep_out * $dbu)}]
    set keep_llx [expr {[$box xMin] - $halo}]
    set keep_lly [expr {max([$die yMin], [$box yMin] - $halo)}]
    set keep_urx [expr {[$box xMax] + $halo}]
    set keep_ury [expr {[$box yMax] + $halo}]

    set intruders 0
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $keep_llx && [$cell xMin] < $keep_urx && \
            [$cell yMax] > $keep_lly && [$cell yMin] < $keep_ury} {
            incr intruders
        }
    }
    if {$intruders > 0} {
        miss "$intruders cells inside the PLL keep-out"
    } else {
        pass "no cell inside the PLL keep-out"
    }

    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= $keep_llx && [$area yMin] <= $keep_lly && \
            [$area xMax] >= $keep_urx && [$area yMax] >= $keep_ury && ![$blockage isSoft]} {
            set covered 1
        }
    }
    if {$covered} {
        pass "placement blockage over the PLL keep-out"
    } else {
        miss "no hard placement blockage over the PLL keep-out"
    }

    # Each layer must be closed over the PLL and its keep-out, but for the
    # pin access strip north of the PLL on the pins' own layer
    foreach layer_name $pll_keep_out_layers {
        set layer [$tech findLayer $layer_name]
        set region [list $keep_llx $keep_lly $keep_urx [$box yMax]]
        if {$layer_name ne "M5"} {
            set region [list $keep_llx $keep_lly $keep_urx $keep_ury]
        }
        set closed 0
        set pieces {}
        foreach obstruction [$block getObstructions] {
            set area [$obstruction getBBox]
            if {[$area getTechLayer] eq $layer} {
                lappend pieces [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
            }
        }
        set y [lindex $region 1]
        foreach piece [lsort -integer -index 1 $pieces] {
            lassign $piece llx lly urx ury
            if {$llx <= [lindex $region 0] && $urx >= [lindex $region 2] && $lly <= $y && $ury > $y} {
                set y $ury
            }
        }
        if {$y >= [lindex $region 3]} {
            pass "routing blockage on $layer_name over the PLL keep-out"
        } else {
            miss "routing blockage on $layer_name leaves the PLL keep-out open above y [format %.2f [um $y]]"
        }
    }

    # Every partition side faces a neighbour or the die edge within a channel
    set boxes {}
    foreach entry $partition_row {
        set inst [$block findInst [lindex $entry 0]]
        set b [$inst getBBox]
        lappend boxes [list [lindex $entry 0] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    set obstacles [concat $boxes [list [list keep_out $keep_llx $keep_lly $keep_urx $keep_ury]]]
    set limit [expr {round($channel_max * $dbu)}]
    foreach part $boxes {
        lassign $part name llx lly urx ury
        set gaps [list \
            west  [expr {$llx - [$die xMin]}] \
            east  [expr {[$die xMax] - $urx}] \
            south [expr {$lly - [$die yMin]}] \
            north [expr {[$die yMax] - $ury}]]
        foreach other $obstacles {
            lassign $other other_name ollx olly ourx oury
            if {$other_name eq $name} {
                continue
            }
            if {$olly < $ury && $oury > $lly} {
                if {$ourx <= $llx} { dict set gaps west [expr {min([dict get $gaps west], $llx - $ourx)}] }
                if {$ollx >= $urx} { dict set gaps east [expr {min([dict get $gaps east], $ollx - $urx)}] }
            }
            if {$ollx < $urx && $ourx > $llx} {
                if {$oury <= $lly} { dict set gaps south [expr {min([dict get $gaps south], $lly - $oury)}] }
                if {$olly >= $ury} { dict set gaps north [expr {min([dict get $gaps north], $olly - $ury)}] }
            }
        }
        dict for {side gap} $gaps {
            set text [format "channel %s of %s: %.2f um" $side $name [um $gap]]
            if {$gap > $limit} {
                miss $text
            } else {
                pass $text
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain is traced from its scan input through buffers and inverters to
# the SI pin of the next flop, and from the last flop to its scan output
proc scan_loads {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    list $flops $ports
}

# Spare flops are scan flops that no chain takes, by the spare plan
set scan_flops 0
set spare_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        if {[string match spare_g*_flop [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}
# A chain's last flop must hold a known value while the reset is asserted
set reset_constant [reset_constants $scan_reset_values]

set chained {}
set chain_count 0
for {set chain 0} {$chain < $chains_per_level} {incr chain} {
    set port [expr {$scan_first_port + $chain}]
    set bterm [$block findBTerm scan_in\[$port\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        miss "no scan input scan_in\[$port\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set end ""
    while 1 {
        lassign [scan_loads $net] flops ports
        if {[llength $flops] + [llength $ports] != 1} {
            miss "chain $chain splits or stops after $length flops"
            break
        }
        if {[llength $ports] == 1} {
            set end [lindex $ports 0]
            break
        }
        set flop [lindex $flops 0]
        if {[dict exists $chained $flop]} {
            miss "chain $chain loops at [$flop getName]"
            break
        }
        dict set chained $flop $chain
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$port\]"} {
        miss "chain $chain from scan_in\[$port\] ends at '$end', not scan_out\[$port\]"
        continue
    }
    incr chain_count
    set ends_on_sync 0
    foreach pattern $sync_first_stages {
        if {[string match $pattern [$last getName]]} {
            set ends_on_sync 1
        }
    }
    if {$ends_on_sync} {
        miss "chain $chain ends on a synchronizer's first stage [$last getName]"
    } elseif {![cleared_by_reset $last]} {
        miss "chain $chain ends on [$last getName], which the reset leaves unknown"
    } else {
        pass "chain $chain: scan_in\[$port\] to scan_out\[$port\], $length flops"
    }
}
if {$chain_count != $chains_per_level} {
    miss "$chain_count chains traced, plan $chains_per_level"
}
set unchained [expr {$scan_flops - [dict size $chained]}]
if {$scan_flops == 0} {
    miss "no scan flops"
} elseif {$unchained > 0} {
    miss "$unchained scan flops outside the chains"
} else {
    pass "all $scan_flops scan flops chained; $spare_flops spare flops stay outside the chains, as planned"
}
foreach inst $cells {
    if {[string match spare_g*_flop [$inst getName]] && [dict exists $chained $inst]} {
        miss "spare flop [$inst getName] is in chain [dict get $chained $inst]"
    }
}
set plain 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QN} $master]} {
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            incr plain
        }
    }
}
if {$plain > 0} {
    miss "$plain flops with a scan twin left unswapped"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$misses > 0} {
    puts "check_floorplan: $level FAIL, $misses misses"
    exit 1
}
puts "check_floorplan: $level PASS"
exit 0
