# ============================================================================
# dump_db.tcl    Connectivity and places of a routed database
# ============================================================================
# One line per instance (I name master x y), per connected signal pin
# (P pin net) and per port (B name direction net). Physical cells without
# signal pins are left out.

set database $::env(ECO_START)
set output_file $::env(ECO_DUMP)

read_db $database
set block [ord::get_db_block]
set output [open $output_file w]
set instances 0
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins "P\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
    if {[llength $pins] == 0} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $output "I\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y"
    puts $output [join $pins \n]
    incr instances
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $output "B\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
close $output
puts "dump_db: $instances instances with signal pins written to $output_file"
if {$instances == 0} {
    error "dump_db: no instance in $database"
}
