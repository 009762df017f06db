source [file join [file dirname [info script]] common.tcl]

# Each corner's timing view is written in a session of its own, with only
# that corner loaded; with several, every view took the slow clock-to-output.
set corner [setting ABSTRACT_CORNER]
read_views [list $corner]
read_db [stage_file [setting ABSTRACT_SOURCE]]

# The constraints lack their set_driving_cell lines, which would count the
# clock port's driver into every arc of the view.
read_constraints [setting ABSTRACT_SDC]
estimate_parasitics -placement

set folder [file join [setting RESULTS_DIR] abstract]
file mkdir $folder
set design [setting DESIGN]
write_timing_model -corner $corner -library_name ${design}_$corner [file join $folder ${design}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]
}
