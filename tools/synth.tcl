# ============================================================================
# synth.tcl    Synthesis of one level to ASAP7 cells
# ============================================================================

foreach word $argv {
    regexp {^([a-z]+)=(.*)$} $word -> key value
    set option($key) $value
}
foreach key {top files sdc out netlist} {
    if {![info exists option($key)]} {
        error "synth.tcl: $key= is missing"
    }
}
set top     $option(top)
set out     $option(out)
set threads [expr {[info exists option(threads)] ? $option(threads) : 4}]
file mkdir $out
set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# RVT and LVT by default. SLVT is offered only where a trial shows a path
# that these cannot meet, because it is capped at 32% of all cells.
set flavours [split [expr {[info exists option(vt)] ? $option(vt) : "RVT,LVT"}] ,]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour $flavours {
    lappend libraries \
        $kit/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
        $kit/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $kit/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}

# Macros come last, since the first file sets the units (ps, fF)
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64} {
    lappend libraries $kit/$macro.lib
}
if {[info exists option(lib)] && $option(lib) ne ""} {
    lappend libraries {*}[split $option(lib) ,]
}
foreach library $libraries {
    if {![file exists $library]} {
        error "synth.tcl: no library $library"
    }
}
read_liberty $libraries

# ---------------------------------------------------------------------------
# Barred cells
# ---------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops, clock gates and
# latches are placed later by the scan and clock steps. The fractional
# drive strengths are barred as the platform bars them. FAx1 is barred
# because wide XOR trees built from it (the slice's CRC) chained five or six
# weak full adders that repair could not size up, 233 ps short at global route.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* FAx1_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# Registers keep their source names and polarity, so the sign-off RTL check
# and the equivalence checker can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}
close $list
if {![llength $sources]} {
    error "synth.tcl: $option(files) names no source"
}

set read_options [list -top $top]
if {[info exists option(param)] && $option(param) ne ""} {
    foreach assignment [split $option(param) ,] {
        lappend read_options -parameter $assignment
    }
}
if {[info exists option(blackbox)] && $option(blackbox) ne ""} {
    foreach module [split $option(blackbox) ,] {
        lappend read_options -blackbox $module
    }
}
# Levels are flattened, since each meets its clock by the estimate without
# kept modules. keep= names modules to hold apart where a trial shows a gain.
if {[info exists option(keep)] && $option(keep) ne ""} {
    set_keep_hierarchy [split $option(keep) ,]
}

if {[info exists option(reset)] && $option(reset) ne ""} {
    set_reset_inputs [split $option(reset) ,]
}
read_rtl {*}$read_options $sources
link_design $top

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $option(sdc)

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------
synthesize -effort medium -stages $out/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_netlist $option(netlist)
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_delay max -path_count 20 -group_path_count 5 > $out/timing.rpt
report_wns -max > $out/wns.rpt
report_tns -max >> $out/wns.rpt
