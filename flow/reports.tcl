# ============================================================================
# reports.tcl    Slack by corner and the stage's timing reports
# ============================================================================

# Late rising arrivals come from the slow corner. Each clock is reported
# apart, and at the top a partition's clock pin apart from the registers,
# since the partition's own tree lies behind it.
proc report_insertion {label} {
    array unset groups
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
                continue
            }
            set cell [get_property [get_property $pin instance] ref_name]
            set kind [expr {$cell in $::partitions ? "partition pins" : "registers"}]
            set key "[get_name $clock] $kind"
            lappend groups($key) [list $arrival [get_full_name $pin]]
        }
    }
    if {[array size groups] == 0} {
        error "report_insertion: no clocked register pin"
    }
    foreach group [lsort [array names groups]] {
        set pins [lsort -real -index 0 $groups($group)]
        set sum 0.0
        foreach entry $pins {
            set sum [expr {$sum + [lindex $entry 0]}]
        }
        lassign [lindex $pins 0] low low_pin
        lassign [lindex $pins end] high high_pin
        puts [format "clock %s %s: %d pins, insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
            $label $group [llength $pins] $low [expr {$sum / [llength $pins]}] $high [expr {$high - $low}]]
        puts "clock $label $group: earliest $low_pin, latest $high_pin"
    }
}

proc report_corners {} {
    foreach corner [sta::corners] {
        set name [$corner name]
        puts [format "corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $name \
            [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
            [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
    }
}

proc report_stage {stage} {
    report_design_area
    report_corners
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::reports/${stage}_electrical.rpt
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $::reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $::reports/${stage}_hold.rpt
    report_clock_skew -digits 1 > $::reports/${stage}_skew.rpt
    report_clock_latency -digits 1 > $::reports/${stage}_latency.rpt
    report_insertion $::level
}

# Mean insertion at the level's own register and memory clock pins, for the
# top's clock target
proc write_insertion {file} {
    set sum 0.0
    set early_sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $arrival] || ![string is double -strict $early]} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        set early_sum [expr {$early_sum + $early}]
        incr count
    }
    if {$count == 0} {
        error "write_insertion: no clocked register pin"
    }
    set stream [open $file w]
    puts $stream [format "registers %d mean %.1f early %.1f" $count [expr {$sum / $count}] [expr {$early_sum / $count}]]
    close $stream
}
