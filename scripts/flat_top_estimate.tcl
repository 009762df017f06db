source [file join [file dirname [info script]] .. flow common.tcl]

# PLACED TOP
# The partitions are macros in this checkpoint, so the estimate covers the
# top's own wires up to the partitions' pins and nothing inside them.
read_views slow
read_db [setting FLAT_ESTIMATE_ODB]
source [setting RC_TCL]

# NETLIST AND WIRES
# No constraints are read, because with them the estimate leaves out the
# nets that a mode holds constant (the scan enable tree) and the gated clock
# nets, which the flat run then finds without parasitics.
write_verilog [setting FLAT_TOP_NETLIST]
estimate_parasitics -placement -spef_file [setting FLAT_TOP_SPEF]
