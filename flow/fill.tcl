# ============================================================================
# fill.tcl    Filler cells in every row gap
# ============================================================================

set level $::env(LEVEL)
source [file join [file dirname [info script]] settings $level.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set results $build_root/$level
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_views 0
read_db $results/8_antenna.odb

# Plain fillers only, in each threshold flavour so that every gap matches
# its neighbours' implant. Decaps placed after routing can break spacing to
# wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db  $results/9_fill.odb
write_def $results/9_fill.def
