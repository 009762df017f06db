source [file join [file dirname [info script]] .. flow common.tcl]

# Each corner's timing view is written in a session of its own, with only
# that corner loaded, as the partition's abstract is; with several, every
# view took the slow clock-to-output.
set corner [setting VIEWS_CORNER]
set design [setting DESIGN]
set folder [setting VIEWS_WORK]
read_views [list $corner]
read_db [stage_file [setting VIEWS_SOURCE]]

# The constraints lack their set_driving_cell lines, which would count the
# clock port's driver into every arc of the view.
set ::clock_tree_built 1
read_constraints [setting VIEWS_SDC]
set_propagated_clock [all_clocks]

# PARASITICS
set extract_name views_$corner
set extract_corners [list $corner]
source [file join [file dirname [info script]] .. flow extract.tcl]
file rename -force [stage_file views_$corner.spef] [file join $folder ${design}_$corner.spef]

# TIMING VIEW AND ABSTRACT
write_timing_model -corner $corner -library_name ${design}_$corner [file join $folder ${design}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]
}
