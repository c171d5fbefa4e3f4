# ============================================================================
# top_outline.tcl    Top die from partition sizes and channels
# ============================================================================

# One channel west of, between and east of the partitions, and one north and
# south of the row
set row_width  $channel
set partition_height 0.0
foreach entry $partition_row {
    lassign $entry name orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no partition $name"
    }
    lassign [macro_size $inst] width height
    set row_width  [expr {$row_width + $width + $channel}]
    set partition_height [expr {max($partition_height, $height)}]
}

set core_width  [expr {ceil($row_width / $site_width) * $site_width}]
set core_height [expr {ceil(($partition_height + 2 * $channel) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
