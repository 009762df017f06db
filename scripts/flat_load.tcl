# A run that cannot finish is never a pass: it exits 2. The caller names its
# report lines by tag and session.
proc give_up {message} {
  puts "$::tag $::session ERROR $message"
  exit 2
}

proc checked_input {name} {
  set path [setting $name]
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} { give_up "$name: no such file or empty: '$path'" }
  return $path
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# A verdict step gathers reports and loads no design.
if {$session eq "verdict"} { return }

# INPUTS
set top_netlist [checked_input FLAT_TOP_NETLIST]
set top_spef [checked_input FLAT_TOP_SPEF]
set partition_netlist [checked_input FLAT_PARTITION_NETLIST]
set partition_spef [checked_input FLAT_PARTITION_SPEF]
set sdc [checked_input FLAT_SDC]
if {$partition eq ""} { give_up "no partition cell named" }

# LIBRARIES
# One corner a session, as sign-off times them. The partitions come from
# their routed netlists, so their own abstracts stay out.
set views [string toupper $corner]
define_corners $corner
foreach lib [concat [setting LIB_$views] [setting EXTRA_LIBS_$views]] {
  if {[string match "${partition}_*" [file tail $lib]]} { continue }
  read_liberty -corner $corner $lib
}
read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEF] [setting EXTRA_LEFS]] {
  if {[file tail $lef] eq "$partition.lef"} { continue }
  read_lef $lef
}

# PARTITION INSTANCE NAMES
# read_spef -path finds no instance whose name holds brackets, as the
# generate loop gives them (g_channel[0].u_channel). The top's netlist and
# SPEF are therefore read from copies in which the brackets of each
# partition instance's name become underscores (g_channel_0_.u_channel), and
# the reports carry these names.
set netlist_text [read_text $top_netlist]
set spef_text [read_text $top_spef]
set instances [regexp -all -inline -line "^\\s*$partition\\s+(\\\\\\S+|\\S+)\\s*\\(" $netlist_text]
set instances [lmap {line name} $instances { string trimleft $name \\ }]
if {![llength $instances]} { give_up "$top_netlist instantiates no $partition" }
set renamed {}
foreach name $instances {
  set new [string map {[ _ ] _} $name]
  lappend renamed $new
  if {$new eq $name} { continue }
  set netlist_text [string map [list "\\$name " "\\$new "] $netlist_text]
  set spef_old [regsub -all {[^A-Za-z0-9_]} $name {\\&}]
  set spef_new [regsub -all {[^A-Za-z0-9_]} $new {\\&}]
  set pattern "(\\s)[regsub -all {[^A-Za-z0-9_]} $spef_old {\\&}](?=\[:/\\s\])"
  set count [regsub -all $pattern $spef_text "\\1[string map {\\ \\\\ & \\&} $spef_new]" spef_text]
  if {$count == 0} { give_up "$top_spef never names $name" }
}
set renamed_netlist [file join $work $design.$mode.$corner.v]
set renamed_spef [file join $work $design.$mode.$corner.spef]
write_text $renamed_netlist $netlist_text
write_text $renamed_spef $spef_text
unset netlist_text spef_text

# FLAT NETLIST
read_verilog $renamed_netlist
read_verilog $partition_netlist
link_design -hier $design
set partitions [get_cells $renamed]
if {[llength $partitions] != [llength $instances]} { give_up "found [llength $partitions] of [llength $instances] partition instances" }

# PARASITICS
# A net that crosses a partition's pin is one net here, and the router joins
# the top's part and the partition's part at the pin. Read in this order,
# every load is joined to its driver; with the top's file first, a few loads
# were left apart.
foreach instance $renamed {
  read_spef -corner $corner -path $instance $partition_spef
}
read_spef -corner $corner $renamed_spef
file delete $renamed_netlist $renamed_spef
report_parasitic_annotation -report_unannotated > $parasitics_report
with_output_to_variable annotation { report_parasitic_annotation }

# PORT BUDGET REFERENCE
# Sign-off times the top with each partition as a block, so the port budgets
# count from the mean clock arrival at the top's own registers, macros and
# clock gates aside. Read flat, the constraints' helper would take that mean
# over the partitions' registers and the register files' clock pins too,
# which in shift see scan_clk 70 to 120 ps after the top's registers. Every
# source of the helper is therefore followed by these two replacements.
proc top_clock_reference {clock} {
  set name [get_name [lindex [get_clocks $clock] 0]]
  set_propagated_clock [all_clocks]
  set times [dict create]
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    set partition_pin 0
    foreach instance $::renamed { if {[string match "$instance/*" $pin_name]} { set partition_pin 1 } }
    if {$partition_pin} { continue }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} { continue }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} { continue }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
      give_up "no $name arrival at $pin_name"
    }
    dict set times $pin [expr {($early + $late) / 2.0}]
  }
  if {![dict size $times]} { give_up "$name reaches no register of the top's own, so its port budgets have no reference" }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set ranked [lmap {pin time} $times { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin
  dict set ::port_references $name [list $label [dict size $times] $mean]
  return [list $pin $mean]
}

proc use_top_reference {args} {
  proc ::at_mean_arrival {clock} {
    lassign [top_clock_reference $clock] pin
    return [list -clock [get_name [lindex [get_clocks $clock] 0]] -reference_pin $pin]
  }
  proc ::mean_clock_arrival {clock {corner ""}} { lindex [top_clock_reference $clock] 1 }
}

# CONSTRAINTS
# The SDC carries sign-off's derates (5% early and late on cells and wires,
# 10% on the typical-only register files). Clocks are propagated as in
# sign-off.
set ::clock_tree_built 1
set ::port_references [dict create]
trace add execution source leave use_top_reference
read_sdc $sdc
trace remove execution source leave use_top_reference
set_propagated_clock [all_clocks]
