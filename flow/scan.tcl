# ============================================================================
# scan.tcl    Scan flop swap and chain stitching by location
# ============================================================================

set level $::env(LEVEL)
source [file join [file dirname [info script]] settings $level.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set results $build_root/$level
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_views 0
read_db $results/2_pdn.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Flop swap
# ---------------------------------------------------------------------------
# ASAP7's scan flops keep the plain flop's QN polarity. Flops with an
# asynchronous set or reset have no scan twin and stay out of the chains.
# The scan twin has two more pins, so each flop is rebuilt under its own
# name rather than swapped in place.
proc replace_master {inst master} {
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename ${name}__plain
    set twin [odb::dbInst_create $::block $master $name]
    foreach {pin net} $links {
        [$twin findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
}

proc excluded {inst} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[excluded $inst]} {
        incr kept
        continue
    }
    if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
        if {[string match DFF* $name]} {
            incr kept
        }
        continue
    }
    set twin [$db findMaster SDF${edge}${drive}_${suffix}]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for [$inst getName] ($name)"
    }
    replace_master $inst $twin
    incr swapped
}
puts "scan: $swapped flops swapped, $kept flops kept out of the chains"

# ---------------------------------------------------------------------------
# First placement
# ---------------------------------------------------------------------------
global_placement -density $place_density -skip_io

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# A flop's clock domain is the net found by tracing its clock back through
# clock gates and buffers. Domains follow each other along the chains, so
# each chain crosses from one domain to the next at most once.
proc clock_root {net} {
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# One serpentine over bands of rows, cut into equal chains, keeps every
# chain in its own stretch of the die
set band_height 10.0
set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    dict incr domains $domain
    lassign [$inst getOrigin] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $domain $band $key $inst]
}
set domain_order [lsort -integer -decreasing -stride 2 -index 1 $domains]
dict for {domain count} $domain_order {
    puts "scan: clock domain $domain holds $count flops"
}
set rank {}
set index 0
dict for {domain count} $domain_order {
    dict set rank $domain [incr index]
}
set ranked {}
foreach flop $flops {
    lappend ranked [list [dict get $rank [lindex $flop 0]] {*}[lrange $flop 1 end]]
}
set flops [lsort -integer -index 2 $ranked]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "scan: $flop_count flops for $scan_chains chains"
}
set chain_length [expr {int(ceil($flop_count / double($scan_chains)))}]

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return [$bterm getNet]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# The scan output port keeps its port buffer, whose input moves from the tie
# cell to the last flop of the chain
proc drive_port {port net} {
    set port_net [port_net $port]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] == 1} {
            set old_net [[lindex $inputs 0] getNet]
            [lindex $inputs 0] connect $net
            remove_idle_tie $old_net
            return
        }
        $iterm disconnect
        remove_idle_tie $port_net
        [$::block findBTerm $port] connect $net
        return
    }
    [$::block findBTerm $port] connect $net
}

proc remove_idle_tie {net} {
    if {$net eq "NULL"} {
        return
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# ---------------------------------------------------------------------------
# Flops that the reset clears
# ---------------------------------------------------------------------------
# The four-state reset check reads scan_out after reset, so every chain must
# end on a flop whose D is constant while rst_n is asserted, and which takes
# no unknown value once the reset is released: a data flop cleared by the
# reset loads a memory's unread output at the next edge (counter_bank run
# R1, scan_out[1:0] unknown after reset on last_queued_q)
source [file join [file dirname [info script]] reset_analysis.tcl]
set reset_constant [reset_constants $scan_reset_values]
set reset_unknown  [unknown_after_reset]

proc chain_end_allowed {inst} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    if {$::scan_end_known_after_reset} {
        return [known_after_reset $inst]
    }
    cleared_by_reset $inst
}

set cleared 0
set known   0
foreach flop $flops {
    incr cleared [cleared_by_reset [lindex $flop 3]]
    incr known   [known_after_reset [lindex $flop 3]]
}
puts "scan: $cleared of $flop_count flops are cleared by the reset, $known of them stay known after it"

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# The nearest allowed flop to the end of each chain is moved there, so no
# chain ends on a synchronizer's first stage or on a flop that the reset
# leaves unknown
set enable_net [port_net scan_enable]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $chain_length}] \
                              [expr {($chain + 1) * $chain_length - 1}]]

    set end [llength $members]
    while {[incr end -1] >= 0 && ![chain_end_allowed [lindex $members $end 3]]} {}
    if {$end < 0} {
        error "scan: chain $chain has no flop that may end it"
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    set port [expr {$scan_first_port + $chain}]
    set net [port_net scan_in\[$port\]]
    foreach member $members {
        set inst [lindex $member 3]
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
    }
    drive_port scan_out\[$port\] $net
    puts "scan: chain $chain holds [llength $members] flops, ends at [[lindex $members end 3] getName]"
}

# ---------------------------------------------------------------------------
# Chain list
# ---------------------------------------------------------------------------
# Each chain is traced from its scan input through buffers and inverters
# to the next SI pin and on to its scan output. The list gives the flops
# and whether scan_out carries the complement of what scan_in shifted in.
proc next_stage {net} {
    set found {}
    set nets [list [list $net 0]]
    set seen {}
    while {[llength $nets] > 0} {
        lassign [lindex $nets 0] net inverters
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverters]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inverters]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] \
                            [expr {$inverters + [string match INV* $master]}]]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan: chain splits or stops after net [$net getName]"
    }
    return [lindex $found 0]
}

set chain_list [open $results/scan_chains.txt w]
puts $chain_list "# chain  flops  inverting"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_first_port + $chain}]
    set net [port_net scan_in\[$port\]]
    set flops_seen 0
    set inversions 0
    while 1 {
        lassign [next_stage $net] kind object inverters
        incr inversions $inverters
        if {$kind eq "port"} {
            break
        }
        incr flops_seen
        incr inversions
        set net [[$object findITerm QN] getNet]
    }
    if {$object ne "scan_out\[$port\]"} {
        error "scan: chain $chain from scan_in\[$port\] reaches $object"
    }
    puts $chain_list [format "%-8d %-6d %d" $port $flops_seen [expr {$inversions % 2}]]
}
close $chain_list

# Every scan flop must sit in a chain
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] eq "NULL"} {
        error "scan: [$inst getName] is in no chain"
    }
}

write_db  $results/3_scan.odb
write_def $results/3_scan.def
