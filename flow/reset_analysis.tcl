# ============================================================================
# reset_analysis.tcl    Constants that the reset forces on the netlist
# ============================================================================

# Constants are carried forward from the reset and test ports through the
# cells' Liberty functions, through asynchronously cleared flops and through
# flops whose D is already constant
proc cell_function {master pin} {
    set key $master/$pin
    if {![info exists ::functions($key)]} {
        set ::functions($key) ""
        set cell [sta::find_liberty_cell $master]
        if {$cell ne "NULL" && $cell ne ""} {
            set port [$cell find_liberty_port $pin]
            if {$port ne "NULL" && $port ne "" && [$port function] ne ""} {
                set text [string map {* & + |} [$port function]]
                regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$inputs(&)} text
                set ::functions($key) $text
            }
        }
    }
    return $::functions($key)
}

proc evaluate {text known unknown} {
    array set inputs $known
    set results {}
    set combinations [expr {1 << [llength $unknown]}]
    for {set code 0} {$code < $combinations} {incr code} {
        set bit 0
        foreach pin $unknown {
            set inputs($pin) [expr {($code >> $bit) & 1}]
            incr bit
        }
        dict set results [expr {[expr $text] & 1}] 1
        if {[dict size $results] > 1} {
            return ""
        }
    }
    return [lindex [dict keys $results] 0]
}

proc reset_constants {port_values} {
    set constant {}
    set queue {}
    foreach {port value} $port_values {
        set bterm [[ord::get_db_block] findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "scan: no port $port for the reset analysis"
        }
        dict set constant [$bterm getNet] $value
        lappend queue [$bterm getNet]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^TIE(HI|LO)} $master -> kind]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    dict set constant [$iterm getNet] [expr {$kind eq "HI"}]
                    lappend queue [$iterm getNet]
                }
            }
        }
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set seen {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[dict exists $seen $inst]} {
                continue
            }
            dict set seen $inst 1
            set master [[$inst getMaster] getName]
            set known {}
            set unknown {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                set input_net [$iterm getNet]
                if {$input_net ne "NULL" && [dict exists $constant $input_net]} {
                    lappend known $pin [dict get $constant $input_net]
                } else {
                    lappend unknown $pin
                }
            }
            if {[string match DFFASR* $master]} {
                array unset levels
                array set levels $known
                set outputs {}
                if {[info exists levels(RESETN)] && $levels(RESETN) == 0} {
                    set outputs [list QN 1]
                } elseif {[info exists levels(SETN)] && $levels(SETN) == 0} {
                    set outputs [list QN 0]
                }
            } elseif {[regexp {^(DFF|SDF)} $master]} {
                # A flop whose D is constant takes that value at the next
                # edge, while the reset is held for several cycles
                array unset levels
                array set levels $known
                set outputs {}
                if {[info exists levels(D)] && ![info exists levels(SE)] || \
                    [info exists levels(D)] && $levels(SE) == 0} {
                    foreach iterm [$inst getITerms] {
                        set pin [[$iterm getMTerm] getName]
                        if {$pin eq "QN"} {
                            lappend outputs QN [expr {!$levels(D)}]
                        } elseif {$pin eq "Q"} {
                            lappend outputs Q $levels(D)
                        }
                    }
                }
            } elseif {[regexp {^(DHL|DLL|ICG)} $master] || [llength $unknown] > 8} {
                continue
            } else {
                set outputs {}
                foreach iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal]} {
                        continue
                    }
                    set pin [[$iterm getMTerm] getName]
                    set text [cell_function $master $pin]
                    if {$text ne ""} {
                        set level [evaluate $text $known $unknown]
                        if {$level ne ""} {
                            lappend outputs $pin $level
                        }
                    }
                }
            }
            foreach {pin level} $outputs {
                set output_net [[$inst findITerm $pin] getNet]
                if {$output_net ne "NULL" && ![dict exists $constant $output_net]} {
                    dict set constant $output_net $level
                    lappend queue $output_net
                }
            }
        }
    }
    return $constant
}

proc cleared_by_reset {inst} {
    set net [[$inst findITerm D] getNet]
    expr {$net ne "NULL" && [dict exists $::reset_constant $net]}
}

# Nets that may be unknown once the reset is released with the inputs idle.
# Unknown values start at the outputs of every macro (memories, and at the
# top the partitions and the PLL) and at flops whose D the reset leaves
# unknown. They are carried forward through every cell with an
# unknown input, whatever the other inputs, and through a flop's D to its
# outputs, so a flop outside this set keeps a known value after reset.
proc unknown_after_reset {} {
    set unknown {}
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set source 0
        if {[$master isBlock]} {
            set source 1
        } elseif {[regexp {^(DFF|SDF)} $name] && ![cleared_by_reset $inst]} {
            set source 1
        }
        if {!$source} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ![dict exists $unknown $net]} {
                dict set unknown $net 1
                lappend queue $net
            }
        }
    }
    while {[llength $queue] > 0} {
        set net   [lindex $queue end]
        set queue [lreplace $queue end end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst   [$load getInst]
            set master [$inst getMaster]
            set name   [$master getName]
            set pin    [[$load getMTerm] getName]
            # Clock pins and the scan path carry no data with scan_enable low
            if {[$master isBlock] || [regexp {^ICG} $name] || $pin in {CLK SE SI}} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set output [$iterm getNet]
                if {[$iterm isOutputSignal] && $output ne "NULL" && ![dict exists $unknown $output]} {
                    dict set unknown $output 1
                    lappend queue $output
                }
            }
        }
    }
    return $unknown
}

proc known_after_reset {inst} {
    if {![cleared_by_reset $inst]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [dict exists $::reset_unknown $net]} {
            return 0
        }
    }
    return 1
}
