# CLOCKS
create_clock -name clk_mc -period 1250 [get_ports clk_mc]
create_clock -name clk_fab -period 1000 [get_ports clk_fab]
set_clock_uncertainty -setup 40 [get_clocks clk_mc]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks {clk_mc clk_fab}]

# MODE
# Function selects the functional clock at both roots, and the scan enable
# holds every clock gate's test enable low. The scan clock is idle.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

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
set memory_side [at_mean_arrival clk_mc]
set fabric_side [at_mean_arrival clk_fab]

# DFI (clk_mc)
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$memory_side -max 500 $dfi_inputs
set_input_delay {*}$memory_side -min 0 $dfi_inputs
set_output_delay {*}$memory_side -max 500 $dfi_outputs
set_output_delay {*}$memory_side -min 0 $dfi_outputs

# FABRIC AND AHB-LITE (clk_fab)
set fabric_inputs [get_ports -filter "direction == input" {fab_* ahb_*}]
set fabric_outputs [get_ports -filter "direction == output" {fab_* ahb_*}]
set_input_delay {*}$fabric_side -max 400 $fabric_inputs
set_input_delay {*}$fabric_side -min 0 $fabric_inputs
set_output_delay {*}$fabric_side -max 400 $fabric_outputs
set_output_delay {*}$fabric_side -min 0 $fabric_outputs

# RING (clk_fab)
set_input_delay {*}$fabric_side -max 500 [get_ports ring_in*]
set_input_delay {*}$fabric_side -min 0 [get_ports ring_in*]
set_output_delay {*}$fabric_side -max 500 [get_ports ring_out*]
set_output_delay {*}$fabric_side -min 0 [get_ports ring_out*]

# SCAN PORTS
# Chains 32 and 33 run through clk_fab flops, all others through clk_mc
# flops, the partitions' included.
set fabric_scan_in [get_ports {scan_in[32] scan_in[33]}]
set fabric_scan_out [get_ports {scan_out[32] scan_out[33]}]
set memory_scan_in [delete_from_list [get_ports scan_in*] $fabric_scan_in]
set memory_scan_out [delete_from_list [get_ports scan_out*] $fabric_scan_out]
set_input_delay {*}$fabric_side -max 400 $fabric_scan_in
set_input_delay {*}$fabric_side -min 0 $fabric_scan_in
set_output_delay {*}$fabric_side -max 400 $fabric_scan_out
set_output_delay {*}$fabric_side -min 0 $fabric_scan_out
set_input_delay {*}$memory_side -max 500 $memory_scan_in
set_input_delay {*}$memory_side -min 0 $memory_scan_in
set_output_delay {*}$memory_side -max 500 $memory_scan_out
set_output_delay {*}$memory_side -min 0 $memory_scan_out
set_input_delay {*}$memory_side -max 500 [get_ports scan_en]
set_input_delay {*}$memory_side -min 0 [get_ports scan_en]

# RESETS
# Both resets are asynchronous inputs. Each reaches only the D pins of the
# first stages of its reset synchronizers, one set in each clock domain, and
# every reset inside the block comes from a last stage. The input delay names
# a clock only so that the pins count as constrained. The maximum delay
# replaces the setup check with a bound of one clk_fab period on the wire to
# every first stage, so the synchronizers of both domains see a pin change
# within that time, as the flush of the crossing FIFOs assumes. It ignores
# clock latency, because the pins have no port budget. No clock launches
# them, so they have no hold check.
set_input_delay -clock clk_mc 0 [get_ports rst_mc_n]
set_input_delay -clock clk_fab 0 [get_ports rst_fab_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_mc_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_mc_n rst_fab_n}]

# CLOCK CROSSINGS
# clk_mc and clk_fab are asynchronous. Every path between them ends in one of
# the three kinds of register below, so each kind gets a bound of one clk_fab
# period in place of a setup check, and no hold check. The bound keeps the
# bits of a Gray pointer within one period of the faster clock of each other.

# Two-flop synchronizers: FIFO pointers, the settings request and
# acknowledge, the rebuild handshake, the status bits, and the reset
# synchronizers that take the other domain's reset pin. Each first stage is
# bounded from the other clock only, so its reset keeps its own checks.
proc synchronizer_inputs {clock} {
  set registers [lmap cell [all_registers -clock $clock] {get_full_name $cell}]
  set pins {}
  foreach cell [get_cells -hierarchical *sync_stage1*] {
    if {[get_full_name $cell] in $registers} { lappend pins [get_full_name $cell]/D }
  }
  return [get_pins $pins]
}
set memory_synchronizers [synchronizer_inputs clk_mc]
set fabric_synchronizers [synchronizer_inputs clk_fab]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_fab] -to $memory_synchronizers
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_mc] -to $fabric_synchronizers
set_false_path -hold -from [get_clocks clk_fab] -to $memory_synchronizers
set_false_path -hold -from [get_clocks clk_mc] -to $fabric_synchronizers

# FIFO entries are read on the other clock only after the write pointer that
# covers them has passed both synchronizer stages, so they are at least two
# reader cycles old and still.
# Synthesis builds each FIFO apart, where an entry is named unit/storage,
# and the flat netlist names it unit.storage.
proc unit_registers {unit register} {
  set names {}
  foreach cell [all_registers] {
    set name [get_full_name $cell]
    if {[string match "*$unit\[./\]$register*" $name]} { lappend names $name }
  }
  return [get_cells $names]
}
set command_entries [unit_registers u_command_fifo storage]
set release_entries [unit_registers u_release_fifo storage]
set_max_delay -ignore_clock_latency 1000 -from $command_entries -to [get_clocks clk_mc]
set_max_delay -ignore_clock_latency 1000 -from $release_entries -to [get_clocks clk_fab]
set_false_path -hold -from $command_entries -to [get_clocks clk_mc]
set_false_path -hold -from $release_entries -to [get_clocks clk_fab]

# Settings are held in the AHB-Lite registers from the update request until
# its acknowledge returns, and the channel copies them only after the request
# has passed its synchronizer.
set settings [get_cells -hierarchical u_ahb_regs.settings*]
set_max_delay -ignore_clock_latency 1000 -from $settings -to [get_clocks clk_mc]
set_false_path -hold -from $settings -to [get_clocks clk_mc]
