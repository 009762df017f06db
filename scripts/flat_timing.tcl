source [file join [file dirname [info script]] .. flow common.tcl]

set step [setting FLAT_STEP time]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set session [expr {$step eq "verdict" ? "verdict" : "$mode $corner"}]
set design [setting DESIGN]
set partition [setting FLAT_PARTITION]
set work [setting FLAT_DIR]
set reports [setting FLAT_REPORTS]
set estimated [setting FLAT_TOP_ESTIMATED 0]
set note [expr {$estimated ? " (top wires estimated from placement)" : ""}]
file mkdir $work $reports

# FLAT DESIGN
# A run that cannot finish is never a pass: it exits 2, and a negative
# figure exits 1.
set tag FLAT
set parasitics_report [file join $reports flat_${mode}_$corner.parasitics.txt]
source [file join [file dirname [info script]] flat_load.tcl]

# VERDICT
# Run after every mode and corner, this step gathers their summaries.
if {$step eq "verdict"} {
  set lines {}
  set negative 0
  foreach mode [setting FLAT_MODES "func shift"] {
    foreach corner {slow fast} {
      set path [file join $reports flat_${mode}_$corner.summary.txt]
      if {![file isfile $path]} { give_up "no summary from $mode $corner ($path)" }
      set found 0
      foreach line [split [string trim [read_text $path]] \n] {
        if {[regexp {^FLAT (\S+) (\S+) (setup|hold) worst (-?[0-9.]+) ps boundary worst (-?[0-9.]+) ps} $line -> m c check overall boundary]} {
          if {$m ne $mode || $c ne $corner} { give_up "$path holds a line of $m $c" }
          if {$overall < 0 || $boundary < 0} { incr negative }
          incr found
          lappend lines $line
        } elseif {![string match "FLAT *" $line]} {
          give_up "unparsed line in $path: $line"
        } else {
          lappend lines $line
        }
      }
      if {$found != 2} { give_up "$path has $found of its 2 figures" }
    }
  }
  set verdict [expr {$negative ? "FAIL $negative figures negative" : "PASS"}]
  set label [expr {[string match "*estimated from placement*" [join $lines]] ? " (estimate)" : ""}]
  lappend lines "FLAT VERDICT $verdict$label"
  write_text [file join $reports flat_summary.txt] "[join $lines \n]\n"
  puts [join $lines \n]
  exit [expr {$negative ? 1 : 0}]
}

# BOUNDARY
# A boundary path crosses a partition's pin, starts at a register or a macro
# and ends at one or at a clock gate, which leaves the port paths out.
set sources [concat [all_registers] [get_cells -filter "is_memory == 1 || is_macro == 1" *]]
set sinks [concat $sources [get_cells -filter "is_clock_gate == 1" *]]

# In shift the only inputs of a partition that are timed are its scan
# inputs, which the top's scan ports drive, so there the ports count too.
if {$mode in [setting FLAT_PORT_MODES shift]} {
  set sources [concat $sources [all_inputs]]
  set sinks [concat $sinks [all_outputs]]
}

proc inside {pin} {
  set name [get_full_name $pin]
  foreach instance $::renamed { if {[string match "$instance/*" $name]} { return $instance } }
  return ""
}

# Worst ends of one direction, each as {slack direction partition start end}
proc boundary_ends {delay direction count {instances ""}} {
  if {$instances eq ""} { set instances $::partitions }
  if {$direction eq "in"} {
    set pins [get_pins -of_objects $instances -filter "direction == input"]
    set ends [find_timing_paths -path_delay $delay -from $::sources -through $pins \
      -group_path_count $count -sort_by_slack]
  } else {
    set pins [get_pins -of_objects $instances -filter "direction == output"]
    set ends [find_timing_paths -path_delay $delay -through $pins -to $::sinks \
      -group_path_count $count -sort_by_slack]
  }
  set rows {}
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set where [expr {$direction eq "in" ? [inside $finish] : [inside $start]}]
    lappend rows [list [format %.1f [get_property $end slack]] $direction $where $start $finish]
  }
  return $rows
}

# REPORTS
set summary {}
set report [file join $reports flat_${mode}_$corner.txt]
set channel [open $report w]
puts $channel "Flat timing of $design, mode $mode, corner $corner$note"
puts $channel "netlists $top_netlist $partition_netlist"
puts $channel "parasitics $top_spef, $partition_spef under [join $renamed {, }]"
puts $channel "constraints $sdc"
dict for {clock reference} $port_references {
  lassign $reference pin count mean
  puts $channel [format "port budgets on %s count from %s, nearest the mean arrival at the top's %d own registers (%.1f ps)" \
    $clock $pin $count $mean]
}
puts $channel [string trim $annotation]
close $channel

foreach {check delay} {setup max hold min} {
  set overall [worst_slack -$delay]
  if {abs($overall) > 1e20} { give_up "no $check path at all" }
  set overall [format %.1f $overall]

  set rows {}
  foreach direction {in out} {
    set found [boundary_ends $delay $direction 10]
    if {![llength $found]} { give_up "no $check path $direction through the partitions' pins" }
    set worst($direction) [lindex $found 0 0]
    set rows [concat $rows $found]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 9]
  set boundary [lindex $rows 0 0]

  set channel [open $report a]
  puts $channel "\n[string toupper $check]"
  puts $channel "worst $overall ps, boundary worst $boundary ps (into the partitions $worst(in) ps, out of them $worst(out) ps)"
  puts $channel "\nWorst boundary slack of each partition"
  puts $channel [format "%-24s %9s %9s" partition "in ps" "out ps"]
  foreach instance $partitions {
    set name [get_full_name $instance]
    set slacks [lmap direction {in out} { lindex [boundary_ends $delay $direction 1 $instance] 0 0 }]
    if {"" in $slacks} { give_up "no $check path through a pin of $name in one direction" }
    puts $channel [format "%-24s %9s %9s" $name {*}$slacks]
  }
  puts $channel "\nTen worst boundary ends"
  puts $channel [format "%9s  %-4s %-24s %s" "slack ps" dir partition "startpoint -> endpoint"]
  foreach row $rows {
    lassign $row slack direction where start finish
    puts $channel [format "%9s  %-4s %-24s %s -> %s" $slack $direction $where [get_full_name $start] [get_full_name $finish]]
  }
  puts $channel "\nTen worst boundary paths in full"
  close $channel

  # Each of the ten by its own ends
  foreach row $rows {
    lassign $row slack direction where start finish
    set pins [get_pins -of_objects $partitions -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
    report_checks -path_delay $delay -from $start -to $finish -through $pins \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $report
  }

  set channel [open $report a]
  puts $channel "\nWorst ends of the whole design"
  close $channel
  report_checks -path_delay $delay -group_path_count 10 -format end -digits 1 >> $report
  lappend summary "FLAT $mode $corner $check worst $overall ps boundary worst $boundary ps$note"
}

# CLOCK ARRIVAL
# Arrival at the registers' clock pins, early and late with the derates, for
# each partition and for the top's own registers and macros on the same
# clock. The mean is taken over the midpoint of each pin's early and late
# arrival.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "is_memory == 1 || is_macro == 1" *] -filter "direction == input && is_clock == 1"]
set channel [open $report a]
puts $channel "\nCLOCK ARRIVAL"
set clocks_shown 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups [dict create]
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set where [inside $pin]
    dict lappend groups [expr {$where eq "" ? "top registers" : $where}] $pin
  }
  foreach pin $macro_clock_pins {
    if {$name in [lmap item [get_property $pin clocks] {get_name $item}]} { dict lappend groups "top macros" $pin }
  }
  if {![dict exists $groups "top registers"] || [llength [lsearch -all -not [dict keys $groups] "top *"]] == 0} { continue }
  incr clocks_shown
  puts $channel "\n$name"
  puts $channel [format "%-24s %7s %9s %9s %9s" "clock pins" count "early ps" "mean ps" "late ps"]
  set partition_means {}
  dict for {group pins} $groups {
    set early {}
    set late {}
    foreach pin $pins {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    if {[catch {
      set middle [lmap low $early high $late { expr {($low + $high) / 2.0} }]
      set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
    }]} { give_up "no clock arrival at every pin of $group on $name" }
    if {[string match "top *" $group]} { set top_mean($group) $mean } else { lappend partition_means $mean }
    puts $channel [format "%-24s %7d %9.1f %9.1f %9.1f" $group [llength $pins] \
      [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$partition_means] - [tcl::mathfunc::min {*}$partition_means]}]
  set average [expr {[tcl::mathop::+ {*}$partition_means] / [llength $partition_means]}]
  puts $channel [format "partition means %.1f ps apart, top registers' mean minus the partitions' %.1f ps" \
    $spread [expr {$top_mean(top registers) - $average}]]
}
close $channel
if {!$clocks_shown} { give_up "no clock reaches both the partitions' and the top's registers" }

# SUMMARY
set lines [split [string trim [read_text $report]] \n]
if {[llength $lines] < 20} { give_up "$report holds only [llength $lines] lines" }
write_text [file join $reports flat_${mode}_$corner.summary.txt] "[join $summary \n]\n"
puts [join $summary \n]
set negative [llength [lsearch -all -regexp $summary { -[0-9.]+ ps}]]
exit [expr {$negative ? 1 : 0}]
