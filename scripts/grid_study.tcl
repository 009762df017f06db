source [file join [file dirname [info script]] .. flow common.tcl]

# DROP OF THE TOP'S GRID
# A design aid for the grid, whose figures are not sign-off's.
read_views {slow}
read_db [stage_file [setting STUDY_INPUT 8_final.odb]]
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out_dir [setting STUDY_DIR [file join [setting RESULTS_DIR] grid_study]]
file mkdir $out_dir

# SHEET AND CUT RESISTANCES (ohm per square, ohm per cut)
# The platform's wire resistance per micron at each layer's minimum width,
# and its via resistances; M8 and M9, which it leaves out, take M7's.
set ohms [setting STUDY_OHMS {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}]
# STUDY_SCALE overrides some, such as "M5 0.0001" to see what one layer costs.
foreach {layer value} [concat $ohms [setting STUDY_SCALE]] {
  [$tech findLayer $layer] setResistance $value
}

# POWERS
# Each instance takes its power from a sign-off run's power/instances.tsv
# where one is given, and the timer's at the default activity otherwise. The
# register files take STUDY_MACRO_W each, and the partitions their own
# sign-off power, STUDY_PARTITION_W (9.0 mW in the partition's run).
set macro_watts [setting STUDY_MACRO_W 1.5e-3]
set listed [dict create]
set power_file [setting STUDY_POWER]
if {$power_file ne ""} {
  set channel [open $power_file r]
  gets $channel header
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set listed [lindex $fields 0] [lindex $fields 5]
  }
  close $channel
}
set total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "fakeregfile_64x64"} {
    set watts $macro_watts
  } elseif {$master eq "mc_channel"} {
    set watts [setting STUDY_PARTITION_W 9.0e-3]
  } elseif {[dict exists $listed $name]} {
    set watts [dict get $listed $name]
  } elseif {$power_file ne ""} {
    set watts 0.0
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
}
puts [format "study: %.1f mW set by instance" [expr {$total * 1e3}]]

# SOURCES
set channel [open [setting POWER_SOURCES signoff/aisne_mc.power.toml] r]
set text [read $channel]
close $channel
set vdd_at [string first "sources.VDD" $text]
set vss_at [string first "sources.VSS" $text]
if {$vdd_at < 0 || $vss_at < 0} { error "no sources in the power file" }
set parts [dict create]
if {$vdd_at < $vss_at} {
  dict set parts VDD [string range $text $vdd_at $vss_at]
  dict set parts VSS [string range $text $vss_at end]
} else {
  dict set parts VSS [string range $text $vss_at $vdd_at]
  dict set parts VDD [string range $text $vdd_at end]
}
foreach net {VDD VSS} {
  set out [open [file join $out_dir $net.vsrc] w]
  set count 0
  foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [dict get $parts $net]] {
    puts $out "$x, $y, 1.6, [expr {$net eq "VDD" ? 0.7 : 0.0}]"
    incr count
  }
  close $out
  puts "study: $net $count source points"
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net [setting STUDY_NETS VDD] {
  analyze_power_grid -net $net -corner slow -vsrc [file join $out_dir $net.vsrc] \
    -voltage_file [file join $out_dir $net.voltage.csv]
}
