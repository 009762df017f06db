# CLOCK
create_clock -name clk_mc -period 1250 [get_ports clk_mc]
set_clock_uncertainty -setup 40 [get_clocks clk_mc]
set_clock_uncertainty -hold 10 [get_clocks clk_mc]

# MODE
# Scan shift is off in function. The same port holds the test enable of
# every clock gate low, so the gates are timed on their functional enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_mc]

# DFI
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$outside -max 500 $dfi_inputs
set_input_delay {*}$outside -min 0 $dfi_inputs
set_output_delay {*}$outside -max 500 $dfi_outputs
set_output_delay {*}$outside -min 0 $dfi_outputs

# PORTS TOWARD THE TOP
# The partition registers every one of these signals right at its pins, so
# its own side needs only a clock-to-output or a setup time and a short wire.
# The top keeps 900 ps of the cycle for its macros' read time and the wire
# from its channel column down to the partition.
set top_inputs [get_ports -filter "direction == input" {req_* wbuf_* cfg_* pwr_* scan_in* scan_en}]
set top_outputs [get_ports -filter "direction == output" {req_* wbuf_* rret_* pwr_* scan_out*}]
set_input_delay {*}$outside -max 900 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 900 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Write data comes straight from the top's register files, whose outputs
# change no earlier than their clock-to-output after the edge (218 ps in the
# kit's model, 196 ps with the top's 10% early derate). Its early bound is
# 100 ps, which keeps hold buffers off the 256 fetch registers.
set_input_delay {*}$outside -min 100 [get_ports wbuf_rd_data*]

# The synchronous reset reaches every flop of the partition through a buffer
# tree of its own, so the top hands it over 550 ps before the edge.
set_input_delay {*}$outside -max 700 [get_ports rst_mc_n]
set_input_delay {*}$outside -min 0 [get_ports rst_mc_n]
