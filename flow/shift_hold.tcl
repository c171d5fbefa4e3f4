# ============================================================================
# shift_hold.tcl    Refclk scan branch in scan shift mode
# ============================================================================

set level $::env(LEVEL)
source [file join [file dirname [info script]] settings $level.tcl]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] reports.tcl]
set results $build_root/$level
set reports $results/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# In shift mode the refclk domain runs on scan_clk through its own mux, so
# the chain's step from that domain into the core domain is a hold path
# that the functional mode, with the two clocks asynchronous, never times
read_corner_views {ss ff}
read_db $results/5_cts.odb
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(SDC_FILE)] ${level}_shift.sdc]
set_propagated_clock [all_clocks]
set_wire_models
bar_cells
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Refclk domain scan branch
# ---------------------------------------------------------------------------
# The refclk domain's mux lies beside the PLL, so in shift its flops take
# scan_clk well before the core's flops, which wait behind the trunk. A
# chain of buffers on the mux's scan input brings the domain's mean
# insertion to within scan_balance_margin of the core registers' mean.
if {[info exists scan_balance_mux]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    proc clock_tree_sinks {net} {
        set sinks {}
        set nets [list $net]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                } else {
                    lappend sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
        return $sinks
    }

    proc branch_deficit {mux} {
        set ref_sinks [clock_tree_sinks [[[[ord::get_db_block] findInst $mux] findITerm Y] getNet]]
        set ref_sum  0.0
        set ref_n    0
        set core_sum 0.0
        set core_n   0
        foreach pin [all_registers -clock_pins] {
            set cell [get_property [get_property $pin instance] ref_name]
            if {$cell in $::partitions} {
                continue
            }
            if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] scan_clk] < 0} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {[lsearch -exact $ref_sinks [string map {\\ {}} [get_full_name $pin]]] >= 0} {
                set ref_sum [expr {$ref_sum + $arrival}]
                incr ref_n
            } else {
                set core_sum [expr {$core_sum + $arrival}]
                incr core_n
            }
        }
        if {$ref_n == 0 || $core_n == 0} {
            error "shift_hold: $ref_n refclk domain and $core_n core clock pins on scan_clk"
        }
        return [list [expr {$core_sum / $core_n - $ref_sum / $ref_n}] $ref_n $core_n]
    }

    set mux_inst   [$block findInst $scan_balance_mux]
    set mux_input  [$mux_inst findITerm A1]
    set master     [[ord::get_db] findMaster $scan_balance_buffer]
    lassign [$mux_inst getLocation] mux_x mux_y
    set count      0
    lassign [branch_deficit $scan_balance_mux] deficit ref_n core_n
    puts [format "shift_hold: refclk domain %d pins, %.1f ps ahead of %d core register pins" $ref_n $deficit $core_n]
    set step 0.0
    while {$deficit > $scan_balance_margin && $count < $scan_balance_limit} {
        set add [expr {$step > 0.0 ? max(1, int(($deficit - $scan_balance_margin / 2.0) / $step)) : 1}]
        set before $deficit
        for {set index 0} {$index < $add && $count < $scan_balance_limit} {incr index} {
            incr count
            set input_net [$mux_input getNet]
            set buffer [odb::dbInst_create $block $master scan_balance_buffer_$count]
            set net    [odb::dbNet_create $block scan_balance_net_$count]
            $net setSigType CLOCK
            $input_net setDoNotTouch 0
            $mux_input disconnect
            [$buffer findITerm A] connect $input_net
            [$buffer findITerm Y] connect $net
            $mux_input connect $net
            $input_net setDoNotTouch 1
            $net setDoNotTouch 1
            $buffer setLocation $mux_x [expr {$mux_y + round(0.27 * $dbu)}]
            $buffer setPlacementStatus PLACED
            $buffer setDoNotTouch 1
        }
        global_connect
        detailed_placement
        estimate_parasitics -placement
        lassign [branch_deficit $scan_balance_mux] deficit ref_n core_n
        set step [expr {max(1.0, ($before - $deficit) / $add)}]
        puts [format "shift_hold: %d buffers on the refclk scan branch, %.1f ps left" $count $deficit]
    }
    if {$deficit > $scan_balance_margin} {
        puts "shift_hold: the refclk scan branch stays $deficit ps ahead after $count buffers"
    }
}

detailed_placement
check_placement -verbose
assign_clock_rule

estimate_parasitics -placement
report_corners
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    > $reports/5_shift_hold.rpt

write_db  $results/5_shift.odb
write_def $results/5_shift.def
