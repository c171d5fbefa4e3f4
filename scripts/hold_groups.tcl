# ============================================================================
# hold_groups.tcl    Hold slack by path group at SS and FF
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set started    [clock milliseconds]
set corners    {ss ff}
set path_limit 1000000

proc stop {text} {
    puts "hold_groups: FAIL $text"
    exit 1
}

proc seconds {since} {
    format %.1f [expr {([clock milliseconds] - $since) / 1000.0}]
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
foreach name {LEVEL MODE BUILD_ROOT PLATFORM_DIR STAGE OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set level    $::env(LEVEL)
set mode     $::env(MODE)
set stage    $::env(STAGE)
set out_file $::env(OUT)
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set margin   [expr {[info exists ::env(MARGIN)] && $::env(MARGIN) ne "" ? $::env(MARGIN) : 0}]
set strip    [expr {[info exists ::env(STRIP_HOLD)] && $::env(STRIP_HOLD) ne "" ? $::env(STRIP_HOLD) : 0}]
if {![string is double -strict $margin]} {
    stop "MARGIN must be a number of ps, not '$margin'"
}
if {$strip ni {0 1}} {
    stop "STRIP_HOLD must be 0 or 1, not '$strip'"
}
file delete $out_file

# ---------------------------------------------------------------------------
# Path groups by level
# ---------------------------------------------------------------------------
# Each rule is a group name, a startpoint test and an endpoint test, and the
# first rule that both tests pass names the endpoint's group. A test is
# "any", "port PATTERN" (a port's name), "pin PATTERN" (an instance pin's
# full name) or "cell PATTERN" (the master of the pin's instance). A group
# may have several rules.
set group_rules {
    ifi_top {
        {"TM cell data"                           {port tm*_cell_data*}  {pin u_station*}}
        {"TM cell tag"                            {port tm*_cell_tag*}   any}
        {"PCS RX control into slices"             {port pcs*_rx_ctrl*}   {pin u_slice*}}
        {"Slices to PCS TX"                       {pin u_slice*}         {port pcs*_tx_*}}
        {"AHB and other ports"                    {port *}               any}
        {"AHB and other ports"                    any                    {port *}}
        {"Internal"                               any                    any}
    }
    link_slice {
        {"Cell data register behind the TM port"  any                    {pin *cell_data_q*}}
        {"SRAM inputs"                            any                    {pin u_stage*.u_macro/*}}
        {"SRAM inputs"                            any                    {cell fakeram*}}
        {"RX control"                             any                    {pin *rx_word_q*}}
        {"Other"                                  any                    any}
    }
    counter_bank {
        {"Register file inputs"                   any                    {pin u_bank*.u_macro/*}}
        {"Register file inputs"                   any                    {cell fakeregfile*}}
        {"Other"                                  any                    any}
    }
}
if {![dict exists $group_rules $level]} {
    stop "no path groups for level '$level' (known: [dict keys $group_rules])"
}
set rules  [dict get $group_rules $level]
set groups {}
foreach rule $rules {
    if {[lindex $rule 0] ni $groups} {
        lappend groups [lindex $rule 0]
    }
}

proc passes {test pin} {
    lassign $test kind pattern
    switch $kind {
        any {
            return 1
        }
        port {
            return [expr {[get_property $pin is_port] && [string match $pattern [get_full_name $pin]]}]
        }
        pin {
            return [expr {![get_property $pin is_port] && [string match $pattern [get_full_name $pin]]}]
        }
        cell {
            if {[get_property $pin is_port]} {
                return 0
            }
            return [string match $pattern [get_property [get_property $pin instance] ref_name]]
        }
    }
    stop "unknown test '$test'"
}

proc group_of {start end} {
    foreach rule $::rules {
        lassign $rule group start_test end_test
        if {[passes $start_test $start] && [passes $end_test $end]} {
            return $group
        }
    }
    stop "no rule takes [get_full_name $start] -> [get_full_name $end]"
}

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
set settings_file $script_dir/../flow/settings/$level.tcl
set sdc_file      [file normalize $script_dir/../constraints/${level}_${mode}.sdc]
set db_file       $::env(BUILD_ROOT)/$level/$stage.odb
foreach file [list $settings_file $sdc_file $db_file] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
if {$spef ne "" && ![file readable $spef]} {
    stop "cannot read SPEF $spef"
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
source $settings_file
source $script_dir/../flow/libraries.tcl
if {[catch {
    read_corner_views $corners
    read_db $db_file
} message]} {
    stop "loading $db_file: $message"
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Hold cells taken out
# ---------------------------------------------------------------------------
# The loads of each hold cell's output net move onto its input net, and
# the cell and its output net are deleted
set removed 0
if {$strip} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name]} {
            continue
        }
        set inputs  {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1 || [llength $outputs] != 1 || "NULL" in [concat $inputs $outputs]} {
            stop "hold cell $name has not one connected input and one connected output"
        }
        set input_net  [lindex $inputs 0]
        set output_net [lindex $outputs 0]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        foreach bterm [$output_net getBTerms] {
            $bterm connect $input_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
    }
    if {$removed == 0} {
        stop "STRIP_HOLD=1 but $db_file has no cell named hold<N>"
    }
    puts "hold_groups: $removed hold cells taken out"
}

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------
if {[catch {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
} message]} {
    stop "wire models: $message"
}
puts "hold_groups: design loaded in [seconds $started] s"

set has_routes 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        set has_routes 1
        break
    }
}

# Extracted wires no longer fit the nets that the hold cells joined
set parasitics_started [clock milliseconds]
if {$strip} {
    if {$spef ne ""} {
        puts "hold_groups: $spef is not read, since the hold cells are taken out"
    }
    set parasitics "placement estimate, hold cells taken out"
    set estimate -placement
} elseif {$spef ne ""} {
    set parasitics "SPEF [file tail $spef]"
    set estimate ""
} elseif {$has_routes} {
    set parasitics "global route estimate"
    set estimate -global_routing
} else {
    set parasitics "placement estimate"
    set estimate -placement
}
if {[catch {
    if {$estimate eq ""} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    } else {
        estimate_parasitics $estimate
    }
} message]} {
    stop "parasitics ($parasitics): $message"
}

# Drivers without loads and tie cells need no wire. Every other driver
# must be in the SPEF.
if {$estimate eq ""} {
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
        stop "[llength $missing] loaded nets have no parasitics in $spef, such as [lrange $missing 0 4]"
    }
}

# Port budgets count from the register nearest the mean clock arrival,
# which is picked as the constraints are read, so they are read on the
# wires above, as sign-off reads them
if {[catch {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
} message]} {
    stop "reading $sdc_file: $message"
}
puts "hold_groups: parasitics ($parasitics) in [seconds $parasitics_started] s"

# ---------------------------------------------------------------------------
# Worst hold path to every endpoint
# ---------------------------------------------------------------------------
# Hold endpoints are data pins of registers and macros, partition inputs
# and output ports. Removal checks of asynchronous pins and clock gating
# checks are left out. An endpoint's group follows its worst path at each
# corner, so a group can count different endpoints at SS and FF.
proc check_kind {end} {
    if {[$end is_gated_clock]} {
        return "clock gating"
    } elseif {[$end is_data_check]} {
        return "data check"
    } elseif {[$end is_path_delay]} {
        return "min delay"
    } elseif {[$end is_check]} {
        return [$end check_role]
    }
    return "other"
}

array set found {}
foreach corner $corners {
    set search_started [clock milliseconds]
    if {[catch {
        set ends [find_timing_paths -path_delay min -group_path_count $path_limit -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -corner $corner]
    } message]} {
        stop "$corner path search: $message"
    }
    if {[llength $ends] >= $path_limit} {
        stop "$corner: $path_limit paths or more, so some endpoints may be missing"
    }

    set worst {}
    set left_out {}
    foreach end $ends {
        if {!([$end is_output_delay] || ([$end is_check] && [$end check_role] eq "hold"))} {
            dict incr left_out [check_kind $end]
            continue
        }
        set name  [get_full_name [get_property $end endpoint]]
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slack $end]
        }
    }

    foreach group $groups {
        set found($corner,$group) {}
    }
    dict for {name entry} $worst {
        lassign $entry slack end
        set start_pin [get_property $end startpoint]
        set end_pin   [get_property $end endpoint]
        set group     [group_of $start_pin $end_pin]
        set hold_cells {}
        if {!$strip} {
            foreach point [get_property $end points] {
                if {[regexp {^(hold[0-9]+)/} [get_full_name [get_property $point pin]] -> cell]} {
                    dict set hold_cells $cell 1
                }
            }
        }
        lappend found($corner,$group) [list $slack [dict size $hold_cells] [get_full_name $start_pin] $name]
    }

    set skipped [join [lmap {check count} $left_out {format "%d %s" $count $check}] ", "]
    puts [format "hold_groups: %s, %d endpoints in %s s%s" $corner [dict size $worst] [seconds $search_started] \
              [expr {$skipped eq "" ? "" : ", left out $skipped"}]]
}

# ---------------------------------------------------------------------------
# Figures by group
# ---------------------------------------------------------------------------
set empty {}
set rows {}
foreach group $groups {
    set worst_by_corner {}
    foreach corner $corners {
        set entries [lsort -real -index 0 $found($corner,$group)]
        set count [llength $entries]
        if {$count == 0} {
            lappend empty "$group ($corner)"
            continue
        }
        set slacks [lmap entry $entries {lindex $entry 0}]
        set middle [expr {$count / 2}]
        set median [expr {$count % 2 ? [lindex $slacks $middle] \
                              : ([lindex $slacks $middle-1] + [lindex $slacks $middle]) / 2.0}]
        set under  0
        set needed 0.0
        set cells  0
        foreach entry $entries {
            lassign $entry slack hold_count
            if {$slack < $margin} {
                incr under
                set needed [expr {$needed + $margin - $slack}]
            }
            incr cells $hold_count
        }
        dict set worst_by_corner $corner [format %.1f [lindex $slacks 0]]
        lappend rows [list $group $corner $count [lindex $slacks 0] $median $under $needed $cells]
        lassign [lindex $entries 0] slack hold_count start end
        puts [format "hold_groups: %-40s %s worst %7.1f ps  %s -> %s" $group $corner $slack $start $end]
    }
    if {[dict size $worst_by_corner] == [llength $corners]} {
        set lowest [tcl::mathfunc::min {*}[dict values $worst_by_corner]]
        dict set binding $group {}
        dict for {corner slack} $worst_by_corner {
            if {$slack == $lowest} {
                dict lappend binding $group $corner
            }
        }
    }
}
if {[llength $empty]} {
    stop "no endpoint in [join $empty {, }]"
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
set header [list Group Corner Endpoints "Worst ps" "Median ps" "Under margin" "Needed ps"]
if {!$strip} {
    lappend header "Hold cells"
}
lappend header Binds
set lines [list $header]
foreach row $rows {
    lassign $row group corner count worst_slack median under needed cells
    set line [list $group [string toupper $corner] $count [format %.1f $worst_slack] [format %.1f $median] \
                  $under [format %.1f $needed]]
    if {!$strip} {
        lappend line $cells
    }
    lappend line [expr {$corner in [dict get $binding $group] ? "yes" : "no"}]
    lappend lines $line
}

set widths [lmap cell $header {string length $cell}]
foreach line $lines {
    set index 0
    foreach cell $line {
        lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
        incr index
    }
}
proc table_line {widths cells} {
    set text {}
    foreach width $widths cell $cells {
        lappend text [format "%-*s" $width $cell]
    }
    return "   [string trimright [join $text { }]]"
}
set rule [table_line $widths [lmap width $widths {string repeat = $width}]]

set caption [format "Hold slack by path group, %s %s, %s, %s, margin %s ps" \
                 $level $mode $stage $parasitics $margin]
set table [list ".. table:: $caption" "" $rule [table_line $widths $header] $rule]
foreach line [lrange $lines 1 end] {
    lappend table [table_line $widths $line]
}
lappend table $rule

file mkdir [file dirname [file normalize $out_file]]
set output [open $out_file w]
puts $output [join $table \n]
close $output
puts [join $table \n]
puts "hold_groups: wrote $out_file in [seconds $started] s"
