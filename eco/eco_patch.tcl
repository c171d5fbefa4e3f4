# ============================================================================
# eco_patch.tcl    Carried cones placed and routed on a routed database
# ============================================================================
# Reads the start database and the cones that eco/cones.py found, removes
# the fill, adds the cones' cells and the new scan flops, rewires the
# changed sinks, removes the cells left without a load, places only the new
# cells and routes the changed nets. The result stands in the ECO's results
# as 7_droute.odb, so the flow's repair rounds take it from there.

set level $::env(LEVEL)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/$level.tcl
source $flow_dir/libraries.tcl
source $flow_dir/reports.tcl
set results $build_root/$level
set reports $results/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_corner_views {ss ff}
read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(ECO_CONES)

# ---------------------------------------------------------------------------
# Snapshot
# ---------------------------------------------------------------------------
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lsort $pins
}

remove_fillers
global_route -start_incremental
set before_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_pins [$net getName] [net_pins $net]
    }
}
set before_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    dict set before_cells [$inst getName] [$inst getLocation]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_patch: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco_patch: no net $name"
    }
    return $net
}

# A net of the database by name, or one of the patch, made on first use
proc patch_net {target} {
    if {[dict exists $target old]} {
        return [find_net [dict get $target old]]
    }
    set name [dict get $target new]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco_patch: no master $name"
    }
    return $master
}

# ---------------------------------------------------------------------------
# Cells of the cones
# ---------------------------------------------------------------------------
set added {}
dict for {name entry} [dict get $cones cells] {
    set inst [odb::dbInst_create $block [find_master [dict get $entry master]] $name]
    if {$inst eq "NULL"} {
        error "eco_patch: instance $name could not be made"
    }
    dict for {pin target} [dict get $entry pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_patch: $name has no pin $pin"
        }
        $iterm connect [patch_net $target]
    }
    lappend added $inst
}

# New registers: the clock and scan enable of a register beside them
set registers {}
foreach name [dict get $cones added_registers] {
    set entry [dict get [dict get $cones cells] $name]
    set inst [find_inst $name]
    set twin [find_inst [dict get $entry clock_like]]
    [$inst findITerm CLK] connect [[$twin findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$twin findITerm SE] getNet]
    lappend registers $inst
}

# Changed sinks take the patch's nets
foreach sink [dict get $cones changed_sinks] {
    set net [patch_net [dict get $sink net]]
    if {[dict exists $sink port]} {
        set bterm [$block findBTerm [dict get $sink port]]
        $bterm connect $net
        continue
    }
    set iterm [[find_inst [dict get $sink inst]] findITerm [dict get $sink pin]]
    $iterm disconnect
    $iterm connect $net
}

# Cells of the database that drive nothing now
set removed 0
foreach name [dict get $cones removed_cells] {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [lsearch -exact [dict get $cones removed_cells] \
                        [[$load getInst] getName]] < 0} {
                    error "eco_patch: $name still drives [[$load getInst] getName]"
                }
            }
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
set nets_removed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr nets_removed
    }
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The new flops enter the chain of a register beside them, ahead of it
if {[llength $registers] > 0} {
    set first [lindex [dict get $cones added_registers] 0]
    set before [find_inst [dict get [dict get [dict get $cones cells] $first] clock_like]]
    set scan_in_net [[$before findITerm SI] getNet]
    [$before findITerm SI] disconnect
    set net $scan_in_net
    foreach inst $registers {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    [$before findITerm SI] connect $net
    puts "eco_patch: [llength $registers] scan flops enter the chain ahead of [$before getName]"
}

# ---------------------------------------------------------------------------
# Places of the new cells
# ---------------------------------------------------------------------------
# Each new cell starts at the mean place of the cells that it connects to,
# new ones by their own estimate, then the legalizer moves it to a free
# site while every other cell stays locked
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set estimate {}
foreach inst $added {
    dict set estimate [$inst getName] {}
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            # Wide nets such as the scan enable would pull to their centre
            if {[llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set name [$neighbour getName]
                if {[dict exists $estimate $name]} {
                    set place [dict get $estimate $name]
                    if {$place eq ""} {
                        continue
                    }
                } else {
                    set place [center $neighbour]
                }
                lappend xs [lindex $place 0]
                lappend ys [lindex $place 1]
            }
        }
        if {[llength $xs] > 0} {
            dict set estimate [$inst getName] [list \
                [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        }
    }
}
foreach inst $added {
    set place [dict get $estimate [$inst getName]]
    if {$place eq ""} {
        error "eco_patch: no place for [$inst getName]"
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
    if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

set displacement 0
foreach inst $added {
    lassign [dict get $estimate [$inst getName]] x y
    lassign [$inst getLocation] nx ny
    set displacement [expr {max($displacement, abs($nx - $x) + abs($ny - $y))}]
}
puts "eco_patch: [llength $added] cells added, $removed removed, $nets_removed nets removed;\
      the legalizer moved a new cell at most [expr {$displacement / 1000.0}] um"

# ---------------------------------------------------------------------------
# Repair on the global route
# ---------------------------------------------------------------------------
# The carried cells come from synthesis at their smallest drives. Slew,
# load and setup are repaired on the new cells and nets alone (the hooks
# set every start cell and net dont_touch), before any wire is drawn.
global_route -end_incremental
set_wire_models
bar_cells
set ::clock_tree_built 1
write_flow_sdc $::env(SDC_FILE) $results/${level}_flow.sdc
read_sdc $results/${level}_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "eco_patch: before repair"
report_corners

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
foreach inst [$block getInsts] {
    if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "eco_patch: $changed nets to route"
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco_patch: after repair, on the global route"
report_corners

detailed_route \
    -output_drc $reports/eco_patch_drc.rpt \
    -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer \
    -verbose 1

write_db  $results/7_droute.odb
write_def $results/7_droute.def

# ---------------------------------------------------------------------------
# Chain list
# ---------------------------------------------------------------------------
# Each chain is traced from its scan input through buffers and inverters
# to the next SI pin and on to its scan output
proc next_stage {net} {
    set found {}
    set nets [list [list $net 0]]
    set seen {}
    while {[llength $nets] > 0} {
        lassign [lindex $nets 0] net inverters
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverters]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inverters]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] [expr {$inverters + [string match INV* $master]}]]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "eco_patch: chain splits or stops after net [$net getName]"
    }
    return [lindex $found 0]
}

set chain_list [open $results/scan_chains.txt w]
puts $chain_list "# chain  flops  inverting"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_first_port + $chain}]
    set net [[$block findBTerm scan_in\[$port\]] getNet]
    set flops 0
    set inversions 0
    while 1 {
        lassign [next_stage $net] kind object inverters
        incr inversions $inverters
        if {$kind eq "port"} {
            break
        }
        incr flops
        set net [[$object findITerm QN] getNet]
    }
    # Each scan flop passes on its QN, so a chain inverts when its flops and
    # inverters together are odd. New flops can change a chain's parity.
    puts $chain_list [format "%-8d %-6d %d" $port $flops [expr {($inversions + $flops) % 2}]]
}
close $chain_list
