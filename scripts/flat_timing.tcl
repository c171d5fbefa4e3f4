# ============================================================================
# flat_timing.tcl    Flat setup and hold across both levels
# ============================================================================

# One mode and one corner a session, from the environment like the flow's
# stages. Each level's netlist and parasitics are those that sign-off wrote.
set script_dir [file dirname [file normalize [info script]]]
set mode       [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set root       [expr {[info exists ::env(SIGNOFF_ROOT)] ? $::env(SIGNOFF_ROOT) : "build/signoff"}]
set sdc_file   [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$script_dir/../constraints/ifi_top_$mode.sdc"}]
set paths_shown 10

proc stop {text} {
    puts "flat_timing: FAIL $text"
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
# The trees are built, so the port budgets count from the register nearest
# the mean clock arrival of every register in both levels. At an output this
# timer takes that register's early arrival for setup and its late arrival
# for hold, less the common clock path, as for a capturing register.
# Sign-off's timer takes the opposite edges with no common path credit and
# averages the top's own registers only, so its output slacks read about
# 40 ps better at SS. Judge output ports by this check.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat/$mode/$corner"}]
file mkdir $out

set worst {}
foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -group_path_count $paths_shown -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1 > $out/$check.rpt
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $paths_shown]
    if {[llength $paths] == 0} {
        stop "$mode $corner: no $check path"
    }
    puts [format "flat_timing: %s %s %s, worst %d paths (full paths in %s)" $mode $corner $check \
             [llength $paths] $out/$check.rpt]
    dict set worst $check [get_property [lindex $paths 0] slack]
    foreach path $paths {
        set slack [get_property $path slack]
        set clock [get_property $path endpoint_clock]
        puts [format "  %9.1f ps  %-10s %s -> %s" $slack [expr {$clock eq "" ? "-" : [get_name $clock]}] \
                 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

if {[dict get $worst setup] < 0 || [dict get $worst hold] < 0} {
    stop [format "%s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner \
              [dict get $worst setup] [dict get $worst hold]]
}
puts "flat_timing: PASS $mode $corner"
