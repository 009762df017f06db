# LAST ROUTING FAULTS
# Nets that the router left in a violation lose their wires and are routed
# again around the rest. The router's report names them (fault_report, in
# the reports folder); its report after this second pass takes the same
# name with _faults.
set block [ord::get_db_block]
set faults {}
if {![info exists fault_report]} { set fault_report route.drc.rpt }
set report [report_file $fault_report]
if {[file exists $report]} {
  set channel [open $report r]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:} $line]} { continue }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $faults} { lappend faults $name }
    }
  }
  close $channel
}
foreach name $faults {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "the route report names net $name, which the design lacks" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets routed again: [llength $faults]"
if {[llength $faults]} {
  detailed_route -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER] \
    -output_drc [report_file [file rootname $fault_report]_faults.drc.rpt] -verbose 1
}
