# ============================================================================
# clock_target.tcl    Core clock arrival held to the spine's target
# ============================================================================
# The chip's spine is built to the mean arrival of fclk at the registers and
# to fclk_out's offset from it (integration notes 3.2). After the tree, the
# mean over every register and memory clock pin of both levels is estimated
# at SS: the top's pins directly, each partition's as its clock pin's
# arrival plus the mean insertion that its own final stage measured. Delay
# cells at the core tree's root then move every sink together, and delay
# cells ahead of fclk_out's port buffer move its offset.

proc target_partition_insertion {partition} {
    set file $::build_root/$partition/clock_insertion.txt
    if {![file readable $file]} {
        error "clock target: no $file"
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {registers (\d+) mean ([0-9.]+)} $text -> count mean]} {
        error "clock target: cannot read $file"
    }
    list $count $mean
}

# Mean late arrival of the clock at SS over both levels, and fclk_out's
# midpoint after it
proc target_estimate {clock} {
    # New cells on the clock network are seen once the clocks are
    # propagated again
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        if {[string match $::switch_cells $name]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "clock target: no arrival at $name"
        }
        set cell [get_property [get_property $pin instance] ref_name]
        if {$cell in $::partitions} {
            lassign [target_partition_insertion $cell] inner_count inner_mean
            set sum [expr {$sum + $inner_count * ($arrival + $inner_mean)}]
            incr count $inner_count
        } else {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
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
    lassign [[$driver getInst] getLocation] x y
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

proc hold_clock_target {} {
    global clock_target_clock clock_target_mean clock_target_port_late clock_target_correction
    global clock_target_offset_correction clock_target_root_cell
    set block [ord::get_db_block]
    set ::clock_target_added {}
    lassign [target_estimate $clock_target_clock] mean offset count
    puts [format "clock target: %d pins, mean %.1f ps, fclk_out late %.1f ps after it, as built (estimate at SS)" \
              $count $mean $offset]

    # Root: every sink moves together
    set root [[[$block findInst $clock_target_root_cell] findITerm Y] getNet]
    set roots [target_pad root [$root getName] $clock_target_clock \
                   [expr {$clock_target_mean - $clock_target_correction}] 0]

    # fclk_out: the port buffer's input alone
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
    set ports [target_pad port [$leaf getName] $clock_target_clock \
                   [expr {$clock_target_port_late - $clock_target_offset_correction}] 1 [$port_buffer getName]]

    # No repair may change them
    if {[llength $::clock_target_added] > 0} {
        set_dont_touch [get_cells $::clock_target_added]
    }
    lassign [target_estimate $clock_target_clock] mean offset count
    puts [format "clock target: mean %.1f ps (target %.1f less %.1f), fclk_out late %.1f ps after it (target %.1f less %.1f), %d root and %d port cells" \
              $mean $clock_target_mean $clock_target_correction $offset $clock_target_port_late \
              $clock_target_offset_correction $roots $ports]
}
