# OUTLINE
# The die is drawn from its contents: the partitions in one row above the
# south strip, and each channel's macros in two rows above its partition,
# with the corridor for the ring between the rows.
set partition [$db findMaster mc_channel]
set macro [$db findMaster fakeregfile_64x64]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set macro_width [expr {double([$macro getWidth]) / $dbu}]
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
set core_width [expr {($channels - 1) * $pitch + $partition_width}]
set strip_bottom [expr {[snap_up [expr {$margin + [setting SOUTH_STRIP] + $partition_height + [setting NORTH_GAP]}] \
  [setting MACRO_ROW_GRID]] - $margin}]
set core_height [expr {$strip_bottom + 2 * $macro_height + [setting MACRO_CORRIDOR] + [setting NORTH_EDGE_STRIP]}]

# The top's own utilization counts its cells and macros over the core less
# the partitions. Where that needs more room than the stack above, the north
# strip grows, under the fabric pins where the channel's fabric logic sits.
set needed [expr {$cell_area + $block_area - $partition_area}]
set least_height [expr {($needed / ([setting CORE_UTILIZATION] / 100.0) + $partition_area) / $core_width}]
if {$least_height > $core_height} { set core_height $least_height }

# Each channel's logic stays in its own column: in the band above its
# partition, between its two macro pairs, and in the north strip under the
# band of port buffers. The north strip grows until that room holds one
# channel's share of the cells, port buffers excepted, at the channel
# density, which leaves space for the buffers that placement adds.
set halo [setting MACRO_HALO]
set pair_width [expr {2 * $macro_width + [setting MACRO_PIN_CHANNEL]}]
set between_width [expr {$partition_width - 2 * ([setting MACRO_EDGE_GAP] + $pair_width + $halo)}]
set port_buffer_area [expr {$ports * double([$port_buffer getWidth]) * [$port_buffer getHeight] / $dbu / $dbu}]
set channel_cells [expr {($cell_area - $port_buffer_area) / $channels}]
set below_rows [expr {$partition_width * [setting NORTH_GAP] + 2 * $macro_height * $between_width}]
set north_strip [expr {($channel_cells / [setting CHANNEL_DENSITY] - $below_rows) / $partition_width + [setting PORT_BUFFER_BAND]}]
set least_height [expr {$strip_bottom + 2 * $macro_height + [setting MACRO_CORRIDOR] + $north_strip}]
if {$least_height > $core_height} { set core_height $least_height }

# Core edges are snapped to whole sites and rows.
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
initialize_floorplan -site [setting PLACE_SITE] -rows $rows -sites $sites -core_space $margin
