# ============================================================================
# reports.tcl    Slack by corner and the stage's timing reports
# ============================================================================

# Late rising arrivals come from the slow corner, and skew is their spread over
# every register and memory clock pin of the level's own
proc report_insertion {label} {
    set count 0
    set low  ""
    set high ""
    set sum  0.0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            continue
        }
        incr count
        set sum [expr {$sum + $arrival}]
        if {$low eq "" || $arrival < $low} {
            set low $arrival
            set low_pin [get_full_name $pin]
        }
        if {$high eq "" || $arrival > $high} {
            set high $arrival
            set high_pin [get_full_name $pin]
        }
    }
    if {$count == 0} {
        error "clock_report: no clocked register pin"
    }
    puts [format "clock %s: %d pins, insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
        $label $count $low [expr {$sum / $count}] $high [expr {$high - $low}]]
    puts "clock $label: earliest $low_pin, latest $high_pin"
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
