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

# Drawn with the viewer's default layers, since display controls need a window
set width [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]}]
save_image -resolution [expr {$width / 600.0}] $results/${level}_${stage}.png
