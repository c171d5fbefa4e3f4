# ============================================================================
# eco.tcl    Timing repair on extracted wires, routed again in place
# ============================================================================

set level $::env(LEVEL)
source [file join [file dirname [info script]] settings $level.tcl]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] reports.tcl]
set results $build_root/$level
set reports $results/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ---------------------------------------------------------------------------
# Stage and mode
# ---------------------------------------------------------------------------
# The functional round repairs setup and hold. At the top, two more rounds
# repair hold in shift and bypass mode on the extracted wires, one mode a
# session because constraints can't be unloaded. The shift round comes
# first there, since shift binds the hold of the TM inputs, and a func round
# ahead of it had padded each of their ends twice.
set stage_inputs {
    7_eco_shift   {7_droute     shift}
    7_eco         {7_droute     func}
    7_eco_bypass  {7_eco        bypass}
}
if {$eco_shift_first} {
    dict set stage_inputs 7_eco {7_eco_shift func}
}
set stage [expr {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) ne "" ? $::env(ECO_STAGE) : "7_eco"}]
lassign [dict get $stage_inputs $stage] input mode

read_corner_views {ss ff}
read_db $results/$input.odb
set block [ord::get_db_block]
set_wire_models
bar_cells

# The timer takes extracted wires only as SPEF, and repair keeps them for
# every net that it leaves as it is. Each corner reads the file: read once,
# FF hold in the slice came out 1.8 ps better than at its sign-off (T23).
proc annotate {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::results/$name.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $::results/$name.spef
    }
}

# Port budgets count from the register nearest the mean clock arrival, which
# is picked as the constraints are read, so they are read on the extracted
# wires, as sign-off reads them. Read on estimates, the slice's hold came out
# 2.6 ps better than at its sign-off (layout T22).
annotate $input
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc $results/${level}_flow.sdc
} else {
    # Hold repair in the other modes must not spend setup slack that the
    # functional mode needs on shared nets, so every clock runs at fclk's
    # period here. A bypass round at refclk's 6.4 ns put 1 ns of delay cells
    # behind a gate that a func path shares.
    set source [open [file join [file dirname $::env(SDC_FILE)] ${level}_${mode}.sdc]]
    set text [read $source]
    close $source
    regexp {create_clock -name fclk -period ([0-9.]+)} $text -> fclk_period
    set periods [dict create]
    foreach {all name period} [regexp -all -inline {create_clock -name (\S+) -period ([0-9.]+)} $text] {
        dict set periods $name $period
    }

    # Port budgets shrink with their clock's period. At 1204.7 ps a shift
    # budget of 2000 ps left scan_in paths with no setup slack, so that hold
    # repair could not pad them.
    set func_budgets [dict create]
    if {[info exists eco_port_budget_floor] && $eco_port_budget_floor} {
        set source [open $::env(SDC_FILE)]
        foreach line [split [read $source] \n] {
            if {[regexp {^set_(input|output)_delay .*-max ([0-9.]+) (.+)$} $line -> kind budget target]} {
                dict set func_budgets "$kind $target" $budget
            }
        }
        close $source
    }

    set port_clock ""
    set output [open $results/${level}_${stage}.sdc w]
    foreach line [split $text \n] {
        regexp {at_mean_arrival (\S+)\]} $line -> port_clock
        if {[string match "create_clock *" $line]} {
            regsub -- {-period [0-9.]+} $line "-period $fclk_period" line
        } elseif {[regexp {^set_(input|output)_delay .*-max ([0-9.]+) (.+)$} $line -> kind budget target] && $port_clock ne ""} {
            set scaled [format %.1f [expr {$budget * $fclk_period / [dict get $periods $port_clock]}]]

            # A port keeps at least its func budget, so that hold repair here
            # does not spend the setup slack that func needs at that port
            if {[dict exists $func_budgets "$kind $target"]} {
                set scaled [format %.1f [expr {max($scaled, [dict get $func_budgets "$kind $target"])}]]
            }
            regsub -- "-max $budget" $line "-max $scaled" line
        }
        puts $output $line
    }
    close $output
    read_sdc $results/${level}_${stage}.sdc

    # Flops clocked ahead of the core tree (the clock switch's) feed the core
    # logic through crossings that func bounds to one fclk period. In bypass
    # they are timed with their clock, and their large hold need put 1 ns of
    # delay cells on such a crossing, over its func bound by 17 ps.
    if {[info exists eco_crossing_cells]} {
        set_max_delay $fclk_period -ignore_clock_latency -from [get_cells $eco_crossing_cells]
    }
}
set_propagated_clock [all_clocks]
puts "eco: $mode before repair"
report_corners

# ---------------------------------------------------------------------------
# Snapshot
# ---------------------------------------------------------------------------
# Every cell that stands now is locked, so legalization moves only the new
# and resized ones
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lsort $pins
}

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
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
global_route -start_incremental
if {$mode eq "func"} {
    repair_timing -setup -setup_margin 0
}
set hold_margin $eco_hold_margin
if {[info exists eco_mode_hold_margin] && [dict exists $eco_mode_hold_margin $mode]} {
    set hold_margin [dict get $eco_mode_hold_margin $mode]
}
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_OPTIONS)

# The spine's target for fclk_out, on the extracted wires
if {$mode eq "func" && [info exists clock_target_port_offsets]} {
    source [file join [file dirname [info script]] clock_target.tcl]
    hold_clock_mean_routed
    hold_clock_port
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name]} {
        if {[[$inst getMaster] getName] ne [lindex [dict get $before_cells $name] 0]} {
            $inst setPlacementStatus PLACED
        }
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
# Wires of the changed nets
# ---------------------------------------------------------------------------
# A net whose pins changed or whose cells moved loses its wire and is
# routed again from its new guides
set changed 0
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && \
        [$inst getLocation] ne [lindex [dict get $before_cells $name] 1]} {
        dict set moved $name 1
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
puts "eco: [dict size $moved] cells moved, wires of $changed nets taken up"
global_route -end_incremental

detailed_route \
    -output_drc $reports/${stage}_drc.rpt \
    -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer \
    -verbose 1

# Written before extraction, which would drop the router's patches
write_db  $results/$stage.odb
write_def $results/$stage.def

annotate $stage
puts "eco: $mode after repair"
report_corners
