source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan.odb
set_dont_use [setting DONT_USE]

# GLOBAL PLACEMENT
global_placement -timing_driven -skip_initial_place -density [setting PLACE_DENSITY] {*}[setting PLACE_OPTIONS]

# REPEATERS
# Global placement slides the scan trees' repeaters along their chains, which
# left stretches of over 200 um on the routed top, so each goes back to the
# point that the scan stage gave it, and so does every buffer of a tree
# that the scan stage holds (the scan_mode tree).
foreach inst [[ord::get_db_block] getInsts] {
  set x [odb::dbIntProperty_find $inst repeat_x]
  if {$x eq "NULL" || $x eq ""} { continue }
  set y [odb::dbIntProperty_find $inst repeat_y]
  $inst setLocation [$x getValue] [$y getValue]
}

# PORT BUFFERS
# Every switching port gets its own buffer next to the pin, so the top sees
# one known load and one known driver at each pin. They go in after global
# placement, which would take them out again as inner buffers.
buffer_ports -inputs -outputs -buffer_cell [setting PORT_BUFFER]

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
join_groups
report_group_fill
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_timing_summary place
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place.limits.txt]
report_net [setting SCAN_ENABLE] > [report_file place.scan_enable.txt]

save_stage 5_place.odb

# CONGESTION
# A global route of the placement, kept out of the checkpoint, shows where
# the routing will overflow.
global_route -allow_congestion -congestion_report_file [report_file place.congestion.rpt]
estimate_parasitics -global_routing
report_timing_summary place_routed
