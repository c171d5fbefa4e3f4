# ============================================================================
# top_macros.tcl    Partition row, PLL and its keep-out
# ============================================================================

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
set x [expr {$core_left + $channel}]
foreach entry $partition_row {
    lassign $entry name orientation
    set inst [$block findInst $name]
    lassign [macro_size $inst] width height
    put_macro $inst $x [expr {$core_top - $channel - $height}] $orientation
    set x [expr {$x + $width + $channel}]
}

# ---------------------------------------------------------------------------
# PLL
# ---------------------------------------------------------------------------
# Under the bank's centre, so that its clock spine and the switch beside the
# PLL are equally far from every partition. The top's M9 straps and the bump
# map follow the PLL, so it stands at a fixed place, within a micron of the
# bank's centre.
set pll [$block findInst $pll_instance]
lassign [macro_size $pll] pll_width pll_height
set bank_box [[$block findInst $pll_under] getBBox]
set bank_centre [expr {([$bank_box xMin] + [$bank_box xMax]) / 2.0 / $dbu}]
if {abs($pll_left + $pll_width / 2.0 - $bank_centre) > 1.0} {
    error "top_macros: the PLL's centre is [format %.3f [expr {$pll_left + $pll_width / 2.0 - $bank_centre}]] um off the bank's"
}
put_macro $pll $pll_left $pll_bottom R0

set pll_box [$pll getBBox]
set pll_llx [expr {[$pll_box xMin] / double($dbu)}]
set pll_lly [expr {[$pll_box yMin] / double($dbu)}]
set pll_urx [expr {[$pll_box xMax] / double($dbu)}]
set pll_ury [expr {[$pll_box yMax] / double($dbu)}]
set halo_llx [expr {$pll_llx - $pll_halo}]
# A keep-out that ends within a micron of the die edge is taken to the edge,
# so that no sliver of rows is left under it
set halo_lly [expr {$pll_lly - $pll_halo}]
if {$halo_lly < $core_bottom + 1.0} {
    set halo_lly $core_bottom
}
set halo_urx [expr {$pll_urx + $pll_halo}]
set halo_ury [expr {$pll_ury + $pll_halo}]

# ---------------------------------------------------------------------------
# PLL keep-out
# ---------------------------------------------------------------------------
# No cell in the halo, and no signal below M8 over the PLL or its halo. The
# strip north of the PLL stays open on M5 alone, for the wires to its pins.
create_blockage -region [list $halo_llx $halo_lly $halo_urx $halo_ury]

proc routing_blockage {layer llx lly urx ury} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbObstruction_create $::block $tech_layer \
        [expr {round($llx * $::dbu)}] [expr {round($lly * $::dbu)}] \
        [expr {round($urx * $::dbu)}] [expr {round($ury * $::dbu)}]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    routing_blockage $layer $halo_llx $halo_lly $halo_urx $pll_ury
    if {$layer ne "M5"} {
        routing_blockage $layer $halo_llx $pll_ury $halo_urx $halo_ury
    }
}

# ---------------------------------------------------------------------------
# Partition edges
# ---------------------------------------------------------------------------
# A partition's top and bottom rails lie on its edge, and their via stacks
# reach a few nanometres past it. The abstract leaves them out, so a top
# wire along the edge touched one (an LVS short to VSS). A thin band outside
# each edge is closed to the top's lower layers, leaving the pins' own layer
# (M5 north and south, M4 east and west) open.
set edge_band 0.100
foreach entry $partition_row {
    set box [[$block findInst [lindex $entry 0]] getBBox]
    set llx [expr {[$box xMin] / double($dbu)}]
    set lly [expr {[$box yMin] / double($dbu)}]
    set urx [expr {[$box xMax] / double($dbu)}]
    set ury [expr {[$box yMax] / double($dbu)}]
    foreach layer {M1 M2 M3 M4} {
        routing_blockage $layer $llx $ury $urx [expr {$ury + $edge_band}]
        routing_blockage $layer $llx [expr {$lly - $edge_band}] $urx $lly
    }
    foreach layer {M1 M2 M3} {
        routing_blockage $layer [expr {$llx - $edge_band}] $lly $llx $ury
        routing_blockage $layer $urx $lly [expr {$urx + $edge_band}] $ury
    }
}

# Rows stop at the keep-out, so no tap or endcap is left there without a
# supply strap above it
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_lly [expr {[$row_box yMin] / double($dbu)}]
    set row_ury [expr {[$row_box yMax] / double($dbu)}]
    if {$row_ury <= $halo_lly || $row_lly >= $halo_ury} {
        continue
    }
    set row_llx [expr {[$row_box xMin] / double($dbu)}]
    set row_urx [expr {[$row_box xMax] / double($dbu)}]
    set name    [$row getName]
    set row_site [$row getSite]
    set orient  [$row getOrient]
    set y       [$row_box yMin]
    odb::dbRow_destroy $row
    set left_sites  [expr {int(floor(($halo_llx - $row_llx) / $site_width))}]
    set right_start [expr {ceil($halo_urx / $site_width) * $site_width}]
    set right_sites [expr {int(floor(($row_urx - $right_start) / $site_width))}]
    set site_step   [$row_site getWidth]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site [expr {round($row_llx * $dbu)}] $y \
            $orient HORIZONTAL $left_sites $site_step
    }
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site [expr {round($right_start * $dbu)}] $y \
            $orient HORIZONTAL $right_sites $site_step
    }
}

