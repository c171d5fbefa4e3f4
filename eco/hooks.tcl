# ============================================================================
# hooks.tcl    Repair limited to the ECO's own cells and nets
# ============================================================================
# Sourced by the flow's repair rounds in place of the router's own hooks,
# which it sources first. Every instance and net of the start database is
# set dont_touch, so that repair sizes and buffers only the carried cones,
# the new registers, the nets that they read and what earlier rounds of the
# ECO inserted.

source $::env(ECO_TOOL_HOOKS)

# The database's nets that the new cones read may be buffered, since the
# new loads are theirs
source $::env(ECO_CONES)
set cut_nets {}
foreach name [dict get $cones cut_nets] {
    dict set cut_nets $name 1
}

set start_names [open $::env(ECO_START_DUMP)]
set frozen_cells 0
set frozen_nets 0
set block [ord::get_db_block]
foreach line [split [read $start_names] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        I {
            set inst [$block findInst [lindex $fields 1]]
            if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                incr frozen_cells
            }
        }
        P {
            set name [lindex $fields 2]
            if {[dict exists $cut_nets $name]} {
                continue
            }
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                incr frozen_nets
            }
        }
    }
}
close $start_names
puts "hooks: $frozen_cells cells and $frozen_nets nets of the start database set dont_touch"
