source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog [stage_file 1_synth.v]
link_design [setting DESIGN]
read_constraints

# OUTLINE
# The core is sized from the netlist's own cell area, counting every flop at
# the size of its scan twin and a buffer at every port, so that the scan and
# placement stages leave the utilization at its target.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set scan_twin [dict create]
foreach pair [setting SCAN_MAP] {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain $scan
}
set cell_area 0.0
set block_area 0.0
set partition_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
    if {[$master getName] in [setting PARTITION_CELLS]} { set partition_area [expr {$partition_area + $area}] }
    continue
  }
  regexp {^([^_]+)_(.*)$} [$master getName] -> base suffix
  if {[dict exists $scan_twin $base]} {
    set twin [$db findMaster [dict get $scan_twin $base]_$suffix]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
set port_buffer [$db findMaster [setting PORT_BUFFER]]
set ports [expr {[llength [$block getBTerms]] - 1}]
set cell_area [expr {$cell_area + $ports * double([$port_buffer getWidth]) * [$port_buffer getHeight] / $dbu / $dbu}]

foreach lib [$db getLibs] {
  set found [$lib findSite [setting PLACE_SITE]]
  if {$found ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# A design with blocks and macros draws its outline from them instead.
set outline [file join [setting DESIGN_DIR] outline.tcl]
if {[file exists $outline]} {
  source $outline
} else {
  set core_area [expr {$cell_area / ([setting CORE_UTILIZATION] / 100.0)}]
  set rows [expr {int(ceil(sqrt($core_area * [setting CORE_ASPECT]) / $row_height))}]
  set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
  initialize_floorplan -site [setting PLACE_SITE] -rows $rows -sites $sites -core_space [setting CORE_MARGIN]
}

set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set channel [open [report_file floorplan.txt] w]
puts $channel [format "cells %d, flops %d counted as scan flops, %d port buffers" [llength [$block getInsts]] $flops $ports]
puts $channel [format "standard cell area %.1f um2, blocks and macros %.1f um2" $cell_area $block_area]
# Partitions count neither in the utilization nor in the area it is taken of.
puts $channel [format "core %.2f x %.2f um, utilization %.1f%% (target %s%%)" $core_width $core_height \
  [expr {100.0 * ($cell_area + $block_area - $partition_area) / ($core_width * $core_height - $partition_area)}] \
  [setting CORE_UTILIZATION]]
close $channel
puts [exec cat [report_file floorplan.txt]]

# TRACKS AND LAYERS
source [setting TRACKS_TCL]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# BLOCKS, MACROS AND PINS
source [file join [setting DESIGN_DIR] floorplan.tcl]

# WELL TAPS
# Rows are cut around the blocks and macros, so taps come after them.
tapcell -distance [setting TAP_DISTANCE] -tapcell_master [setting TAP_CELL] -endcap_master [setting TAP_CELL] \
  -halo_width_x [setting MACRO_HALO 0] -halo_width_y [setting MACRO_HALO 0]

# Taps and end caps that reach under a hard placement blockage go again,
# since no cell is placed beside them there.
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blocked [[$blockage getBBox] getBox] }
}
if {[llength $blocked]} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [setting TAP_CELL]} { continue }
    set box [$inst getBBox]
    foreach area $blocked {
      if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "taps and end caps under placement blockages removed: $removed"
}

save_stage 2_floorplan.odb
