proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  return $default
}

read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEF] [setting EXTRA_LEFS]] { read_lef $lef }
read_def [setting PICTURE_DEF]

# The viewer's display settings exist only inside its own session.
gui::show "source [file join [file dirname [info script]] picture_view.tcl]" false
