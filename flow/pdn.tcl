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
if {$level eq "ifi_top"} {
    define_pdn_grid -name core -voltage_domains CORE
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
    # M5 crosses the SRAMs' M4 pins every 5.4 um. Fewer, wider M6 straps
    # leave tracks to signals and give the top wide pins to land on.
    add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.192 -pitch 10.800 -offset 1.000
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    define_pdn_grid -name memories -voltage_domains CORE -macro \
        -cells {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64} \
        -halo {2.0 2.0 2.0 2.0}
    add_pdn_connect -grid memories -layers {M4 M5}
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

write_db  $results/2_pdn.odb
write_def $results/2_pdn.def
