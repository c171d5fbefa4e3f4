# ============================================================================
# clock_target.tcl    Core clock arrival held to the spine's target
# ============================================================================
# The chip's spine is built to the mean arrival of fclk at the registers and
# to fclk_out's offset from it (integration notes 3.2). After the tree, the
# mean over every register and memory clock pin of both levels is estimated
# at SS: the top's pins directly, each partition's as its clock pin's
# arrival plus the mean insertion that its own final stage measured. Delay
# cells at the core tree's root, or faster cells in its place, move every
# sink together. After routing,
# fclk_out's port buffer and a delay cell ahead of it set its offset.

proc target_partition_insertion {partition} {
    set file $::build_root/$partition/clock_insertion.txt
    if {![file readable $file]} {
        error "clock target: no $file"
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {registers (\d+) mean ([0-9.]+) early ([0-9.]+)} $text -> count mean early]} {
        error "clock target: cannot read $file"
    }
    list $count $mean $early
}

# Mean late arrival of the clock at SS over both levels, and fclk_out's
# midpoint after it
proc target_estimate {clock {extracted 0}} {
    # New cells on the clock network are seen once the clocks are
    # propagated again
    if {!$extracted} {
        estimate_parasitics -placement
    }
    set_propagated_clock [all_clocks]
    set sum 0.0
    set early_sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        if {[string match $::switch_cells $name]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $arrival] || ![string is double -strict $early]} {
            error "clock target: no arrival at $name"
        }
        set cell [get_property [get_property $pin instance] ref_name]
        if {$cell in $::partitions} {
            lassign [target_partition_insertion $cell] inner_count inner_mean inner_early
            set sum [expr {$sum + $inner_count * ($arrival + $inner_mean)}]
            set early_sum [expr {$early_sum + $inner_count * ($early + $inner_early)}]
            incr count $inner_count
        } else {
            set sum [expr {$sum + $arrival}]
            set early_sum [expr {$early_sum + $early}]
            incr count
        }
    }
    set ::clock_target_early_mean [expr {$early_sum / $count}]
    if {$count == 0} {
        error "clock target: no register clocked by $clock"
    }
    # With both corners loaded the early arrival is the fast corner's, so
    # fclk_out is held by its late arrival after the mean
    set mean [expr {$sum / $count}]
    set late [get_property [get_ports fclk_out] arrival_max_rise]
    if {![string is double -strict $late]} {
        error "clock target: no arrival at fclk_out"
    }
    list $mean [expr {$late - $mean}] $count
}

# One cell put ahead of every load of a net, or of one load alone; the new
# net takes them
proc target_insert_cell {net master_name name {only ""}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "clock target: no cell $master_name"
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {$only eq "" || [[$iterm getInst] getName] eq $only} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        error "clock target: net [$net getName] has no driver or no load"
    }
    set suffix 0
    set base $name
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        set name ${base}_[incr suffix]
    }
    set cell [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    # Beside the one load, else beside the driver
    set anchor [expr {$only ne "" ? [[lindex $loads 0] getInst] : [$driver getInst]}]
    lassign [$anchor getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    global_connect
    return $cell
}

# Cells are added one at a time, each the one of the list whose estimate
# comes nearest the target, until no cell brings it nearer
proc target_pad {what net_name clock target index {only ""}} {
    set block [ord::get_db_block]
    set added 0
    while {1} {
        set estimate [target_estimate $clock]
        set value [lindex $estimate $index]
        set gap [expr {$target - $value}]
        if {$gap <= $::clock_target_step / 2.0} {
            break
        }
        set best ""
        set best_gap $gap
        foreach master_name $::clock_target_cells {
            set net  [$block findNet $net_name]
            set cell [target_insert_cell $net $master_name clock_target_${what}_$added $only]
            set trial [lindex [target_estimate $clock] $index]
            set trial_gap [expr {abs($target - $trial)}]
            if {$trial_gap < abs($best_gap)} {
                set best $master_name
                set best_gap $trial_gap
            }
            # Take the trial cell out again
            set output [[$cell findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $cell} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
        }
        if {$best eq ""} {
            break
        }
        set cell [target_insert_cell [$block findNet $net_name] $best clock_target_${what}_$added $only]
        lappend ::clock_target_added [$cell getName]
        set net_name [[[$cell findITerm Y] getNet] getName]
        puts [format "clock target: %s %s added, %.1f ps left" $what $best $best_gap]
        incr added
    }
    return $added
}

# The clock net nearest a cell whose driver is a tree buffer that clocks
# registers
proc target_nearest_leaf {cell} {
    lassign [$cell getLocation] x y
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set registers 0
        foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers == 0} {
            continue
        }
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $output
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock target: no leaf of the tree near [$cell getName]"
    }
    return $best
}

proc hold_clock_target {} {
    global clock_target_clock clock_target_mean clock_target_port_late clock_target_correction
    global clock_target_offset_correction clock_target_root_cell
    set block [ord::get_db_block]
    set ::clock_target_added {}
    lassign [target_estimate $clock_target_clock] mean offset count
    puts [format "clock target: %d pins, mean %.1f ps, fclk_out late %.1f ps after it, as built (estimate at SS)" \
              $count $mean $offset]

    # A tree built later than the target: the root's cells take faster ones
    # in turn, each moving every sink together
    set target [expr {$clock_target_mean - $clock_target_correction}]
    foreach {name master_name} $::clock_target_fast_cells {
        if {$mean <= $target + $::clock_target_step / 2.0} {
            break
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set root_net [[[$block findInst $clock_target_root_cell] findITerm Y] getNet]
            foreach iterm [$root_net getITerms] {
                if {[string match $name [[$iterm getInst] getName]]} {
                    set inst [$iterm getInst]
                }
            }
        }
        if {$inst eq "NULL"} {
            error "clock target: no root cell $name"
        }
        set before [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $master_name]
        lassign [target_estimate $clock_target_clock] mean offset count
        puts [format "clock target: %s from %s to %s, mean %.1f ps" [$inst getName] $before $master_name $mean]
    }

    # Root: every sink moves together
    set root [[[$block findInst $clock_target_root_cell] findITerm Y] getNet]
    set roots [target_pad root [$root getName] $clock_target_clock $target 0]

    # No repair may change them
    if {[llength $::clock_target_added] > 0} {
        set_dont_touch [get_cells $::clock_target_added]
    }
    lassign [target_estimate $clock_target_clock] mean offset count
    puts [format "clock target: mean %.1f ps (target %.1f less %.1f), fclk_out late %.1f ps after it, %d root cells" \
              $mean $clock_target_mean $clock_target_correction $offset $roots]
}

# fclk_out, on the extracted wires of the routed top. The port buffer takes
# the cell, and a delay cell ahead of it the cell or none, that bring the
# offsets at both corners nearest the spine's. The bias is what the flat
# check on sign-off's extraction reads over this estimate (trial layouts).
# With both corners loaded the timer gives SS's late and FF's early
# arrivals. The check's midpoints at SS and late arrivals at FF follow from
# them by the ratios that it read on release 1.2 (clock_target_ratios).
proc port_offsets {late early mean early_mean} {
    lassign $::clock_target_ratios ss_midpoint ff_late
    lassign $::clock_target_port_bias ss_bias ff_bias
    list [expr {$ss_midpoint * $late - $mean + $ss_bias}] \
         [expr {$ff_late * ((1.0 + 1.0 / $ff_late) / 2.0 * $early - $early_mean) + $ff_bias}]
}

proc remove_pad {cell net} {
    set output [[$cell findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $cell} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
}

proc hold_clock_port {} {
    global clock_target_clock clock_target_port_offsets clock_target_port_buffers clock_target_port_pads
    set block [ord::get_db_block]
    set port_buffer ""
    foreach iterm [[[$block findBTerm fclk_out] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq ""} {
        error "clock target: no buffer drives fclk_out"
    }
    set leaf [[$port_buffer findITerm A] getNet]
    lassign [target_estimate $clock_target_clock 1] mean offset count
    set early_mean $::clock_target_early_mean
    set port [get_ports fclk_out]
    lassign $clock_target_port_offsets target_ss target_ff

    set best ""
    set best_error 0
    foreach buffer_master $clock_target_port_buffers {
        $port_buffer swapMaster [[ord::get_db] findMaster $buffer_master]
        foreach pad $clock_target_port_pads {
            if {$pad ne "none"} {
                set cell [target_insert_cell $leaf $pad clock_target_port [$port_buffer getName]]
            }
            set_propagated_clock [all_clocks]
            set pair [port_offsets [get_property $port arrival_max_rise] [get_property $port arrival_min_rise] \
                          $mean $early_mean]
            lassign $pair offset_ss offset_ff
            set error [expr {max(abs($offset_ss - $target_ss), abs($offset_ff - $target_ff))}]
            if {$best eq "" || $error < $best_error} {
                set best [list $buffer_master $pad $offset_ss $offset_ff]
                set best_error $error
            }
            if {$pad ne "none"} {
                remove_pad $cell $leaf
            }
        }
    }
    lassign $best buffer_master pad offset_ss offset_ff
    $port_buffer swapMaster [[ord::get_db] findMaster $buffer_master]
    if {$pad ne "none"} {
        set cell [target_insert_cell $leaf $pad clock_target_port [$port_buffer getName]]
        set_dont_touch [get_cells [$cell getName]]
    }
    set_dont_touch [get_cells [$port_buffer getName]]
    set_propagated_clock [all_clocks]
    puts [format "clock target: fclk_out's port buffer %s, ahead of it %s: expected %.1f ps after the mean at SS and %.1f at FF, targets %.1f and %.1f" \
              $buffer_master $pad $offset_ss $offset_ff $target_ss $target_ff]
}

# The mean, on the extracted wires of the routed top: each root cell of the
# list takes the LVT or SLVT cell of its kind, in the combination whose
# estimate, less the bias that the flat check on sign-off's extraction reads
# under it (trial layouts), comes nearest the target. A swap between
# flavours keeps the cell's footprint and pins, so no wire changes.
proc hold_clock_mean_routed {} {
    global clock_target_clock clock_target_mean clock_target_routed_bias clock_target_fast_cells
    set block [ord::get_db_block]
    set cells {}
    foreach {name master_name} $clock_target_fast_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            foreach candidate [$block getInsts] {
                if {[string match $name [$candidate getName]] && [string match BUF* [[$candidate getMaster] getName]]} {
                    set root_buffer $candidate
                }
            }
            if {![info exists root_buffer]} {
                error "clock target: no root cell $name"
            }
            set inst $root_buffer
        }
        regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "" kind
        lappend cells $inst $kind
    }
    set target [expr {$clock_target_mean + $clock_target_routed_bias}]
    set count [expr {[llength $cells] / 2}]
    set best ""
    set best_error 0
    for {set choice 0} {$choice < (1 << $count)} {incr choice} {
        set masters {}
        for {set index 0} {$index < $count} {incr index} {
            set flavour [expr {($choice >> $index) & 1 ? "SL" : "L"}]
            set inst [lindex $cells [expr {2 * $index}]]
            set master_name [lindex $cells [expr {2 * $index + 1}]]_ASAP7_75t_$flavour
            $inst swapMaster [[ord::get_db] findMaster $master_name]
            lappend masters $master_name
        }
        set mean [lindex [target_estimate $clock_target_clock 1] 0]
        set error [expr {abs($mean - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best [list $masters $mean]
            set best_error $error
        }
    }
    lassign $best masters mean
    foreach {inst kind} $cells master_name $masters {
        $inst swapMaster [[ord::get_db] findMaster $master_name]
    }
    set_propagated_clock [all_clocks]
    puts [format "clock target: root cells %s, routed mean %.1f ps (target %.1f and the bias %.1f)" \
              [join $masters ", "] $mean $clock_target_mean $clock_target_routed_bias]
}
