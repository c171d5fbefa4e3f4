# ============================================================================
# top_grid.tcl    Top straps, partition and PLL supply
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pll   [$block findInst $pll_instance]
set pll_box [$pll getBBox]
set pll_llx [expr {[$pll_box xMin] / double($dbu)}]
set pll_lly [expr {[$pll_box yMin] / double($dbu)}]
set pll_centre [expr {([$pll_box xMin] + [$pll_box xMax]) / 2.0 / $dbu}]

# ---------------------------------------------------------------------------
# Straps
# ---------------------------------------------------------------------------
# M7 at 10.8 um leaves at least one strap pair in every 10 um channel. M9
# carries each rail every 50 um, under the bump columns, and M8 every 25 um,
# so that no cell lies more than 12.5 um of M7 from a strap of either rail.
# Each bump stands where its rail's M8 and M9 straps cross. One M8 VSS strap
# crosses the PLL along its upper VSS pin (17 um up), where the PLL's own
# VSS strap meets it, and the M9 straps are set so that VDD and VSS keep
# clear of the PLL and its halo.
set strap_width 1.600

# Centred on the PLL's upper M8 VSS pin (16 to 18 um up). At 19.2 um the
# strap left a 0.4 um notch to the pin, a spacing fault on M8.
set pll_vss_strap 17.000
set rail_gap    [expr {$bump_pitch / 2.0 - $strap_width}]
# Strap offsets count from the core's corner, not the die's
set core_box    [$block getCoreArea]
set core_llx    [expr {[$core_box xMin] / double($dbu)}]
set core_lly    [expr {[$core_box yMin] / double($dbu)}]
set m8_pitch    [expr {$bump_pitch / 2.0}]
set m8_gap      [expr {$m8_pitch / 2.0 - $strap_width}]
set m8_offset   [expr {fmod($pll_lly + $pll_vss_strap - $m8_pitch / 2.0 - $core_lly, $m8_pitch)}]
set m9_offset   [expr {fmod($pll_centre - $strap_width / 2.0 - $core_llx, $bump_pitch)}]

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.800 -pitch 10.800 -offset 2.000 \
    -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $m8_gap -pitch $m8_pitch \
    -offset $m8_offset -nets {VDD VSS}

# The periodic M8 ends with VDD 6 um from the north edge and starts with it
# 9 um from the south edge, so a VSS strap runs along each edge as well. The
# northern one stands 2.4 um clear of the last VDD strap, since pdngen left
# it out at 1.6 um.
set core_top [expr {[$core_box yMax] / double($dbu)}]
foreach edge_strap [list 3.000 [expr {$core_top - $core_lly - 2.200}]] {
    add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $m8_pitch \
        -offset $edge_strap -number_of_straps 1 -nets {VSS}
}
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $rail_gap -pitch $bump_pitch \
    -offset $m9_offset -nets {VSS VDD}

# Cut pitches keep the via arrays at the spacing that the V6 to V8 rules ask
# for. The default array under an M7 strap puts V6 cuts 34 nm apart, where
# 45 nm is the least.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------------------
# PLL
# ---------------------------------------------------------------------------
# Two VDDA_PLL straps on M9, with a VSS strap between them, cover the PLL.
# Trimming is skipped so that they run its full height rather than stop at
# its outer VDDA pins.
define_pdn_grid -name pll -voltage_domains CORE -macro -instances "^${pll_instance}\$" \
    -halo [list $pll_halo $pll_halo $pll_halo $pll_halo]
add_pdn_stripe -grid pll -layer M9 -width $strap_width -spacing 6.600 -pitch 16.400 \
    -offset 2.000 -nets {VDDA_PLL VSS}
add_pdn_stripe -grid pll -layer M8 -width $strap_width -pitch $bump_pitch -offset $pll_vss_strap \
    -nets {VSS}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch {0.114 0.114}
set pdngen_options -skip_trim

# The core grid stops at the PLL's keep-out, so after pdngen a strap piece on
# M8 joins the PLL's VSS strap to the core's M8 VSS strap on either side.
# Each VDDA_PLL strap is drawn on down through the keep-out to the die edge,
# where a block pin stands for the VDDA_PLL bump south of the PLL.
proc finish_pll_supply {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [[$block findInst $::pll_instance] getBBox]
    set reach [expr {round(($::pll_halo + 6.0) * $dbu)}]
    set y     [expr {[$box yMin] + round($::pll_vss_strap * $dbu)}]
    set half  [expr {round($::strap_width * $dbu / 2.0)}]
    set net   [$block findNet VSS]
    set wire  [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M8] \
        [expr {[$box xMin] - $reach}] [expr {$y - $half}] [expr {[$box xMax] + $reach}] \
        [expr {$y + $half}] STRIPE

    set analog [$block findNet VDDA_PLL]
    set bterm  [odb::dbBTerm_create $analog VDDA_PLL]
    $bterm setSigType POWER
    $bterm setIoType INOUT
    $bterm setSpecial
    set m9     [[ord::get_db_tech] findLayer M9]
    set bottom [[$block getDieArea] yMin]
    set straps {}
    foreach wire [$analog getSWires] {
        foreach strap [$wire getWires] {
            if {[$strap getTechLayer] eq $m9 && ![$strap isVia]} {
                lappend straps [list [$strap xMin] [$strap yMin] [$strap xMax]]
            }
        }
    }
    set feed [odb::dbSWire_create $analog ROUTED]
    foreach strap $straps {
        lassign $strap xmin ymin xmax
        odb::dbSBox_create $feed $m9 $xmin $bottom $xmax $ymin STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m9 $xmin $bottom $xmax [expr {$bottom + $xmax - $xmin}]
        $pin setPlacementStatus FIRM
    }

    clear_pll_pin_exits $box
}

# The PLL's M5 pins leave north through the halo on their own tracks. Where
# an M7 strap lies over a pin, the first rail via stacks above the halo
# closed that track (an M5 spacing marker at the pin exit), so those stacks
# and their metal patches are left out. The rails keep their stacks on the
# other straps.
proc clear_pll_pin_exits {pll_box} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set pll   [$block findInst $::pll_instance]
    set exit_low  [expr {[$pll_box yMax] + round($::pll_halo * $dbu)}]
    set exit_high [expr {$exit_low + round($::pll_exit_clearance * $dbu)}]
    set columns {}
    foreach iterm [$pll getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK ANALOG}} {
            continue
        }
        set pin [$iterm getBBox]
        lappend columns [list [$pin xMin] [$pin xMax]]
    }

    set removed 0
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach shape [$wire getWires] {
                # Stack parts only, not the rails' own M1 to M2 vias
                set stack_part [expr {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"}]
                set narrow [expr {[$shape xMax] - [$shape xMin] < $dbu}]
                if {!$stack_part || !$narrow || [$shape yMax] < $exit_low || [$shape yMin] > $exit_high} {
                    continue
                }
                foreach column $columns {
                    lassign $column left right
                    if {[$shape xMin] <= $right && [$shape xMax] >= $left} {
                        odb::dbSBox_destroy $shape
                        incr removed
                        break
                    }
                }
            }
        }
    }
    puts "pdn: $removed rail vias left out above the PLL's pins"
}
