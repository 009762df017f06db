source [file join [file dirname [info script]] common.tcl]

load_stage 5_place.odb
set_dont_use [setting DONT_USE]

# CLOCK WIRES
# The platform's estimate for clock wires (51 ohm/um) is far above what the
# tree gets on its own layers, and it would make the builder add levels. The
# tree is estimated on M5 (19 ohm/um) instead, here and in every later stage.
set clock_layer [setting CTS_WIRE_LAYER]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# TREE
# The skew bound keeps the builder from spending skew on timing. It leaves
# room for routing inside the partition's skew budget.
# A design with a planned trunk builds its clocks by its own script.
set clock_script [file join [setting DESIGN_DIR] clock.tcl]
if {[file exists $clock_script]} {
  source $clock_script
} else {
  clock_tree_synthesis -buf_list [setting CTS_BUFFERS] -root_buf [setting CTS_ROOT_BUFFER] \
    -max_skew [setting CTS_MAX_SKEW]
}

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_summary cts_tree

# TIMING REPAIR
# Setup at the slow corner and hold at the fast one, in the same call. The
# small hold margin covers the difference between this estimate and the
# extracted wires.
repair_design
set keep_buffers [expr {[setting REPAIR_KEEP_BUFFERS 0] ? "-skip_buffer_removal" : ""}]
repair_timing -setup_margin 0 -hold_margin [setting HOLD_MARGIN] {*}$keep_buffers

# DETAILED PLACEMENT
join_groups
report_group_fill
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_timing_summary cts
report_clock_skew -setup -corner slow > [report_file cts.clock.txt]
report_clock_skew -hold -corner fast >> [report_file cts.clock.txt]
report_clock_latency -corner slow >> [report_file cts.clock.txt]
report_clock_latency -corner fast >> [report_file cts.clock.txt]
puts [exec cat [report_file cts.clock.txt]]

save_stage 6_cts.odb
