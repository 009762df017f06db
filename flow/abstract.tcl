source [file join [file dirname [info script]] common.tcl]

# Each corner's timing view is written in a session of its own, with only
# that corner loaded; with several, every view took the slow clock-to-output.
set corner [setting ABSTRACT_CORNER]
set source [setting ABSTRACT_SOURCE]
read_views [list $corner]
read_db [stage_file $source]

# From the clock tree stage on, the port budgets count from the mean clock
# arrival at the registers, and from routing on the wires are extracted.
set ::clock_tree_built [regexp {^[6-9]_} $source]

# The constraints lack their set_driving_cell lines, which would count the
# clock port's driver into every arc of the view.
read_constraints [setting ABSTRACT_SDC]
if {$::clock_tree_built} {
  set_wire_rc -clock -layer [setting CTS_WIRE_LAYER M5]
  set_propagated_clock [all_clocks]
}
if {[regexp {^[7-9]_} $source]} {
  set extract_name abstract_$corner
  set extract_corners [list $corner]
  source [file join [file dirname [info script]] extract.tcl]
} else {
  estimate_parasitics -placement
}

set folder [file join [setting RESULTS_DIR] abstract]
file mkdir $folder
set design [setting DESIGN]
write_timing_model -corner $corner -library_name ${design}_$corner [file join $folder ${design}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]
}
