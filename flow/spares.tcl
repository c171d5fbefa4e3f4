# ============================================================================
# spares.tcl    Spare cell groups: sites, reserved rows, insertion
# ============================================================================
# The plan is the specification's, section 9. Sites are chosen from the
# registers' places of the scan stage's first placement, reserved by
# placement blockages through global placement, and filled with one group
# each once the blockages are gone.

# One group, in the order of its two rows
set spare_group {
    0 flop  SDFHx1_ASAP7_75t_R
    0 xor2  XOR2x1_ASAP7_75t_R
    0 aoi22 AOI22x1_ASAP7_75t_R
    0 oai22 OAI22x1_ASAP7_75t_R
    0 tiehi TIEHIx1_ASAP7_75t_R
    1 nand0 NAND2x1_ASAP7_75t_R
    1 nand1 NAND2x1_ASAP7_75t_R
    1 nor0  NOR2x1_ASAP7_75t_R
    1 nor1  NOR2x1_ASAP7_75t_R
    1 inv0  INVx1_ASAP7_75t_R
    1 inv1  INVx1_ASAP7_75t_R
    1 buf   BUFx2_ASAP7_75t_R
    1 delay HB1xp67_ASAP7_75t_R
    1 tielo TIELOx1_ASAP7_75t_R
}
set spare_inputs {A B A1 A2 B1 B2 D SE SI}

# Reserved box: two rows of 70 sites, 10 more than the longer row takes
set spare_box_sites 70
set spare_box_rows  2
set spare_site_pitch 5.4
set spare_candidate_pitch 1.08

proc spare_is_register {master} {
    foreach prefix {SDF DFF ASYNC_DFF DHL DLL} {
        if {[string match $prefix* $master]} {
            return 1
        }
    }
    return 0
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Rows and obstacles
# ---------------------------------------------------------------------------
proc spare_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set width [[$row getSite] getWidth]
        dict lappend rows $y [list $x [expr {$x + $width * [$row getSiteCount]}] [$row getOrient] $width]
    }
    return $rows
}

proc spare_obstacles {block halo} {
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# A box at a candidate centre: its rows must exist and span it, and it may
# touch no macro, partition, fixed cell, tap or blockage
proc spare_box {rows obstacles cx cy dbu} {
    global spare_box_sites spare_box_rows
    set ys [lsort -integer [dict keys $rows]]
    set height [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set first ""
    foreach y $ys {
        if {$y + $height * $spare_box_rows / 2 >= $cy} {
            set first $y
            break
        }
    }
    if {$first eq ""} {
        return ""
    }
    set first [expr {max([lindex $ys 0], $first - $height * ($spare_box_rows / 2))}]
    set x1 ""
    for {set index 0} {$index < $spare_box_rows} {incr index} {
        set y [expr {$first + $index * $height}]
        if {![dict exists $rows $y]} {
            return ""
        }
        set found 0
        foreach span [dict get $rows $y] {
            lassign $span row_x0 row_x1 orient site
            set width [expr {$spare_box_sites * $site}]
            set x [expr {$row_x0 + (($cx - $width / 2 - $row_x0) / $site) * $site}]
            if {$x >= $row_x0 && $x + $width <= $row_x1} {
                set found 1
                if {$x1 eq ""} {
                    set x1 $x
                }
                break
            }
        }
        if {!$found || $x != $x1} {
            return ""
        }
    }
    set box [list $x1 $first [expr {$x1 + $width}] [expr {$first + $height * $spare_box_rows}]]
    lassign $box bx0 by0 bx1 by1
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$bx0 < $ox1 && $ox0 < $bx1 && $by0 < $oy1 && $oy0 < $by1} {
            return ""
        }
    }
    return $box
}

# ---------------------------------------------------------------------------
# Sites
# ---------------------------------------------------------------------------
# Greedy cover of the registers, binned at half a site pitch: each step
# takes the candidate that brings the most uncovered registers within the
# radius
proc spare_cover {candidates bins radius sites limit} {
    set uncovered {}
    dict for {key bin} $bins {
        lassign $bin x y count
        set near 0
        foreach site $sites {
            lassign $site sx sy
            if {abs($sx - $x) + abs($sy - $y) <= $radius} {
                set near 1
                break
            }
        }
        if {!$near} {
            dict set uncovered $key $bin
        }
    }
    set added {}
    while {[dict size $uncovered] > 0 && ($limit < 0 || [llength $added] < $limit)} {
        set best ""
        set best_count 0
        foreach candidate $candidates {
            # Two groups in one box would not fit it
            if {[spare_overlaps [lindex $candidate 2] [concat $sites $added]]} {
                continue
            }
            lassign $candidate cx cy
            set count 0
            dict for {key bin} $uncovered {
                lassign $bin x y weight
                if {abs($cx - $x) + abs($cy - $y) <= $radius} {
                    incr count $weight
                }
            }
            if {$count > $best_count} {
                set best $candidate
                set best_count $count
            }
        }
        if {$best eq ""} {
            break
        }
        lappend added $best
        lassign $best cx cy
        foreach key [dict keys $uncovered] {
            lassign [dict get $uncovered $key] x y
            if {abs($cx - $x) + abs($cy - $y) <= $radius} {
                dict unset uncovered $key
            }
        }
    }
    list $added [dict size $uncovered]
}

proc spare_overlaps {box sites} {
    lassign $box x0 y0 x1 y1
    foreach site $sites {
        lassign [lindex $site 2] sx0 sy0 sx1 sy1
        if {$x0 < $sx1 && $sx0 < $x1 && $y0 < $sy1 && $sy0 < $y1} {
            return 1
        }
    }
    return 0
}

proc spare_bins {registers dbu} {
    global spare_site_pitch
    set size [expr {round($spare_site_pitch * $dbu / 2)}]
    set sums {}
    foreach register $registers {
        lassign $register name x y
        set key "[expr {$x / $size}],[expr {$y / $size}]"
        if {[dict exists $sums $key]} {
            lassign [dict get $sums $key] sx sy count
            dict set sums $key [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
        } else {
            dict set sums $key [list $x $y 1]
        }
    }
    set bins {}
    dict for {key sum} $sums {
        lassign $sum sx sy count
        dict set bins $key [list [expr {$sx / $count}] [expr {$sy / $count}] $count]
    }
    return $bins
}

proc spare_far_bins {bins sites radius dbu} {
    set far {}
    dict for {key bin} $bins {
        lassign $bin x y
        set near 0
        foreach site $sites {
            if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) <= $radius} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend far [format "(%.1f %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    return [join [lrange $far 0 9] ", "]
}

proc spare_plan_sites {block} {
    global spare_cover_radius spare_hot_radius spare_hot_cells spare_max_groups spare_min_groups
    global spare_site_pitch spare_candidate_pitch macro_halo
    set dbu [$block getDbUnitsPerMicron]
    set rows [spare_rows $block]
    set obstacles [spare_obstacles $block [expr {round($macro_halo * $dbu)}]]

    # A register that the first placement left over a macro or partition
    # is taken out: legalization moves it, and the final check measures it
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set registers {}
    set hot {}
    set covered 0
    foreach inst [$block getInsts] {
        if {![spare_is_register [[$inst getMaster] getName]]} {
            continue
        }
        lassign [spare_centre $inst] x y
        set inside 0
        foreach box $blocks {
            lassign $box bx0 by0 bx1 by1
            if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                set inside 1
                break
            }
        }
        if {$inside} {
            incr covered
            continue
        }
        set entry [list [$inst getName] $x $y]
        lappend registers $entry
        if {[spare_matches [$inst getName] $spare_hot_cells]} {
            lappend hot $entry
        }
    }
    if {[llength $registers] == 0} {
        error "spares: no register placed to plan the sites from"
    }

    # Candidate boxes over the core, on a pitch fine enough to find the
    # channels between partitions
    set die [$block getDieArea]
    set pitch [expr {round($spare_candidate_pitch * $dbu)}]
    set candidates {}
    for {set cx [expr {[$die xMin] + $pitch / 2}]} {$cx < [$die xMax]} {incr cx $pitch} {
        for {set cy [expr {[$die yMin] + $pitch / 2}]} {$cy < [$die yMax]} {incr cy $pitch} {
            set box [spare_box $rows $obstacles $cx $cy $dbu]
            if {$box ne ""} {
                lassign $box x0 y0 x1 y1
                lappend candidates [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $box]
            }
        }
    }
    puts "spares: [llength $candidates] candidate sites, [llength $registers] registers, [llength $hot] in the logic most likely to change, $covered over a macro or partition left out"

    set radius [expr {round($spare_cover_radius * $dbu)}]
    lassign [spare_cover $candidates [spare_bins $registers $dbu] $radius {} -1] sites left
    if {$left > 0} {
        error "spares: $left register bins lie beyond $spare_cover_radius um of every candidate site: [spare_far_bins [spare_bins $registers $dbu] $sites $radius $dbu]"
    }
    set cover [llength $sites]
    set limit [expr {max(0, $spare_max_groups - $cover)}]
    set extra {}
    if {[llength $hot] > 0} {
        lassign [spare_cover $candidates [spare_bins $hot $dbu] [expr {round($spare_hot_radius * $dbu)}] \
                     $sites $limit] extra left
        set sites [concat $sites $extra]
    }
    set fill {}
    if {[llength $sites] < $spare_min_groups} {
        lassign [spare_cover $candidates [spare_bins $registers $dbu] [expr {$radius / 2}] \
                     $sites [expr {$spare_min_groups - [llength $sites]}]] fill left
        set sites [concat $sites $fill]
    }
    puts [format "spares: %d groups, %d to cover every register within %.0f um, %d beside the logic most likely to change, %d to reach the plan's %d" \
              [llength $sites] $cover $spare_cover_radius [llength $extra] [llength $fill] $spare_min_groups]

    # Sites in order of place, south to north, then west to east
    return [lsort -command {apply {{a b} {
        lassign [lindex $a 2] ax0 ay0
        lassign [lindex $b 2] bx0 by0
        expr {$ay0 != $by0 ? $ay0 - $by0 : $ax0 - $bx0}
    }}} $sites]
}

# ---------------------------------------------------------------------------
# Reserve and insert
# ---------------------------------------------------------------------------
proc spare_reserve {block sites} {
    set blockages {}
    foreach site $sites {
        lassign [lindex $site 2] x0 y0 x1 y1
        lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    }
    return $blockages
}

# Registers that the root clocks directly, outside the clock switch, with
# their clock nets: a spare flop takes the net of the nearest one
proc spare_clocked_registers {block exclude {only {}}} {
    set registers {}
    foreach inst [$block getInsts] {
        if {![spare_is_register [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] ||
            [spare_matches [$inst getName] $exclude] ||
            ([llength $only] > 0 && ![spare_matches [$inst getName] $only])} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set gated 0
        foreach iterm [[$clock getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gated 1
            }
        }
        if {!$gated} {
            lappend registers [concat [spare_centre $inst] [list [$clock getNet]]]
        }
    }
    if {[llength $registers] == 0} {
        error "spares: no directly clocked register for the spare flops among [expr {[llength $only] ? $only : {all}}]"
    }
    return $registers
}

proc spare_clock_net {registers x y {within -1}} {
    set best ""
    set best_distance 0
    foreach register $registers {
        lassign $register rx ry net
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {($within < 0 || $distance <= $within) && ($best eq "" || $distance < $best_distance)} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc spare_insert {block sites blockages list_file {first 0}} {
    global spare_group spare_inputs spare_clock_exclude spare_reference_cells spare_hot_radius level
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    set db [ord::get_db]
    set rows [spare_rows $block]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set clocked [spare_clocked_registers $block $spare_clock_exclude]
    set dbu [$block getDbUnitsPerMicron]
    set reference {}
    if {[llength $spare_reference_cells] > 0} {
        set reference [spare_clocked_registers $block $spare_clock_exclude $spare_reference_cells]
    }
    if {$first == 0} {
        set stream [open $list_file w]
        puts $stream "# spares.tsv    Spare cells of $level as inserted by flow/spares.tcl"
        puts $stream "# Written at insertion; make spare-check-$level compares the final layout with it."
        puts $stream "group\tinstance\tmaster\tx\ty\torient\tpins"
    } else {
        set stream [open $list_file a]
    }
    set index $first
    set clocks {}
    set kept_cells {}
    set kept_nets {}
    foreach site $sites {
        set group [format g%02d $index]
        lassign [lindex $site 2] x0 y0 x1 y1
        lassign $site cx cy
        set low  [odb::dbNet_create $block spare_${group}_lo]
        set high [odb::dbNet_create $block spare_${group}_hi]
        lappend kept_nets [$low getName] [$high getName]
        # Groups beside the reference clock's logic take its net
        set clock ""
        if {[llength $reference] > 0} {
            set clock [spare_clock_net $reference $cx $cy [expr {round($spare_hot_radius * $dbu)}]]
        }
        if {$clock eq ""} {
            set clock [spare_clock_net $clocked $cx $cy]
        }
        dict incr clocks [$clock getName]
        set height [expr {($y1 - $y0) / 2}]
        set next [list $x0 $x0]
        foreach {row kind master_name} $spare_group {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name"
            }
            set y [expr {$y0 + $row * $height}]
            set span [lindex [dict get $rows $y] 0]
            set site_width [lindex $span 3]
            set orient [lindex $span 2]
            set x [lindex $next $row]
            set width [$master getWidth]
            # Step over taps and fixed cells in the row
            set moved 1
            while {$moved} {
                set moved 0
                foreach box $fixed {
                    lassign $box fx0 fy0 fx1 fy1
                    if {$fy0 < $y + $height && $y < $fy1 && $fx0 < $x + $width && $x < $fx1} {
                        set x [expr {$x0 + (($fx1 - $x0 + $site_width - 1) / $site_width) * $site_width}]
                        set moved 1
                    }
                }
            }
            if {$x + $width > $x1} {
                error "spares: group $group does not fit its box in row $row"
            }
            lset next $row [expr {$x + $width}]
            set inst [odb::dbInst_create $block $master spare_${group}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend fixed [list $x $y [expr {$x + $width}] [expr {$y + $height}]]

            set pins {}
            foreach mterm [$master getMTerms] {
                set name [$mterm getName]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set iterm [$inst findITerm $name]
                if {$name in $spare_inputs} {
                    $iterm connect $low
                    lappend pins $name=[$low getName]
                } elseif {$name eq "CLK"} {
                    $iterm connect $clock
                    lappend pins $name=@clock
                } elseif {$kind eq "tielo"} {
                    $iterm connect $low
                    lappend pins $name=[$low getName]
                } elseif {$kind eq "tiehi"} {
                    $iterm connect $high
                    lappend pins $name=[$high getName]
                } else {
                    lappend pins $name=-
                }
            }
            if {$kind ne "flop"} {
                lappend kept_cells [$inst getName]
            }
            lassign [$inst getLocation] lx ly
            puts $stream [join [list $group [$inst getName] $master_name $lx $ly \
                                    [dict get {R0 N MX FS R180 S MY FN} [$inst getOrient]] [join $pins " "]] \t]
        }
        incr index
    }
    close $stream
    global_connect

    # Repair may not resize, buffer or remove them. The flops stay free for
    # the tree builder, which stops on a fixed sink, until the tree is built.
    set_dont_touch [get_cells $kept_cells]
    set_dont_touch [get_nets $kept_nets]
    dict for {net count} $clocks {
        puts "spares: $count flops on clock net $net"
    }
    puts "spares: [expr {($index - $first) * [llength $spare_group] / 3}] cells in [expr {$index - $first}] groups written to $list_file"
    return $index
}

# The flops join the cells that no repair may change once the tree is built
proc spare_protect_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match spare_g*_flop [$inst getName]]} {
            lappend flops [$inst getName]
        }
    }
    if {[llength $flops] > 0} {
        set_dont_touch [get_cells $flops]
    }
    puts "spares: [llength $flops] spare flops protected after the tree"
}

# Largest distance from a register, as globally placed, to a group's centre
proc spare_report_cover {block radius} {
    set dbu [$block getDbUnitsPerMicron]
    set centres {}
    foreach inst [$block getInsts] {
        if {[string match spare_g*_flop [$inst getName]]} {
            lappend centres [spare_centre $inst]
        }
    }
    set worst 0
    set worst_name ""
    set beyond 0
    foreach inst [$block getInsts] {
        if {![spare_is_register [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [spare_centre $inst] x y
        set nearest ""
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name [$inst getName]
        }
        if {$nearest > $radius * $dbu} {
            incr beyond
        }
    }
    puts [format "spares: as globally placed, the farthest register %s lies %.1f um from a group's flop, %d beyond %.0f um" \
              $worst_name [expr {$worst / double($dbu)}] $beyond $radius]
}

# Registers that the second placement left beyond the cover radius of every
# group get groups of their own, placed among the placed logic, which
# legalization then moves aside. At the top one register moved 220 um from
# where the first placement had it.
proc spare_top_up {block list_file count} {
    global spare_cover_radius spare_top_up_radius macro_halo spare_candidate_pitch
    if {![info exists spare_top_up_radius]} {
        return $count
    }
    set dbu [$block getDbUnitsPerMicron]
    set radius [expr {round($spare_top_up_radius * $dbu)}]
    set centres {}
    foreach inst [$block getInsts] {
        if {[string match spare_g*_flop [$inst getName]]} {
            lappend centres [spare_centre $inst]
        }
    }
    set far {}
    foreach inst [$block getInsts] {
        if {![spare_is_register [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [spare_centre $inst] x y
        set near 0
        foreach centre $centres {
            if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $radius} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend far [list [$inst getName] $x $y]
        }
    }
    if {[llength $far] == 0} {
        puts "spares: every register lies within $spare_top_up_radius um of a group as placed"
        return $count
    }
    set rows [spare_rows $block]
    set obstacles [spare_obstacles $block [expr {round($macro_halo * $dbu)}]]
    set pitch [expr {round($spare_candidate_pitch * $dbu)}]
    set candidates {}
    foreach register $far {
        lassign $register name x y
        for {set dx -$radius} {$dx <= $radius} {incr dx $pitch} {
            for {set dy -$radius} {$dy <= $radius} {incr dy $pitch} {
                if {abs($dx) + abs($dy) > $radius} {
                    continue
                }
                set box [spare_box $rows $obstacles [expr {$x + $dx}] [expr {$y + $dy}] $dbu]
                if {$box ne ""} {
                    lassign $box x0 y0 x1 y1
                    lappend candidates [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $box]
                }
            }
        }
    }
    lassign [spare_cover [lsort -unique $candidates] [spare_bins $far $dbu] \
                 [expr {round($spare_cover_radius * $dbu)}] {} -1] sites left
    if {$left > 0} {
        error "spares: $left registers as placed lie beyond $spare_top_up_radius um of every free site"
    }
    puts "spares: [llength $far] registers as placed lie beyond $spare_top_up_radius um of a group, [llength $sites] groups added"
    spare_insert $block $sites {} $list_file $count
}
