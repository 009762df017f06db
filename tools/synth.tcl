proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  return $default
}

set top [setting DESIGN]
set results [setting RESULTS_DIR]
set reports [setting REPORTS_DIR]
file mkdir $results $reports
set_thread_count [setting THREADS 1]

# LIBRARIES
# The slow corner sets the time unit (ps); blocks and macros come last.
read_liberty -dont_use [setting DONT_USE] {*}[setting LIB_SLOW]
foreach lib [setting EXTRA_LIBS] { read_liberty $lib }

# REGISTERS
# Every register of the RTL stays, under its own name and polarity, so that
# the equivalence and scan steps find it and the RTL check can pair it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_tie_cells -per_port -high [list [setting TIE_HIGH_CELL] H] -low [list [setting TIE_LOW_CELL] L]

# KEPT UNITS
# At the top each channel's units are built apart and written flat with their
# path in every cell name, so that the floorplan can hold each unit in its
# channel's column. The partition is built flat as before.
set kept_units {}
if {$top eq "aisne_mc"} {
  set kept_units {mc_fabric_port mc_command_fifo mc_entry_tracker mc_gate_control}
  set_keep_hierarchy {*}$kept_units

  # Enabled words of eight bits or more take a clock gate in place of a hold
  # multiplexer on every bit; gatesyn gates the tag entries and leaves the
  # FIFO entries, whose paths carry exceptions. The test enables come out
  # tied low and are moved to the scan enable in the floorplan.
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
}

# SOURCES
if {[setting RESET_INPUTS] ne ""} { set_reset_inputs [setting RESET_INPUTS] }
set options [list -top $top -ignore_assertions]
foreach box [setting BLACKBOXES] { lappend options -blackbox $box }
read_rtl {*}$options {*}[setting RTL_FILES]

# CONSTRAINTS
read_sdc -read_dir [setting SDC_INCLUDE_DIR /opt/signoff] [setting SDC_FILE]

# The RTL's clock gates stay as instantiated, the always-open ones too.
set gates [get_cells -hierarchical -quiet *.u_icg]
if {[llength $gates]} { set_dont_touch $gates }
puts "clock gates kept: [llength $gates]"

# BUILD
synthesize -effort [setting SYNTH_EFFORT high]

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
if {[llength $kept_units]} {
  write_netlist -flat -paths $results/1_synth.v
} else {
  write_netlist $results/1_synth.v
}
