# ============================================================================
# place.tcl    Timing-driven placement and repair at SS
# ============================================================================

set level $::env(LEVEL)
source [file join [file dirname [info script]] settings $level.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set results $build_root/$level
set reports $results/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_views 0
read_db $results/3_scan.odb
read_sdc $::env(SDC_FILE)
set_wire_models

# ---------------------------------------------------------------------------
# Layers and cells
# ---------------------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer

# Repair may not bring back plain flops, which have no place in a chain.
# SLVT stays out, well under its 32% cap, and the fractional drives are
# barred as in synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFH*_ASAP7* DFFL*_ASAP7* *_ASAP7_75t_SL}

# ---------------------------------------------------------------------------
# Clock muxes
# ---------------------------------------------------------------------------
# The clock switch's output gate and the scan muxes are the root of the core
# clock tree. Left to the placer they landed up to 40 um east of the PLL,
# which put the top's registers at 470 ps and the partition pins 40 ps over
# their trunk budget, so they are fixed in the first row above the PLL's
# halo, at its centre.
if {[info exists clock_mux_cells]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [[$block findInst $pll_instance] getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    set y     [expr {[$box yMax] + round(($pll_halo + 1.5) * $dbu)}]
    set row   ""
    foreach candidate [$block getRows] {
        lassign [$candidate getOrigin] row_x row_y
        if {$row_y >= $y && ($row eq "" || $row_y < [lindex [$row getOrigin] 1])} {
            set row $candidate
        }
    }
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set step 0
    foreach name $clock_mux_cells {
        set inst [$block findInst $name]
        if {[info exists clock_mux_master]} {
            $inst swapMaster [[ord::get_db] findMaster $clock_mux_master]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$row_x + (($x + $step - $row_x) / $site) * $site}] $row_y
        $inst setPlacementStatus FIRM
        incr step [expr {round(1.5 * $dbu)}]
    }
}

# ---------------------------------------------------------------------------
# Spare sites
# ---------------------------------------------------------------------------
# Sites are planned on the registers of a first global placement and
# reserved, and the placement is made again round them. The scan stage's
# placement, without timing, left registers up to 43 um from the sites that
# it gave.
source [file join [file dirname [info script]] spares.tcl]
global_placement -timing_driven -routability_driven -density $place_density -skip_io
set spare_sites     [spare_plan_sites [ord::get_db_block]]
set spare_blockages [spare_reserve [ord::get_db_block] $spare_sites]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density -skip_io

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
set spare_count [spare_insert [ord::get_db_block] $spare_sites $spare_blockages $results/spares.tsv]
spare_top_up [ord::get_db_block] $results/spares.tsv $spare_count
spare_report_cover [ord::get_db_block] $spare_cover_radius

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every port gets its own buffer, so a boundary register never drives or
# loads a port pin directly and the abstract's pin timing stays stable.
buffer_ports -inputs -outputs

# Port buffers named in the settings take a fixed cell and keep it. Repair
# had turned the outputs into HB1xp67 delay cells, whose slow edges then
# needed a second buffer on every wire across the channels.
set block [ord::get_db_block]
set fixed_buffers {}
foreach {direction pattern master_name} $port_buffers {
    set master [[ord::get_db] findMaster $master_name]
    foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] ne $direction} {
            continue
        }
        set bterm [$block findBTerm [get_full_name $port]]
        set buffer ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match {input[0-9]*} [[$iterm getInst] getName]] ||
                [string match {output[0-9]*} [[$iterm getInst] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "" || [lsearch -exact $fixed_buffers [$buffer getName]] >= 0} {
            continue
        }
        $buffer swapMaster $master
        lappend fixed_buffers [$buffer getName]
    }
}
if {[llength $fixed_buffers] > 0} {
    set_dont_touch [get_cells $fixed_buffers]
}
puts "place: [llength $fixed_buffers] port buffers fixed by the settings"

# ---------------------------------------------------------------------------
# Scan clock wire
# ---------------------------------------------------------------------------
# scan_clk is no clock in the functional constraints, so repair would buffer
# its wire as data (14 slew buffers ahead of the scan muxes, 0.3 ns at FF).
# The wire from the port buffer to the muxes beside the PLL gets a chain of
# clock buffers instead, and its nets and buffers stay out of every repair.
if {[llength [get_ports -quiet scan_clk]] > 0} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $clock_root_buffer]
    set port_buffer [[lindex [[$block findNet scan_clk] getITerms] 0] getInst]
    $port_buffer swapMaster $master
    set drive_net   [[$port_buffer findITerm Y] getNet]
    set loads       [$drive_net getITerms]
    set loads       [lsearch -all -inline -not -exact $loads [$port_buffer findITerm Y]]

    lassign [$port_buffer getLocation] from_x from_y
    set to_x 0
    set to_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr to_x $x
        incr to_y $y
    }
    set to_x [expr {$to_x / [llength $loads]}]
    set to_y [expr {$to_y / [llength $loads]}]
    # The wire runs down the west channel, east along the south channel and
    # up to the muxes, since the partitions fill the rows between
    set channel_y [[$block getDieArea] yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set channel_y [expr {min($channel_y, [[$inst getBBox] yMin])}]
        }
    }
    set channel_y [expr {$channel_y / 2}]
    set corners [list $from_x $from_y $from_x $channel_y $to_x $channel_y $to_x $to_y]
    set dbu    [$block getDbUnitsPerMicron]
    set length [expr {(abs($from_y - $channel_y) + abs($to_x - $from_x) + abs($to_y - $channel_y)) / double($dbu)}]
    set count  [expr {max(1, int(ceil($length / $scan_clock_spacing)))}]

    foreach iterm $loads {
        $iterm disconnect
    }
    set scan_clock_nets [list scan_clk [$drive_net getName]]
    set scan_clock_cells [list [$port_buffer getName]]
    set input_net $drive_net
    for {set index 1} {$index <= $count} {incr index} {
        set buffer [odb::dbInst_create $block $master scan_clock_buffer_$index]
        set net    [odb::dbNet_create $block scan_clock_net_$index]
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $net
        set distance [expr {$length * $dbu * $index / ($count + 0.5)}]
        lassign $corners x0 y0 x1 y1 x2 y2 x3 y3
        set legs [list [list $x0 $y0 $x1 $y1] [list $x1 $y1 $x2 $y2] [list $x2 $y2 $x3 $y3]]
        foreach leg $legs {
            lassign $leg ax ay bx by
            set span [expr {abs($bx - $ax) + abs($by - $ay)}]
            if {$distance <= $span || $leg eq [lindex $legs end]} {
                set fraction [expr {$span > 0 ? min(1.0, double($distance) / $span) : 0.0}]
                set x [expr {round($ax + ($bx - $ax) * $fraction)}]
                set y [expr {round($ay + ($by - $ay) * $fraction)}]
                break
            }
            set distance [expr {$distance - $span}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend scan_clock_nets [$net getName]
        lappend scan_clock_cells [$buffer getName]
        set input_net $net
    }
    foreach iterm $loads {
        $iterm connect $input_net
    }
    global_connect

    # Routed as clock nets, on the clock layers, rather than on M2 and M3
    foreach name $scan_clock_nets {
        [$block findNet $name] setSigType CLOCK
    }
    set_dont_touch [get_nets $scan_clock_nets]
    set_dont_touch [get_cells $scan_clock_cells]
    puts [format "place: scan_clk runs %.0f um through %d buffers to %d muxes" $length $count [llength $loads]]
}

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# ---------------------------------------------------------------------------
# Gate
# ---------------------------------------------------------------------------
# A placed database with a misplaced macro or an unconnected supply pin stops
# the flow here, so that CI fails on it.
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

set block [ord::get_db_block]
set die   [$block getDieArea]
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend problems "macro [$inst getName] is unplaced or outside the die"
        }
    }
}
if {[llength $problems] > 0} {
    puts [join [lrange $problems 0 9] \n]
    error "place: [llength $problems] supply or macro faults"
}

write_db      $results/4_place.odb
write_def     $results/4_place.def
write_verilog $results/4_place.v
