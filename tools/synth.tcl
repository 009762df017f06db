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
write_netlist $results/1_synth.v
