# CLOCK
# Every port is left without a delay, and one exception names a port that
# does not exist, so the place check must fail on both.
create_clock -name clk_mc -period 1250 [get_ports clk_mc]
set_false_path -from [get_ports no_such_port]
