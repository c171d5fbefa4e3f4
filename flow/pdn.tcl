# ============================================================================
# pdn.tcl    Power grid
# ============================================================================

set level $::env(LEVEL)
source [file join [file dirname [info script]] settings $level.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set results $build_root/$level
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_views 0
read_db $results/1_floorplan.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
if {$level eq "ifi_top"} {
    add_global_connection -net VDDA_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDDA$} -power
    set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA_PLL
} else {
    set_voltage_domain -name CORE -power VDD -ground VSS
}
global_connect

# ---------------------------------------------------------------------------
# Cell rails
# ---------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows at a pitch of two rows
set rail_pitch [expr {2 * 0.270}]
# The top's pins are its M9 straps, under the bumps
if {$level eq "ifi_top"} {
    define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
} else {
    define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins \
    -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins \
    -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}

set pdngen_options {}
if {$level ne "ifi_top"} {
    # -----------------------------------------------------------------------
    # Partition straps
    # -----------------------------------------------------------------------
    # M5 crosses the SRAMs' M4 pins. The M6 pins are centred between the
    # north and south edges, so that neither edge row hangs far off the last
    # pin, where the memory interface flops and their buffers crowd.
    set core_box    [[ord::get_db_block] getCoreArea]
    set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
    set core_height [expr {[$core_box dy] / double($dbu)}]
    set m5_pair     [expr {2 * $m5_strap_width + $m5_strap_spacing}]
    set m6_pair     [expr {2 * $m6_strap_width + $m6_strap_spacing}]
    set m6_count    [expr {int(floor(($core_height - $m6_pair) / $m6_strap_pitch))}]
    set m6_offset   [expr {($core_height - $m6_pair - $m6_count * $m6_strap_pitch + $m6_strap_width) / 2}]
    set m6_offset   [expr {round($m6_offset * 250) / 250.0}]
    add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
        -pitch $m5_strap_pitch -offset $m5_strap_offset
    add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
        -pitch $m6_strap_pitch -offset $m6_offset

    # -----------------------------------------------------------------------
    # Straps beside the memories
    # -----------------------------------------------------------------------
    # The rows that face a memory end at its halo, beside the flops and
    # clock buffers of its interface. One more M5 pair is drawn on the first
    # cells of those rows, unless a regular pair already lies wholly on them
    # within a micron of the row end. A regular pair that straddles the row
    # end feeds only one rail, so the new pair moves past it.
    set core_left   [expr {[$core_box xMin] / double($dbu)}]
    set core_centre [expr {([$core_box xMin] + [$core_box xMax]) / 2.0 / $dbu}]
    set site_width  [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth] / double($dbu)}]
    set first_pair  [expr {$core_left + $m5_strap_offset - $m5_strap_width / 2}]
    set clearance   0.2
    set edge_straps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set logic_east [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $core_centre}]
        if {$logic_east} {
            set row_end [expr {ceil(([$box xMax] / double($dbu) + $macro_halo) / $site_width) * $site_width}]
        } else {
            set row_end [expr {floor(([$box xMin] / double($dbu) - $macro_halo) / $site_width) * $site_width}]
        }
        set index [expr {int(floor(($row_end - $first_pair) / $m5_strap_pitch))}]
        set regular {}
        foreach k [list [expr {$index - 1}] $index [expr {$index + 1}] [expr {$index + 2}]] {
            lappend regular [expr {$first_pair + $k * $m5_strap_pitch}]
        }

        set served 0
        foreach start $regular {
            if {$logic_east && $start >= $row_end && $start - $row_end < 1.0} {
                set served 1
            }
            if {!$logic_east && $start + $m5_pair <= $row_end && $row_end - $start - $m5_pair < 1.0} {
                set served 1
            }
        }
        if {$served} {
            continue
        }

        if {$logic_east} {
            set from [expr {$row_end + $site_width}]
            foreach start $regular {
                if {$start < $from + $m5_pair + $clearance && $start + $m5_pair > $from - $clearance} {
                    set from [expr {$start + $m5_pair + $clearance}]
                }
            }
        } else {
            set from [expr {$row_end - $site_width - $m5_pair}]
            foreach start [lreverse $regular] {
                if {$start < $from + $m5_pair + $clearance && $start + $m5_pair > $from - $clearance} {
                    set from [expr {$start - $clearance - $m5_pair}]
                }
            }
        }
        set from [expr {round($from * 1000) / 1000.0}]
        if {[lsearch -exact $edge_straps $from] < 0} {
            lappend edge_straps $from
        }
    }
    foreach from $edge_straps {
        add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
            -pitch $m5_strap_pitch -offset [expr {$from - $core_left + $m5_strap_width / 2}] \
            -number_of_straps 1
    }

    # The kit's wide power via rules put one long cut where the arrays put
    # three or four, and a cut's resistance does not scale with its length
    add_pdn_connect -grid core -layers {M2 M5} -dont_use_vias {.*widePWR.*}
    add_pdn_connect -grid core -layers {M5 M6} -dont_use_vias {.*widePWR.*}

    define_pdn_grid -name memories -voltage_domains CORE -macro \
        -cells {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64} \
        -halo {2.0 2.0 2.0 2.0}
    add_pdn_connect -grid memories -layers {M4 M5} -dont_use_vias {.*widePWR.*}
} else {
    source [file join [file dirname [info script]] top_grid.tcl]
}

pdngen {*}$pdngen_options
if {$level eq "ifi_top"} {
    finish_pll_supply
}
check_power_grid -net VDD
check_power_grid -net VSS
if {$level eq "ifi_top"} {
    check_power_grid -net VDDA_PLL
}

source [file join [file dirname [info script]] pins.tcl]

write_db  $results/2_pdn.odb
write_def $results/2_pdn.def
