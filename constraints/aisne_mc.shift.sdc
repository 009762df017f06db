# CLOCK
# Shift selects scan_clk at both clock roots, so one clock runs every flop.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# The clock multiplexers pass scan_clk, and the scan enable shifts every
# chain and opens every clock gate. The functional clocks are idle.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {clk_mc clk_fab}]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The register files have a typical view only, so their arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# SCAN CHAINS
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# OTHER PORTS
set other_inputs [get_ports -filter "direction == input" {dfi_* fab_* ahb_* ring_in* scan_en}]
set other_outputs [get_ports -filter "direction == output" {dfi_* fab_* ahb_* ring_out*}]
set_input_delay {*}$outside -max 4000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 4000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# RESETS
# Both resets are asynchronous inputs that reach only the first stages of
# the reset synchronizers. scan_mode holds every synchronized reset off, but
# the first stages still see the pins. Their wire is bounded as in function
# and, as no clock launches them, they have no hold check.
set_input_delay -clock scan_clk 0 [get_ports {rst_mc_n rst_fab_n}]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_mc_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_mc_n rst_fab_n}]

# FUNCTIONAL DATA
# With scan_en high every scan flop takes its scan input, so what reaches a
# scan flop's D pin is never captured in shift. Those paths, among them the
# clk_fab to clk_mc crossings that func bounds by set_max_delay, have no
# check here. Every chain stays within one clock domain and is timed on its
# scan inputs. The scan shift simulation shifts every chain with the
# functional inputs unknown and sees no unknown at scan_out. A netlist from
# synthesis has no scan flops yet, and then nothing to leave out.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
if {[llength $scan_flops]} {
  set_false_path -to [get_pins -of_objects $scan_flops -filter "name == D"]
}

# The partitions' registers are scan flops as well, and every input of a
# partition but its clock and scan pins ends at their D pins. The partition's
# own shift analysis times its scan inputs.
set partition_data [get_pins -of_objects [get_cells -filter "ref_name == mc_channel" *] \
  -filter "direction == input && name != clk_mc && name != scan_en && name !~ scan_in*"]
set_false_path -to $partition_data

