source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source [file join [setting DESIGN_DIR] pdn.tcl]
pdngen

# Straps that the generator cannot keep to part of the core, drawn by the
# design's own script once the grid stands
set extra_straps [file join [setting DESIGN_DIR] pdn_straps.tcl]
if {[file exists $extra_straps]} {
  source $extra_straps
}
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn.odb
