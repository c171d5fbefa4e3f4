# ============================================================================
# repair_nets.tcl    Repair buffer chains by interface, channel and stage
# ============================================================================

proc stop {text} {
    puts "repair_nets: FAIL $text"
    exit 1
}

foreach name {LEVEL BUILD_ROOT PLATFORM_DIR OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "final"}]
set output_file $::env(OUT)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/$level.tcl
source $flow_dir/libraries.tcl
set results $build_root/$level

set database $results/$stage.odb
set constraints $results/${level}_flow.sdc
foreach file [list $database $constraints] {
    if {![file exists $file]} {
        stop "no $file"
    }
}
file mkdir [file dirname $output_file]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_corner_views {ss}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_wire_models
set units [expr {double([$block getDefUnits])}]

set repair_pattern {^(load_slew|max_length|max_cap|fanout|rebuffer|split|wire|sizeup)[0-9]+$}
set chain_pattern  {^(load_slew|max_length|max_cap|fanout|rebuffer|split|wire|sizeup|hold)[0-9]+$}
set port_buffer_pattern {^(input|output)[0-9]+$}

proc is_chain_cell {inst} {
    return [regexp $::chain_pattern [$inst getName]]
}

proc is_port {term} {
    return [string match *dbBTerm* $term]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# The one signal input of a buffer or inverter, else nothing
proc single_input {inst} {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return ""
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Timer name of a pin or port, which has no escapes
proc term_name {term} {
    if {[is_port $term]} {
        return [string map {\\ ""} [$term getName]]
    }
    return [string map {\\ ""} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc term_location {term} {
    if {[is_port $term]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$term getAvgXY] found x y
    if {!$found} {
        lassign [[$term getInst] getLocation] x y
    }
    return [list $x $y]
}

proc timer_object {term} {
    if {[is_port $term]} {
        return [get_ports [$term getName]]
    }
    return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
set repair_cells {}
foreach inst [$block getInsts] {
    if {[regexp $repair_pattern [$inst getName]]} {
        lappend repair_cells $inst
    }
}
if {[llength $repair_cells] == 0} {
    stop "no repair buffer in $database"
}

# Each chain starts on the net of the first driver that is no chain cell
set roots {}
foreach inst $repair_cells {
    set net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
        }
    }
    while {$net ne "" && $net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || [is_port $driver] || ![is_chain_cell [$driver getInst]]} {
            break
        }
        set net ""
        set single [single_input [$driver getInst]]
        if {$single ne ""} {
            set net [$single getNet]
        }
    }
    if {$net eq "" || $net eq "NULL" || [net_driver $net] eq ""} {
        stop "repair buffer [$inst getName] has no driver behind its chain"
    }
    dict set roots [$net getName] $net
}

# Walk forward through chain cells to the loads
set chains {}
dict for {name root} $roots {
    set nets {}
    set cells {}
    set loads {}
    set stack [list $root]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_chain_cell $inst]} {
                lappend cells $inst
                set next [output_net $inst]
                if {$next ne ""} {
                    lappend stack $next
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads $bterm
            }
        }
    }
    set repairs [llength [lsearch -all -regexp [lmap cell $cells {$cell getName}] $repair_pattern]]
    dict set chains $name [dict create root $root driver [net_driver $root] nets $nets cells $cells \
        cell_names [lmap cell $cells {$cell getName}] loads $loads repairs $repairs \
        holds [expr {[llength $cells] - $repairs}]]
}

set counted 0
dict for {name chain} $chains {
    incr counted [dict get $chain repairs]
}
if {$counted != [llength $repair_cells]} {
    stop "chains hold $counted repair buffers of [llength $repair_cells]"
}
puts "repair_nets: [llength $repair_cells] repair buffers in [dict size $chains] chains"

# ---------------------------------------------------------------------------
# Interface
# ---------------------------------------------------------------------------
# A term is named by the module of its cell: the partition or PLL instance
# with its pin, the hierarchy prefix of a top cell, or "logic" for cells
# that synthesis named _N_.
set block_instances {u_slice0 u_slice1 u_slice2 u_slice3 u_bank u_pll}

proc term_owner {term} {
    if {[is_port $term]} {
        return [list port [regsub {\[[0-9]+\]$} [$term getName] ""]]
    }
    set name [string map {\\ ""} [[$term getInst] getName]]
    set pin [[$term getMTerm] getName]
    if {$name in $::block_instances} {
        return [list $name [regsub {\[[0-9]+\]$} $pin ""]]
    }
    if {[regexp {^(u_[a-z_]+[0-9]*)\.} $name -> module]} {
        return [list $module $pin]
    }
    if {[regexp {^[a-z_]+_q\$} $name]} {
        return [list top $pin]
    }
    return [list logic $pin]
}

# Original driver: back through chain cells, port buffers and single
# buffers or inverters, so that a station's inverter counts as the station
proc source_owner {term} {
    for {set step 0} {$step < 8} {incr step} {
        if {[is_port $term]} {
            break
        }
        set single [single_input [$term getInst]]
        if {$single eq ""} {
            break
        }
        set driver [net_driver [$single getNet]]
        if {$driver eq ""} {
            break
        }
        set term $driver
    }
    set owner [term_owner $term]
    if {[lindex $owner 0] eq "logic"} {
        set owner [list [logic_module [$term getInst]] [lindex $owner 1]]
    }
    return $owner
}

# Module of a synthesized gate: the most common module among the named
# cells within three steps back through its inputs, or else forward
# through its loads
proc logic_module {inst} {
    foreach direction {back forward} {
        set counts {}
        set front [list $inst]
        set seen [dict create [$inst getName] 1]
        for {set depth 0} {$depth < 3 && [dict size $counts] == 0} {incr depth} {
            set next {}
            foreach cell $front {
                foreach neighbour [neighbour_terms $cell $direction] {
                    if {[is_port $neighbour]} {
                        continue
                    }
                    set neighbour_inst [$neighbour getInst]
                    set owner [lindex [term_owner $neighbour] 0]
                    if {$owner eq "logic" || [is_chain_cell $neighbour_inst]
                            || [regexp $::port_buffer_pattern [$neighbour_inst getName]]} {
                        if {![dict exists $seen [$neighbour_inst getName]]} {
                            dict set seen [$neighbour_inst getName] 1
                            lappend next $neighbour_inst
                        }
                    } else {
                        dict incr counts $owner
                    }
                }
            }
            set front $next
        }
        if {[dict size $counts]} {
            return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        }
    }
    return logic
}

# Drivers of a cell's inputs, or loads of its outputs
proc neighbour_terms {inst direction} {
    set terms {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {$direction eq "back" && [$iterm isInputSignal]} {
            set driver [net_driver $net]
            if {$driver ne ""} {
                lappend terms $driver
            }
        } elseif {$direction eq "forward" && [$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend terms $load
                }
            }
        }
    }
    return $terms
}

# Original loads: an output port buffer counts as its port
proc load_owners {loads} {
    set owners {}
    foreach term $loads {
        if {![is_port $term] && [regexp $::port_buffer_pattern [[$term getInst] getName]]} {
            set net [output_net [$term getInst]]
            set ports {}
            while {$net ne ""} {
                foreach bterm [$net getBTerms] {
                    lappend ports $bterm
                }
                set next ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [is_chain_cell [$iterm getInst]]} {
                        set next [output_net [$iterm getInst]]
                    }
                }
                set net $next
            }
            if {[llength $ports]} {
                foreach bterm $ports {
                    lappend owners [term_owner $bterm]
                }
                continue
            }
        }
        set owner [term_owner $term]
        if {[lindex $owner 0] eq "logic"} {
            set owner [list [logic_module [$term getInst]] [lindex $owner 1]]
        }
        lappend owners $owner
    }
    return [lsort -unique $owners]
}

proc interface_of {source loads} {
    lassign $source source_module source_pin
    if {$source_module eq "logic"} {
        set counts {}
        foreach owner $loads {
            if {[lindex $owner 0] ni {logic port}} {
                dict incr counts [lindex $owner 0]
            }
        }
        if {[dict size $counts]} {
            set source_module [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        }
    }
    set pins [lsort -unique [lmap owner $loads {lindex $owner 1}]]
    set scan_loads [expr {[llength [lsearch -all -inline -not -regexp $pins {^(SI|scan_in|scan_out)$}]] == 0}]

    if {$source_module eq "port" && $source_pin in {scan_enable scan_mode}} {
        return "scan_enable/scan_mode fan-out"
    }
    if {[lsearch -regexp $loads {^port pcs[0-9]_tx_}] >= 0} {
        return "slice output to PCS TX port"
    }
    if {[string match u_station* $source_module] && [lsearch -regexp $loads {^u_slice[0-9] cell_}] >= 0} {
        return "TM station to slice cell data"
    }
    if {($source_module eq "port" && $source_pin eq "scan_in") || $source_pin eq "scan_out" || $scan_loads} {
        return "scan chain"
    }
    if {[string match u_slice* $source_module] && [lsearch -regexp $loads {^u_bank }] >= 0} {
        return "slice to bank"
    }
    if {[lsearch -regexp $loads {^u_bank }] >= 0} {
        return "top to bank"
    }
    if {$source_module eq "u_bank"} {
        return "bank to top"
    }
    if {[string match u_slice* $source_module]} {
        return "slice to router"
    }
    if {[lsearch -regexp $loads {^u_slice[0-9] }] >= 0} {
        return "router to slice"
    }
    if {($source_module eq "port" && [string match ahb_* $source_pin]) || [lsearch -regexp $loads {^port ahb_}] >= 0} {
        return "AHB ports"
    }
    if {($source_module eq "port" && [string match tm* $source_pin]) || [lsearch -regexp $loads {^port tm}] >= 0} {
        return "TM queue ports"
    }
    if {($source_module eq "port" && [string match *rst_n $source_pin]) || $source_module eq "u_reset_control"} {
        return "reset fan-out"
    }
    if {$source_module in {u_pll u_pll_controller u_pll_interface u_clock_switch}
            || [lsearch -regexp $loads {^(u_pll|u_pll_controller|u_pll_interface|u_clock_switch) }] >= 0} {
        return "PLL control"
    }
    if {$source_module eq "u_registers"} {
        return "AHB registers"
    }
    if {[string match u_station* $source_module]} {
        return "TM stations"
    }
    if {$source_module in {u_request_router u_grant_router}} {
        return "request and grant routers"
    }
    if {$source_module eq "u_dequeue_queue"} {
        return "dequeue queue"
    }
    return "other"
}

# ---------------------------------------------------------------------------
# Channel
# ---------------------------------------------------------------------------
# Partitions stand in one row, west to east, with the PLL under the bank.
# Pins on a partition's edge count as the channel beyond that edge.
set edge_margin [expr {round(1.0 * $units)}]
set row {}
foreach name {u_slice0 u_slice1 u_bank u_slice2 u_slice3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        stop "no partition instance $name"
    }
    set box [$inst getBBox]
    lappend row [list [string map {u_ ""} $name] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set obstacles $row
set pll [$block findInst $pll_instance]
if {$pll ne "NULL"} {
    set box [$pll getBBox]
    lappend obstacles [list pll [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_west  [lindex $row 0 1]
set row_east  [lindex $row end 3]
set row_north [tcl::mathfunc::max {*}[lmap box $row {lindex $box 4}]]

proc point_region {x y} {
    set margin $::edge_margin
    if {$y >= $::row_north - $margin} {
        return north
    }
    if {$x <= $::row_west + $margin} {
        return west
    }
    if {$x >= $::row_east - $margin} {
        return east
    }
    for {set index 0} {$index < [llength $::row] - 1} {incr index} {
        lassign [lindex $::row $index] left_name - left_south left_east -
        lassign [lindex $::row $index+1] right_name right_west right_south - -
        if {$x > $left_east - $margin && $x < $right_west + $margin} {
            if {$y <= [expr {min($left_south, $right_south)}] + $margin} {
                return south
            }
            return "between $left_name and $right_name"
        }
    }
    foreach box $::row {
        lassign $box name west south east north
        if {$x >= $west && $x <= $east} {
            if {$y <= $south + $margin} {
                return south
            }
            return "inside $name"
        }
    }
    return unplaced
}

# Obstacle that a wire from one point to the other must cross on both of
# its L-shaped routes, else nothing
proc segment_crosses {x1 y1 x2 y2} {
    set margin $::edge_margin
    foreach box $::obstacles {
        lassign $box name west south east north
        set west  [expr {$west + $margin}]
        set east  [expr {$east - $margin}]
        set south [expr {$south + $margin}]
        set north [expr {$north - $margin}]
        if {max($x1, $x2) > $west && min($x1, $x2) < $east && max($y1, $y2) > $south && min($y1, $y2) < $north} {
            return $name
        }
    }
    return ""
}

proc crossing {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    set horizontal_first [concat [segment_crosses $x1 $y1 $x2 $y1] [segment_crosses $x2 $y1 $x2 $y2]]
    set vertical_first   [concat [segment_crosses $x1 $y1 $x1 $y2] [segment_crosses $x1 $y2 $x2 $y2]]
    if {[llength $horizontal_first] && [llength $vertical_first]} {
        return [lindex $horizontal_first 0]
    }
    return ""
}

proc channel_of {driver loads} {
    set start [term_location $driver]
    set regions [list [point_region {*}$start]]
    set over ""
    foreach term $loads {
        set point [term_location $term]
        lappend regions [point_region {*}$point]
        if {$over eq ""} {
            set over [crossing $start $point]
        }
    }
    set regions [lsort -unique $regions]
    if {$over ne ""} {
        return "over $over"
    }
    if {[llength $regions] == 1} {
        return [lindex $regions 0]
    }
    set names {}
    foreach region {north south west east between inside unplaced} {
        if {[lsearch -glob $regions "$region*"] >= 0} {
            lappend names $region
        }
    }
    return [join $names +]
}

# ---------------------------------------------------------------------------
# Driver and wire length
# ---------------------------------------------------------------------------
proc half_perimeter {terms} {
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [term_location $term] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::units}]
}

# Routed length where the net has wires, else its half-perimeter
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [expr {[$wire getLength] / $::units}]
    }
    set terms [concat [$net getITerms] [$net getBTerms]]
    if {[llength $terms] < 2} {
        return 0.0
    }
    return [half_perimeter $terms]
}

set routed 0
dict for {name chain} $chains {
    set driver [dict get $chain driver]
    set loads [dict get $chain loads]
    set length 0.0
    foreach net [dict get $chain nets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
        }
        set length [expr {$length + [net_length $net]}]
    }
    if {[is_port $driver]} {
        set master port
        set drive ""
    } else {
        set master [[[$driver getInst] getMaster] getName]
        set drive [sta::liberty_port_property [sta::Pin_liberty_port [timer_object $driver]] drive_resistance]
    }
    set source [source_owner $driver]
    set owners [load_owners $loads]
    dict set chains $name interface [interface_of $source $owners]
    dict set chains $name channel [channel_of $driver $loads]
    dict set chains $name source [join $source /]
    dict set chains $name master $master
    dict set chains $name drive $drive
    dict set chains $name length $length
    dict set chains $name joined_length [half_perimeter [concat [list $driver] $loads]]
}

# ---------------------------------------------------------------------------
# Stage of insertion
# ---------------------------------------------------------------------------
# A buffer dates from the first stage database whose components name it
set stage_order {3_scan 4_place 5_cts 5_shift 6_groute 7_droute 7_eco 7_eco_shift 7_eco_bypass
                 8_antenna 9_fill final}
set stages {}
foreach name [lrange $stage_order 0 [lsearch $stage_order $stage]] {
    if {[file exists $results/$name.def]} {
        lappend stages $name
    }
}
if {[lsearch $stage_order $stage] < 0 || [lindex $stages end] ne $stage || [llength $stages] < 2} {
    stop "stage databases in DEF missing for $stage (found: $stages)"
}

set stage_cells {}
foreach name $stages {
    set cells {}
    set def [open $results/$name.def]
    set inside 0
    while {[gets $def line] >= 0} {
        if {!$inside} {
            set inside [string match "COMPONENTS *" $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)} $line -> cell] && [regexp $repair_pattern $cell]} {
            dict set cells $cell 1
        }
    }
    close $def
    if {!$inside} {
        stop "no COMPONENTS section in $name.def"
    }
    dict set stage_cells $name $cells
}

dict for {name chain} $chains {
    set dates {}
    set cell_dates {}
    foreach cell_name [dict get $chain cell_names] {
        set date ""
        if {[regexp $repair_pattern $cell_name]} {
            foreach stage_name $stages {
                if {[dict exists $stage_cells $stage_name $cell_name]} {
                    set date $stage_name
                    lappend dates $date
                    break
                }
            }
        }
        lappend cell_dates $date
    }
    dict set chains $name dates $dates
    dict set chains $name cell_dates $cell_dates
    if {[llength $dates] != [dict get $chains $name repairs]} {
        stop "repair buffers of $name in no stage database"
    }
}

# ---------------------------------------------------------------------------
# Slew limits
# ---------------------------------------------------------------------------
# The timer lists every pin that has a limit, from Liberty or constraints
set limit_report [file rootname $output_file]_limits.rpt
report_check_types -max_slew -verbose -max_count 10000000 > $limit_report
set limits {}
set report [open $limit_report]
set pin ""
while {[gets $report line] >= 0} {
    if {[regexp {^Pin (\S+) } $line -> pin]} {
        continue
    }
    if {$pin ne "" && [regexp {^max slew\s+([0-9.]+)} $line -> limit]} {
        dict set limits $pin $limit
        set pin ""
    }
}
close $report
file delete $limit_report
if {[dict size $limits] == 0} {
    stop "no slew limit in $limit_report"
}

# Worst slew at a chain's loads, and its worst margin to their limits
proc load_slews {chain} {
    set worst 0.0
    set margin ""
    foreach term [dict get $chain loads] {
        set slew [get_property [timer_object $term] slew_max]
        if {$slew eq ""} {
            continue
        }
        set worst [expr {max($worst, $slew)}]
        set name [term_name $term]
        if {[dict exists $::limits $name]} {
            set left [expr {[dict get $::limits $name] - $slew}]
            if {$margin eq "" || $left < $margin} {
                set margin $left
            }
        }
    }
    return [list $worst $margin]
}

dict for {name chain} $chains {
    set limit ""
    foreach term [dict get $chain loads] {
        set pin [term_name $term]
        if {[dict exists $limits $pin]} {
            set value [dict get $limits $pin]
            if {$limit eq "" || $value < $limit} {
                set limit $value
            }
        }
    }
    dict set chains $name limit $limit
}

# ---------------------------------------------------------------------------
# Slews with the buffers
# ---------------------------------------------------------------------------
set spef $results/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
    set now_source "extracted ($stage.spef)"
} elseif {$routed} {
    stop "routed database without $spef"
} else {
    estimate_parasitics -placement
    set now_source "placement estimate"
}
dict for {name chain} $chains {
    lassign [load_slews $chain] slew margin
    dict set chains $name slew_now $slew
}

estimate_parasitics -placement
dict for {name chain} $chains {
    lassign [load_slews $chain] slew margin
    dict set chains $name slew_estimate $slew
}

# ---------------------------------------------------------------------------
# Slews without the buffers
# ---------------------------------------------------------------------------
# A buffer is taken out by joining its output net to its input net, or
# the other way where the output net holds a port. Drivers keep the sizes
# that repair gave them.
proc remove_buffers {names} {
    set kept 0
    foreach name $names {
        set cell [$::block findInst $name]
        if {$cell eq "NULL"} {
            continue
        }
        set input ""
        set output ""
        foreach iterm [$cell getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$input eq "" || $output eq ""} {
            odb::dbInst_destroy $cell
            continue
        }
        if {[llength [$input getBTerms]] && [llength [$output getBTerms]]} {
            incr kept
            continue
        }
        set keep $input
        set drop $output
        if {[llength [$output getBTerms]]} {
            set keep $output
            set drop $input
        }
        odb::dbInst_destroy $cell
        # Port buffers that the settings fix are marked untouchable
        foreach iterm [$drop getITerms] {
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
            $iterm connect $keep
        }
        odb::dbNet_destroy $drop
    }
    return $kept
}

# First the repair buffers that came after the clock tree database, the
# input of global route, then every other cell of the chains
set late_stages [lrange $stages [expr {[lsearch $stages $clock_tree_result] + 1}] end]
if {[lsearch $stages $clock_tree_result] < 0} {
    stop "no $clock_tree_result.def to date the repair buffers of global route"
}
set late_cells {}
dict for {name chain} $chains {
    foreach cell_name [dict get $chain cell_names] date [dict get $chain cell_dates] {
        if {$date in $late_stages} {
            lappend late_cells $cell_name
        }
    }
}
set kept [remove_buffers $late_cells]
estimate_parasitics -placement
dict for {name chain} $chains {
    lassign [load_slews $chain] slew margin
    dict set chains $name slew_late_out $slew
    dict set chains $name margin_late_out $margin
}

incr kept [remove_buffers [concat {*}[dict values [dict map {name chain} $chains {dict get $chain cell_names}]]]]
estimate_parasitics -placement
dict for {name chain} $chains {
    lassign [load_slews $chain] slew margin
    dict set chains $name slew_all_out $slew
    dict set chains $name margin_all_out $margin
}
puts "repair_nets: [llength $late_cells] cells of [join $late_stages {, }] taken out first,\
$kept left between two ports"

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} {
        return ""
    }
    if {$count % 2} {
        return [lindex $values [expr {$count / 2}]]
    }
    return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc number {value {digits 1}} {
    if {$value eq ""} {
        return "--"
    }
    return [format "%.${digits}f" $value]
}

proc short_cell {master} {
    return [regsub {_ASAP7_75t_} $master _]
}

# Ranked counts as "name count, name count"
proc ranked {counts limit} {
    set text {}
    set rest 0
    set index 0
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        if {$index < $limit} {
            lappend text "$name $count"
        } else {
            incr rest $count
        }
        incr index
    }
    if {$rest} {
        lappend text "others $rest"
    }
    return [join $text ", "]
}

# Columns of text are set left, columns of figures right
proc rst_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    set text_columns {0}
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            if {$cell ne "" && ![regexp {^-?[0-9.]+$} $cell] && $cell ne "--"} {
                lappend text_columns $index
            }
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {$row eq {}} {
            lappend lines $rule
            continue
        }
        set cells {}
        set index 0
        foreach cell $row {
            set width [lindex $widths $index]
            if {$index in $text_columns} {
                lappend cells [format "%-${width}s" $cell]
            } else {
                lappend cells [format "%${width}s" $cell]
            }
            incr index
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

# By interface
set groups {}
dict for {name chain} $chains {
    dict lappend groups [dict get $chain interface] $name
}
proc worst {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
}
set interface_rows {}
set totals [dict create repairs 0 late 0 nets 0 over_late 0 over_all 0]
foreach group [dict keys $groups] {
    set figures [dict create repairs 0 late 0 over_late 0 over_all 0]
    foreach column {masters channels lengths slew_now slew_estimate slew_late_out slew_all_out limits} {
        dict set figures $column {}
    }
    foreach name [dict get $groups $group] {
        set chain [dict get $chains $name]
        dict incr figures repairs [dict get $chain repairs]
        foreach date [dict get $chain dates] {
            if {$date in $late_stages} {
                dict incr figures late
            }
        }
        set masters [dict get $figures masters]
        dict incr masters [short_cell [dict get $chain master]]
        dict set figures masters $masters
        set channels [dict get $figures channels]
        dict incr channels [regsub {^between .*} [dict get $chain channel] between]
        dict set figures channels $channels
        dict lappend figures lengths [dict get $chain length]
        foreach column {slew_now slew_estimate slew_late_out slew_all_out} {
            dict lappend figures $column [dict get $chain $column]
        }
        dict lappend figures limits [dict get $chain limit]
        foreach column {late all} {
            set margin [dict get $chain margin_${column}_out]
            if {$margin ne "" && $margin < 0} {
                dict incr figures over_$column
            }
        }
    }
    set nets [llength [dict get $groups $group]]
    foreach column {repairs late over_late over_all} {
        dict incr totals $column [dict get $figures $column]
    }
    dict incr totals nets $nets
    set limits_seen [lsearch -all -inline -not -exact [dict get $figures limits] ""]
    set limit_text [expr {[llength $limits_seen] ? [number [tcl::mathfunc::min {*}$limits_seen] 0] : "none"}]
    if {[llength $limits_seen] && [llength $limits_seen] < $nets} {
        append limit_text " ([llength $limits_seen] nets)"
    }
    lappend interface_rows [list $group [dict get $figures repairs] [dict get $figures late] $nets \
        [ranked [dict get $figures channels] 2] [ranked [dict get $figures masters] 1] \
        [number [median [dict get $figures lengths]]] [number [worst [dict get $figures lengths]]] \
        [number [worst [dict get $figures slew_now]]] [number [worst [dict get $figures slew_estimate]]] \
        [number [worst [dict get $figures slew_late_out]]] [dict get $figures over_late] \
        [number [worst [dict get $figures slew_all_out]]] [dict get $figures over_all] $limit_text]
}
set interface_rows [lsort -integer -decreasing -index 1 $interface_rows]
lappend interface_rows [list total [dict get $totals repairs] [dict get $totals late] [dict get $totals nets] \
    "" "" "" "" "" "" "" [dict get $totals over_late] "" [dict get $totals over_all] ""]

# By stage of insertion
set stage_rows {}
set previous ""
foreach stage_name $stages {
    set first 0
    set interfaces {}
    set nets 0
    dict for {name chain} $chains {
        set here [llength [lsearch -all -exact [dict get $chain dates] $stage_name]]
        if {$here == 0} {
            continue
        }
        incr first $here
        incr nets
        dict incr interfaces [dict get $chain interface] $here
    }
    set present [dict size [dict get $stage_cells $stage_name]]
    set removed ""
    if {$previous ne ""} {
        set removed 0
        foreach cell [dict keys [dict get $stage_cells $previous]] {
            if {![dict exists $stage_cells $stage_name $cell]} {
                incr removed
            }
        }
    }
    lappend stage_rows [list $stage_name $present $removed $first $nets [ranked $interfaces 3]]
    set previous $stage_name
}

set late_name [lindex $late_stages 0]
set text {}
lappend text "Repair buffers of $level, database $stage.odb"
lappend text [string repeat = [string length [lindex $text 0]]]
lappend text ""
lappend text "[llength $repair_cells] repair buffers stand in [dict size $chains] chains. A chain runs\
through repair and hold buffers from its driver to its loads, and the interface and channel\
follow from the driver and loads. Slews are the worst at a chain's loads, in ps at SS. The\
column \"now\" is $now_source. The columns \"estimate\", \"$late_name out\" and \"all out\" are\
placement estimates: as built, without the repair buffers that came in at $late_name or\
later, and without every cell of the chains. Every driver keeps its present size. Each\
\"over\" counts the nets in which a load's slew passes its own limit in the column before.\
\"late\" counts the buffers of $late_name or later. Lengths are in um, routed where the\
database has wires."
lappend text ""
lappend text "Table 1. Repair buffers by interface"
lappend text ""
lappend text [rst_table [list interface buffers late nets channel driver "median um" "max um" now estimate \
    "$late_name out" over "all out" over limit] $interface_rows]
lappend text ""
lappend text "Table 2. Repair buffers by the first stage database that holds them"
lappend text ""
lappend text [rst_table {stage "in database" removed "first here" nets interfaces} $stage_rows]
lappend text ""
set output [open $output_file w]
puts $output [join $text \n]
close $output
puts [join $text \n]

# One line per chain
set detail_file [file rootname $output_file]_chains.csv
set detail [open $detail_file w]
puts $detail [join {net interface channel source driver_cell drive_kohm repair_buffers hold_buffers loads
    length_um joined_hpwl_um slew_now_ps slew_estimate_ps slew_late_out_ps slew_all_out_ps limit_ps
    margin_late_out_ps margin_all_out_ps stages} ,]
dict for {name chain} $chains {
    puts $detail [join [list [string map {\\ ""} $name] [dict get $chain interface] [dict get $chain channel] \
        [dict get $chain source] [dict get $chain master] [number [dict get $chain drive] 2] \
        [dict get $chain repairs] [dict get $chain holds] [llength [dict get $chain loads]] \
        [number [dict get $chain length] 2] [number [dict get $chain joined_length] 2] \
        [number [dict get $chain slew_now]] [number [dict get $chain slew_estimate]] \
        [number [dict get $chain slew_late_out]] [number [dict get $chain slew_all_out]] \
        [number [dict get $chain limit]] [number [dict get $chain margin_late_out]] \
        [number [dict get $chain margin_all_out]] [join [lsort -unique [dict get $chain dates]] " "]] ,]
}
close $detail
puts "repair_nets: wrote $output_file and $detail_file"
