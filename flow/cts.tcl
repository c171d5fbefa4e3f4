# ============================================================================
# cts.tcl    Clock tree, then setup repair
# ============================================================================

set level $::env(LEVEL)
source [file join [file dirname [info script]] settings $level.tcl]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] reports.tcl]
set results $build_root/$level
set reports $results/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_corner_views {ss ff}
read_db $results/4_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set flow_sdc $results/${level}_flow.sdc
write_flow_sdc $::env(SDC_FILE) $flow_sdc
read_sdc $flow_sdc
set_wire_models
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
bar_cells

# ---------------------------------------------------------------------------
# Memory clock pins
# ---------------------------------------------------------------------------
# The tree builder would put the memories on a macro tree of their own,
# which arrives well before the registers. Their clock pins leave the net
# while the tree is built.
set memory_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch -exact $memory_masters [$master getName]] < 0} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $memory_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
            $iterm disconnect
        }
    }
    if {[llength $pins] > 0} {
        lappend memory_pins $inst $pins
    }
}
puts "cts: clock pins of [expr {[llength $memory_pins] / 2}] memories held off the tree"

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
set cts_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
if {[info exists clock_cluster_size]} {
    lappend cts_options -sink_clustering_size $clock_cluster_size
}
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -balance_levels \
    {*}$cts_options

# ---------------------------------------------------------------------------
# Clock switch
# ---------------------------------------------------------------------------
# The tree builder balanced the switch's own flops with the core's registers,
# up to 13 buffer levels behind the PLL, while the switch's combine gate takes
# each clock at the root. A gate flop's output then came late in the half
# cycle that the combine allows. Each switch flop is clocked from the net at
# its combine input again, and the buffers left without a load are removed.
if {[info exists switch_combine]} {
    proc driver_iterm {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                return $iterm
            }
        }
        return ""
    }

    # The nets of a clock from its source through buffers to a net, in order
    proc buffer_chain {net} {
        set chain [list $net]
        while {1} {
            set driver [driver_iterm $net]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                return $chain
            }
            set net [[[$driver getInst] findITerm A] getNet]
            if {$net eq "NULL"} {
                return $chain
            }
            lappend chain $net
        }
    }

    set combine [$block findInst $switch_combine]
    set moved 0
    foreach root_pin {A1 B1} {
        set root [[$combine findITerm $root_pin] getNet]
        set source [lindex [buffer_chain $root] end]
        foreach inst [$block getInsts] {
            if {![string match $switch_cells [$inst getName]] || $inst eq $combine} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set name [[$iterm getMTerm] getName]
                set clock_input [expr {$name eq "CLK" || ([string match INV* [[$inst getMaster] getName]] && $name eq "A")}]
                if {!$clock_input || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $root} {
                    continue
                }
                # A pin behind the switch's own inverter is taken to the
                # inverter's output, any other to the combine input's net
                set top    [lindex [buffer_chain [$iterm getNet]] end]
                set driver [driver_iterm $top]
                if {$top eq $source} {
                    set target $root
                } elseif {$driver ne "" && [string match $switch_cells [[$driver getInst] getName]]} {
                    set target $top
                } else {
                    continue
                }
                if {[$iterm getNet] ne $target} {
                    $iterm disconnect
                    $iterm connect $target
                    incr moved
                }
            }
        }
    }

    # The tree builder gives the reference clock two buffers in series ahead
    # of the combine gate (68 ps at SS on release layout T18), although the
    # first can drive its loads too. A buffer that the chain's first buffer
    # feeds is bypassed, so the core root in bypass mode comes one buffer
    # earlier; the pruning below removes it.
    set bypassed 0
    foreach root_pin {A1 B1} {
        set root  [[$combine findITerm $root_pin] getNet]
        set chain [buffer_chain $root]
        if {[llength $chain] <= 2} {
            continue
        }
        set first [lindex $chain end-1]
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $first
                incr bypassed
            }
        }
    }
    puts "cts: $bypassed clock pins at the combine inputs moved to the first buffer of their chain"

    set removed 0
    set pruning 1
    while {$pruning} {
        set pruning 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set pruning 1
        }
    }
    puts "cts: $moved clock pins of the switch moved to its combine inputs, $removed tree buffers removed"
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Memory clock buffers
# ---------------------------------------------------------------------------
# Each memory gets a buffer of its own beside its clock pins, fed from the
# net that feeds the nearest register leaf buffer. A memory clock pin loads
# its net with 25 fF, so one hung on a register leaf put the memory 45 ps
# after the registers.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set input  [$inst findITerm A]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
        continue
    }
    foreach load [[$output getNet] getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
            lassign [iterm_location $output] x y
            lappend leaves [list [$input getNet] $x $y]
            break
        }
    }
}

set buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set index 0
foreach {inst pins} $memory_pins {
    lassign [iterm_location [lindex $pins 0]] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf near [$inst getName]"
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
    set net    [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s from %s" [$inst getName] [$buffer getName] [$best getName]]
    incr index
}
global_connect
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/5_cts_skew_built.rpt
report_clock_latency -digits 1

# ---------------------------------------------------------------------------
# Repair after the tree
# ---------------------------------------------------------------------------
# Port delays follow the mean clock arrival once the tree is built, so the
# SDC is read again
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $reports/5_cts_hold_built.rpt

# The spine's target
if {[info exists clock_target_mean]} {
    source [file join [file dirname [info script]] clock_target.tcl]
    hold_clock_target
    detailed_placement
    set_propagated_clock [all_clocks]
}

repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Spare flops and clock rule
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] spares.tcl]
spare_protect_flops $block
assign_clock_rule

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 5_cts

write_db  $results/5_cts.odb
write_def $results/5_cts.def
