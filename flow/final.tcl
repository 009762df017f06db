source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_route.odb
set_propagated_clock [all_clocks]

# FILL
# Every gap in the rows gets a filler, so that the wells and rails run
# unbroken. Decap cells are left out because, placed after routing, they can
# break spacing to the wires above them.
filler_placement [setting FILL_CELLS]
global_connect
check_placement

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file [report_file final.antenna.txt]

# NETLIST NAMES
# A net that bears the name of an instance, as the register files' mask
# ties do, stops the netlist readers of equivalence and crossing checks
# ("Failed to detect width"), so such a net is renamed.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] eq "NULL"} { continue }
  $net rename ${name}_net
  incr renamed
}
puts "nets renamed apart from instances: $renamed"

save_stage 8_final.odb
write_verilog [stage_file 8_final.v]

# REPORTS ON EXTRACTED WIRES
set extract_name 8_final
source [file join [file dirname [info script]] extract.tcl]
report_timing_summary final
report_clock_skew -setup -corner slow > [report_file final.clock.txt]
report_clock_skew -hold -corner fast >> [report_file final.clock.txt]
report_clock_latency -corner slow >> [report_file final.clock.txt]
report_clock_latency -corner fast >> [report_file final.clock.txt]
puts [exec cat [report_file final.clock.txt]]
