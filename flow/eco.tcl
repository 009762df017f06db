source [file join [file dirname [info script]] common.tcl]

# Each round reads one checkpoint in one mode's constraints and writes the
# next. A round in shift repairs hold alone, since shift's setup has most of
# its 10 ns to spare.
set ::clock_tree_built 1
set input [setting ECO_INPUT 8_final.odb]
set output [setting ECO_OUTPUT 9_eco.odb]
set tag [file rootname $output]
read_views
read_db [stage_file $input]
read_constraints [setting ECO_SDC]
set_dont_use [setting DONT_USE]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# TIMING ON THE ROUTED WIRES
set extract_name ${tag}_before
source [file join [file dirname [info script]] extract.tcl]
report_timing_summary ${tag}_before

# PLACES BEFORE THE REPAIR
# Unchanged cells are locked through the legalization, so that only new and
# resized cells move and the rest of the routing stays.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# REPAIR
global_route -start_incremental
if {[setting ECO_HOLD_ONLY 0]} {
  repair_timing -hold -hold_margin [setting HOLD_MARGIN]
} else {
  repair_timing -setup_margin 0 -hold_margin [setting HOLD_MARGIN]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# WIRES TO REDO
# A net whose pins moved or changed master loses its wires, so that the
# router draws it again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER] \
  -output_drc [report_file $tag.drc.rpt] -verbose 1
set fault_report $tag.drc.rpt
source [file join [file dirname [info script]] route_faults.tcl]
filler_placement [setting FILL_CELLS]
global_connect
check_placement
check_antennas -report_file [report_file $tag.antenna.txt]

save_stage $output
write_verilog [stage_file $tag.v]

set extract_name $tag
source [file join [file dirname [info script]] extract.tcl]
report_timing_summary $tag
