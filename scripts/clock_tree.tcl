# ============================================================================
# clock_tree.tcl    Flat clock insertion delay and skew, both levels
# ============================================================================

# One mode and one corner a session, from the environment like the flow's
# stages. Each level's netlist and parasitics are those that sign-off wrote.
set script_dir [file dirname [file normalize [info script]]]
set mode       [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set root       [expr {[info exists ::env(SIGNOFF_ROOT)] ? $::env(SIGNOFF_ROOT) : "build/signoff"}]
set sdc_file   [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$script_dir/../constraints/ifi_top_$mode.sdc"}]

set latency_limit            590.0
set skew_limit               100.0
set partition_latency_limit  215.0
set partition_skew_limit      40.0
set main_clock [dict get {func fclk bypass refclk shift scan_clk} $mode]

# Release 1.2's arrival of fclk (run R5, integration notes 3.2): mean at the
# clock pins and fclk_out's midpoint after it, in ps
set arrival_target    {func {ss {449.5 21.8} ff {267.8 8.8}}}
set arrival_tolerance 5.0

proc stop {text} {
    puts "clock_tree: FAIL $text"
    exit 1
}

# ---------------------------------------------------------------------------
# Views and netlists
# ---------------------------------------------------------------------------
# Partitions are linked from their own netlists, not from their views
set partitions {}
source $script_dir/../flow/libraries.tcl
read_views 1

set levels {ifi_top link_slice counter_bank}
foreach level $levels {
    foreach file [list $root/$level/layout/final.v $root/$level/parasitics/$corner_tag.spef] {
        if {![file readable $file]} {
            stop "no $file"
        }
    }
    read_verilog $root/$level/layout/final.v
}
link_design -hier ifi_top

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
set top_netlist [read [open $root/ifi_top/layout/final.v]]
set instances {}
foreach partition {link_slice counter_bank} {
    foreach {line instance} [regexp -all -line -inline "^\\s*$partition\\s+(\\S+)\\s*\\(" $top_netlist] {
        dict set instances $instance $partition
    }
}
if {[dict size $instances] == 0} {
    stop "no partition instance in the top netlist"
}

read_spef $root/ifi_top/parasitics/$corner_tag.spef
dict for {instance partition} $instances {
    read_spef -path $instance $root/$partition/parasitics/$corner_tag.spef
}

# A driver whose net has no load (an unused output) needs no parasitics,
# and neither does a tie cell, whose net carries no transition
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found \d+ partially unannotated drivers\.\n(.*)$} \
          $annotation -> listed partly]} {
    stop "cannot read the annotation report: $annotation"
}
set missing {}
foreach line [split "$listed$partly" \n] {
    set name [lindex $line 0]
    if {$name eq ""} {
        continue
    }
    set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
    if {[llength $driver] != 1} {
        stop "cannot find the driver $name of the annotation report"
    }
    set cell [get_cells -quiet -of_objects $driver]
    if {[llength $cell] && [string match TIE* [get_property $cell ref_name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    stop "[llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4]"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet $main_clock]] == 0} {
    stop "the SDC of $mode defines no clock $main_clock"
}

# ---------------------------------------------------------------------------
# Clock pins of flops and memories
# ---------------------------------------------------------------------------
# A memory's clock pins are those its Liberty marks as clocks
set sinks [all_registers -clock_pins]
foreach instance [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $instance -filter "is_clock == 1"] {
        lappend sinks $pin
    }
}
set sinks [lsort -unique $sinks]

# Latency is the late rise arrival with the SDC's derates, and the clock
# edge leaves its source at time zero
# The clock switch's own flops sit ahead of the core clock root, on
# u_pll/clk_out and port refclk directly, so they are judged apart below
set switch_pattern u_clock_switch.*
set table  [list]
set switch [list]
set others 0
foreach pin $sinks {
    if {[string match $switch_pattern [get_full_name $pin]]} {
        lappend switch $pin
        continue
    }
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[lsearch -exact $names $main_clock] < 0} {
        incr others
        continue
    }
    if {[llength $names] > 1} {
        stop "[get_full_name $pin] carries the clocks $names"
    }
    lappend table [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
if {[llength $table] == 0} {
    stop "no flop or memory clock pin is reached by $main_clock"
}

set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat/$mode/$corner"}]
file mkdir $out
set stream [open $out/clock_latency.tsv w]
puts $stream "pin\tlate_ps\tearly_ps"
foreach entry [lsort -real -decreasing -index 1 $table] {
    puts $stream [join $entry \t]
}
close $stream

# ---------------------------------------------------------------------------
# Whole chip
# ---------------------------------------------------------------------------
set late    [lsort -real -index 1 $table]
set first   [lindex $late 0]
set last    [lindex $late end]
set maximum [lindex $last 1]
set skew    [expr {$maximum - [lindex $first 1]}]

puts [format "clock_tree: %s %s, %d clock pins on %s, %d in the clock switch, %d on other clocks" \
         $mode $corner [llength $table] $main_clock [llength $switch] $others]
puts [format "  %-12s %9s %9s %9s %9s" level pins "max ps" "skew ps" "limit ps"]
puts [format "  %-12s %9d %9.1f %9.1f %4.0f/%-4.0f" chip [llength $table] $maximum $skew $latency_limit $skew_limit]
puts [format "  latest   %s %.1f" {*}$last]
puts [format "  earliest %s %.1f" {*}$first]

# The spine clocks the PCS and TM registers from fclk_out and is built to
# the mean arrival at the registers (integration notes, 3.2)
set total 0.0
foreach entry $table {
    set total [expr {$total + [lindex $entry 1]}]
}
set port [get_ports -quiet fclk_out]
set arrival_verdicts {}
if {[llength $port]} {
    set port_late  [get_property $port arrival_max_rise]
    set port_early [get_property $port arrival_min_rise]
    if {![string is double -strict $port_late] || ![string is double -strict $port_early]} {
        stop "no arrival of $main_clock at fclk_out"
    }
    set mean   [expr {$total / [llength $table]}]
    set offset [expr {($port_early + $port_late) / 2 - $mean}]
    puts [format "  mean     %.1f at the clock pins, fclk_out %.1f early to %.1f late, midpoint %.1f after the mean" \
             $mean $port_early $port_late $offset]

    # The spine is built to release 1.2's arrival (run R5, func): the mean
    # and fclk_out's offset must stay within the tolerance of it
    if {[dict exists $arrival_target $mode $corner]} {
        lassign [dict get $arrival_target $mode $corner] target_mean target_offset
        set mean_move   [expr {$mean - $target_mean}]
        set offset_move [expr {$offset - $target_offset}]
        puts [format "  target   mean %.1f (%+.1f), offset %.1f (%+.1f), within %.0f ps" \
                 $target_mean $mean_move $target_offset $offset_move $arrival_tolerance]
        if {abs($mean_move) > $arrival_tolerance} {
            lappend arrival_verdicts [format "mean arrival %.1f ps, %+.1f ps from the spine's target" $mean $mean_move]
        }
        if {abs($offset_move) > $arrival_tolerance} {
            lappend arrival_verdicts [format "fclk_out %.1f ps after the mean, %+.1f ps from the spine's target" \
                                          $offset $offset_move]
        }
    }
}

# ---------------------------------------------------------------------------
# Partitions, from each one's clk pin
# ---------------------------------------------------------------------------
# Reported against the partitions' share only
# The entry is the earliest arrival at the cells that the partition's clk
# net drives, since the timer keeps no arrival on some hierarchical pins
dict for {instance partition} $instances {
    set entry_ps {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
        if {[string match $instance/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
            lappend entry_ps [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $entry_ps] == 0} {
        stop "no load on the clk net of $instance"
    }
    set entry_ps [lindex [lsort -real $entry_ps] 0]
    set own {}
    foreach entry $table {
        if {[string match $instance/* [lindex $entry 0]]} {
            lappend own [expr {[lindex $entry 1] - $entry_ps}]
        }
    }
    if {[llength $own] == 0} {
        puts [format "  %-12s no clock pin on %s" $instance $main_clock]
        continue
    }
    set own [lsort -real $own]
    set inner_max  [lindex $own end]
    set inner_skew [expr {$inner_max - [lindex $own 0]}]
    set verdict [expr {$inner_max <= $partition_latency_limit && $inner_skew <= $partition_skew_limit ? "" : "over its share"}]
    puts [format "  %-12s %9d %9.1f %9.1f %4.0f/%-4.0f clk net at %.1f %s" $instance [llength $own] \
             $inner_max $inner_skew $partition_latency_limit $partition_skew_limit $entry_ps $verdict]
}

# ---------------------------------------------------------------------------
# Clock switch, from each clock's source
# ---------------------------------------------------------------------------
# Each flop is timed at the edge that clocks it. The PLL side's gate and
# report flops take the falling edge through an inverter, and the refclk
# side's take it on falling-edge cells, so the source edge's own time (half
# a period) is taken off the arrival.
# Skew counts among the switch's flops on one source. They are not balanced
# with the core tree, and sign-off times their paths to other flops (the
# power-on clear, the switch state into the PLL controller) with the real
# latencies.
proc active_edge {pin} {
    with_output_to_variable arcs [list report_edges -from $pin]
    if {![regexp {Reg Clk to Q\n(?:\s*Condition:[^\n]*\n)*\s*([\^v]) ->} $arcs -> mark]} {
        stop "no clock-to-output arc from [get_full_name $pin]"
    }
    return [expr {$mark eq "^" ? "rise" : "fall"}]
}

if {[llength $switch] == 0} {
    stop "no clock pin matches $switch_pattern"
}
set switch_table {}
foreach pin $switch {
    set edge [active_edge $pin]
    with_output_to_variable arrivals [list report_arrival -digits 3 $pin]
    set found 0
    foreach {line clock mark rise_early rise_late fall_early fall_late} \
            [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $arrivals] {
        set early [set ${edge}_early]
        set late  [set ${edge}_late]
        if {$late eq "---"} {
            continue
        }
        set waveform [[lindex [get_clocks $clock] 0] waveform]
        set edge_ps [sta::time_sta_ui [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]]
        lappend switch_table [list [get_full_name $pin] $clock [expr {$mark eq "^" ? "rise" : "fall"}] \
                                  [expr {$late - $edge_ps}] [expr {$early - $edge_ps}]]
        set found 1
    }
    if {!$found} {
        stop "no clock reaches the $edge edge of [get_full_name $pin]"
    }
}

set verdicts {}
puts [format "  %-12s %9s %9s %9s %9s  source" "switch" pins "max ps" "skew ps" "limit ps"]
foreach clock [lsort -unique [lmap entry $switch_table {lindex $entry 1}]] {
    set own [lsort -real -index 3 [lsearch -all -inline -index 1 $switch_table $clock]]
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set switch_max  [lindex $own end 3]
    set switch_skew [expr {$switch_max - [lindex $own 0 3]}]
    set verdict [expr {$switch_max <= $latency_limit && $switch_skew <= $skew_limit ? "" : "over"}]
    if {$verdict ne ""} {
        lappend verdicts [format "clock switch on %s: latency %.1f ps, skew %.1f ps" $clock $switch_max $switch_skew]
    }
    puts [format "  %-12s %9d %9.1f %9.1f %4.0f/%-4.0f  %s %s" $clock [llength $own] $switch_max $switch_skew \
             $latency_limit $skew_limit $source $verdict]
    foreach entry $own {
        puts [format "    %-40s %-4s edge %7.1f late %7.1f early" {*}[lreplace $entry 1 1]]
    }
}

if {$maximum > $latency_limit || $skew > $skew_limit} {
    lappend verdicts [format "latency %.1f ps, skew %.1f ps" $maximum $skew]
}
if {[llength $verdicts]} {
    stop [format "%s %s over %.0f ps latency or %.0f ps skew: %s" $mode $corner $latency_limit $skew_limit \
              [join [concat $verdicts $arrival_verdicts] "; "]]
}
if {[llength $arrival_verdicts]} {
    stop [format "%s %s: %s" $mode $corner [join $arrival_verdicts "; "]]
}
puts "clock_tree: PASS $mode $corner"
