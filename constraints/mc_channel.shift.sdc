# CLOCK
# The partition's clk_mc port carries the scan clock in shift.
create_clock -name scan_clk -period 10000 [get_ports clk_mc]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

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
set other_inputs [get_ports -filter "direction == input" {dfi_* req_* wbuf_* cfg_* pwr_* rst_mc_n scan_en}]
set other_outputs [get_ports -filter "direction == output" {dfi_* req_* wbuf_* rret_* pwr_*}]
set_input_delay {*}$outside -max 4000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
# Register file outputs change no earlier than their clock-to-output, as in func.
set_input_delay {*}$outside -min 100 [get_ports wbuf_rd_data*]
set_output_delay {*}$outside -max 4000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
