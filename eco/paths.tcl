# ============================================================================
# paths.tcl    Worst paths through the ECO's cells
# ============================================================================
# Times the ECO's final database on its extracted wires with the sign-off
# constraints of func mode, at SS and FF, and lists the five worst setup
# and hold paths that pass an output of a carried cell or a new register.

set level $::env(LEVEL)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/$level.tcl
source $flow_dir/libraries.tcl
read_corner_views {ss ff}
read_db $::env(DB)
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname $flow_dir] constraints ${level}_func.sdc]
set_propagated_clock [all_clocks]

# Carried cells by their prefix, new registers by name
if {$::env(ECO_PREFIX) eq ""} {
    error "paths: FAIL ECO_PREFIX is empty"
}
source $::env(ECO_CONES)
set patterns [concat [list $::env(ECO_PREFIX)*] [dict get $cones added_registers]]
set new_cells [get_cells -quiet $patterns]
if {[llength $new_cells] == 0} {
    error "paths: FAIL no cell of the ECO in $::env(DB)"
}
puts "paths: [llength $new_cells] cells of the ECO"
set pins [get_pins -of_objects $new_cells -filter "direction == output"]
foreach corner {ss ff} {
    foreach kind {max min} {
        set paths [find_timing_paths -through $pins -path_delay $kind -corner $corner \
                       -group_path_count 5 -sort_by_slack]
        foreach path $paths {
            puts [format "paths: %s %s %8.1f  %s -> %s" $corner $kind [get_property $path slack] \
                      [get_full_name [get_property $path startpoint]] \
                      [get_full_name [get_property $path endpoint]]]
        }
    }
}
