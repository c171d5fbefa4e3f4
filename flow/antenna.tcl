# ============================================================================
# antenna.tcl    Antenna check and repair on the routed design
# ============================================================================

set level $::env(LEVEL)
source [file join [file dirname [info script]] settings $level.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set results $build_root/$level
set reports $results/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_views 0
# The top's last repair round is in bypass mode
set eco_result [expr {[info exists ::env(ECO_RESULT)] && $::env(ECO_RESULT) ne "" ? $::env(ECO_RESULT) : "7_eco"}]
read_db $results/$eco_result.odb

# ASAP7's technology LEF states no antenna rules, so the check is expected
# to find nothing. A violation stops the flow, since the kit has no diode.
check_antennas -report_file $reports/8_antenna.rpt
set violations 0
if {[file exists $reports/8_antenna.rpt]} {
    set report [open $reports/8_antenna.rpt]
    foreach line [split [read $report] \n] {
        if {[string match *VIOLATED* $line]} {
            incr violations
        }
    }
    close $report
}
puts "antenna: $violations violating pins"
if {$violations > 0} {
    error "antenna: $violations violations and no diode cell in the kit"
}

write_db  $results/8_antenna.odb
write_def $results/8_antenna.def
