# ============================================================================
# picture.tcl    Layout picture of a placed level
# ============================================================================

set level $::env(LEVEL)
source [file join [file dirname [info script]] settings $level.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set results $build_root/$level
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs $partition_lefs] {
    read_lef $file
}
read_def $results/$stage.def

# ---------------------------------------------------------------------------
# Area and scale
# ---------------------------------------------------------------------------
# The whole die gets an equal margin on every side, from which
# scripts/mark_spares.py and eco/mark_picture.py find the scale. AREA
# (x0 y0 x1 y1 in um) draws a close view instead.
set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 1800}]
if {[info exists ::env(AREA)]} {
    set area $::env(AREA)
    if {[llength $area] != 4} {
        error "AREA must hold x0 y0 x1 y1 in um, not '$area'"
    }
} else {
    set die [[ord::get_db_block] getDieArea]
    set die_x0 [ord::dbu_to_microns [$die xMin]]
    set die_y0 [ord::dbu_to_microns [$die yMin]]
    set die_x1 [ord::dbu_to_microns [$die xMax]]
    set die_y1 [ord::dbu_to_microns [$die yMax]]
    set margin [expr {max($die_x1 - $die_x0, $die_y1 - $die_y0) / 50.0}]
    set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] \
                   [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]]
}
lassign $area x0 y0 x1 y1
if {$x1 <= $x0 || $y1 <= $y0} {
    error "the area $area is empty"
}
set resolution [expr {max($x1 - $x0, $y1 - $y0) / double($pixels)}]

# ---------------------------------------------------------------------------
# Image
# ---------------------------------------------------------------------------
# The close view draws the cells alone, without wires, fill and names, so
# that neighbouring cells can be told apart
set options {}
if {[info exists ::env(AREA)]} {
    foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Misc/Instances/Names
                     {Instances/Physical/Fill cell}} {
        lappend options -display_option [list $control false]
    }
}
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$results/${level}_${stage}.png"}]
save_image -area $area -resolution $resolution {*}$options $out
