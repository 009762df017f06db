source constraints/aisne_mc.func.sdc

# TIGHTENED CLOCK
# clk_mc is redefined at 600 ps, under half its period, so the boundary paths
# between the top's clk_mc registers and the partitions must miss setup.
create_clock -name clk_mc -period 600 [get_ports clk_mc]
