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
source $platform_dir/setRC.tcl

# ---------------------------------------------------------------------------
# Layers and cells
# ---------------------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer

# Repair may not bring back plain flops, which have no place in a chain.
# SLVT stays out, well under its 32% cap, and the fractional drives are
# barred as in synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFH*_ASAP7* DFFL*_ASAP7* *_ASAP7_75t_SL}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density -skip_io

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every port gets its own buffer, so a boundary register never drives or
# loads a port pin directly and the abstract's pin timing stays stable.
buffer_ports -inputs -outputs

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
