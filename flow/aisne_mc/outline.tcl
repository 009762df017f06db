# OUTLINE
# The die is drawn from its contents: the partitions in one row above the
# south strip, and each channel's macros in two abutting rows above its
# partition. Each column is one partition and one channel wide, with half a
# channel on either side, so the outer columns get as much room as the inner
# ones. The core's height then follows from the top's utilization.
set partition [$db findMaster mc_channel]
set macro [$db findMaster fakeregfile_64x64]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set macro_height [expr {double([$macro getHeight]) / $dbu}]
set channels 8
set gap [setting PARTITION_CHANNEL]
set margin [setting CORE_MARGIN]

# Blocks stand on a grid common to the sites and to the tracks of their pin
# layers, so that every pin of a partition and of a register file lies on a
# track; the router found no way into pins that did not. The channels and
# the strip under the macros grow to the next step of that grid.
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
set pitch [snap_up [expr {$partition_width + $gap}] [setting BLOCK_GRID]]
set edge [snap_up [expr {($pitch - $partition_width) / 2.0}] [setting BLOCK_GRID]]
set core_width [expr {($channels - 1) * $pitch + $partition_width + 2 * $edge}]

# The top's own utilization counts its cells and macros over the core less
# the partitions.
set needed [expr {$cell_area + $block_area - $partition_area}]
set core_height [expr {($needed / ([setting CORE_UTILIZATION] / 100.0) + $partition_area) / $core_width}]

# The stack must still hold the macro rows and a north strip of the least
# height that the fabric pins' buffers and the clk_fab tree need.
set rows_bottom [expr {[snap_up [expr {$margin + [setting SOUTH_STRIP] + $partition_height + [setting NORTH_GAP]}] \
  [setting MACRO_ROW_GRID]] - $margin}]
set least_height [expr {$rows_bottom + 2 * $macro_height + [setting MACRO_ROW_GAP] + [setting NORTH_STRIP_MIN]}]
if {$least_height > $core_height} {
  puts "outline: the stack needs [format %.2f $least_height] um against [format %.2f $core_height] um from utilization"
  set core_height $least_height
}

# Core edges are snapped to whole sites and rows.
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
initialize_floorplan -site [setting PLACE_SITE] -rows $rows -sites $sites -core_space $margin
