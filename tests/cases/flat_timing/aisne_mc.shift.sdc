source constraints/aisne_mc.shift.sdc

# TIGHTENED HOLD BUDGET
# The response ports must hold their data 150 ps past the clock at the top's
# mean register arrival, far more than their paths give, so shift hold must
# fail at these outputs at both corners.
set_output_delay {*}$outside -min -150 [get_ports -filter "direction == output" fab_rsp_*]
