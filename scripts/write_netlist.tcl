source [file join [file dirname [info script]] .. flow common.tcl]

# NETLIST OF A STAGE
# The checkpoint goes out as Verilog without supply pins, for equivalence.
read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEF] [setting EXTRA_LEFS]] { read_lef $lef }
read_db [stage_file [setting NETLIST_STAGE 5_place].odb]
write_verilog [setting NETLIST_FILE]
