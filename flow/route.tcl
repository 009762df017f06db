source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 6_cts.odb
set_dont_use [setting DONT_USE]
set clock_layer [setting CTS_WIRE_LAYER]
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]

# LAYERS
# Signals use M2 to M6, and M1 only to reach pins. The clock keeps off M2
# and M3, where the cells' pin access crowds.
set lowest [setting MIN_ROUTING_LAYER]
set highest [setting MAX_ROUTING_LAYER]
set_routing_layers -signal $lowest-$highest -clock [setting CLOCK_ROUTING_LAYERS]
set_global_routing_layer_adjustment $lowest-$highest [setting ROUTE_LAYER_ADJUSTMENT]

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow that it can't
# remove, and so does this stage.
global_route -congestion_report_file [report_file route.congestion.rpt]
estimate_parasitics -global_routing
report_timing_summary global_route_first

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
set keep_buffers [expr {[setting REPAIR_KEEP_BUFFERS 0] ? "-skip_buffer_removal" : ""}]
repair_timing -setup_margin 0 -hold_margin [setting HOLD_MARGIN] {*}$keep_buffers
join_groups
report_group_fill
detailed_placement
global_route -end_incremental -congestion_report_file [report_file route.congestion_repair.rpt]
check_placement

# A second setup round on the repaired routes, where the first left misses.
# The first round's course depends on the placement, and in one top build it
# stopped at -55.7 ps on a few ring outputs.
estimate_parasitics -global_routing
if {[worst_slack -max -corner slow] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 {*}$keep_buffers
  join_groups
  detailed_placement
  global_route -end_incremental -congestion_report_file [report_file route.congestion_second.rpt]
  check_placement
  estimate_parasitics -global_routing
}
report_timing_summary global_route
write_db [stage_file 7_global_route.odb]

# GATE BEFORE DETAILED ROUTING
# The detailed route takes most of the flow's time, so it starts only with
# setup within a few picoseconds of met and hold met.
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
if {$setup < [setting ROUTE_SETUP_FLOOR] || $hold < [setting ROUTE_HOLD_FLOOR]} {
  error "global route leaves setup $setup ps and hold $hold ps: not routing in detail"
}

# ANTENNAS
# The kit's LEF has no antenna rules, so this is a check that must stay empty.
check_antennas -report_file [report_file route.antenna_global.txt]

# DETAILED ROUTE
# A time limit, where set, ends the route with what violations are left,
# for the pass over the last faults below.
set limit {}
if {[setting ROUTE_TIME_LIMIT] ne ""} { set limit [list -droute_time_limit [setting ROUTE_TIME_LIMIT]] }
detailed_route -bottom_routing_layer $lowest -top_routing_layer $highest \
  -output_drc [report_file route.drc.rpt] -verbose 1 {*}$limit
source [file join [file dirname [info script]] route_faults.tcl]
check_antennas -report_file [report_file route.antenna.txt]

# The checkpoint goes out before extraction, which drops the router's patches.
save_stage 7_route.odb

# REPORTS ON EXTRACTED WIRES
set extract_name 7_route
source [file join [file dirname [info script]] extract.tcl]
report_timing_summary route
report_clock_skew -setup -corner slow > [report_file route.clock.txt]
report_clock_skew -hold -corner fast >> [report_file route.clock.txt]
report_clock_latency -corner slow >> [report_file route.clock.txt]
report_clock_latency -corner fast >> [report_file route.clock.txt]
puts [exec cat [report_file route.clock.txt]]
