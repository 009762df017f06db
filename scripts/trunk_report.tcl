source [file join [file dirname [info script]] .. flow common.tcl]

set mode func
set corner [setting FLAT_CORNER slow]
set session $corner
set design [setting DESIGN]
set partition [setting FLAT_PARTITION]
set work [setting TRUNK_DIR]
set reports [setting TRUNK_REPORTS]
set estimated [setting FLAT_TOP_ESTIMATED 0]
set note [expr {$estimated ? " (top wires estimated from placement)" : ""}]
file mkdir $work $reports

# FLAT DESIGN
# The flat design of flat timing in func, one corner a session. A run that
# cannot finish exits 2, and a missed limit exits 1.
set tag TRUNK
set parasitics_report [file join $reports trunk_$corner.parasitics.txt]
source [file join [file dirname [info script]] flat_load.tcl]

proc inside {name} {
  foreach instance $::renamed { if {[string match "$instance/*" $name]} { return $instance } }
  return ""
}

proc pin_of {cell port} {
  set name "[get_full_name $cell]/$port"
  foreach pin [get_pins -of_objects $cell] {
    if {[get_full_name $pin] eq $name} { return $pin }
  }
  give_up "no pin $name"
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} { give_up "no clock arrival at [get_full_name $pin]" }
  return $value
}

# {count min mean max} of a list of arrivals
proc spread {values} {
  if {![llength $values]} { give_up "no arrivals to measure" }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# REGIONAL GATES
set channels {}
foreach gate [get_cells -filter "is_clock_gate == 1" *.u_regional_gate.u_icg] {
  if {![regexp {^g_channel\[(\d+)\]\.} [get_full_name $gate] -> channel]} { continue }
  dict set regional $channel $gate
  lappend channels $channel
}
set channels [lsort -integer -unique $channels]
if {[llength $channels] != [llength $renamed]} { give_up "found regional gates of channels {$channels} for [llength $renamed] partitions" }

# SINKS
# Flip-flops by clock and level, and the register files' clock pins by the
# clock that reaches each of them. Both are sinks of insertion and skew; the
# gated share counts flip-flops only.
set memories [get_cells -filter "is_memory == 1 || is_macro == 1" *]
set memory_names [dict create]
foreach cell $memories { dict set memory_names [get_full_name $cell] 1 }
set memory_pins [dict create]
foreach pin [get_pins -of_objects $memories -filter "direction == input && is_clock == 1"] {
  foreach clock [get_property $pin clocks] { dict lappend memory_pins [get_name $clock] $pin }
}
foreach clock {clk_mc clk_fab} {
  set flops($clock) [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $memory_names [string range $name 0 [expr {[string last / $name] - 1}]]]} { continue }
    set where [inside $name]
    dict lappend flops($clock) [expr {$where eq "" ? "top registers" : $where}] $pin
  }
  if {![dict exists $memory_pins $clock]} { give_up "no register file clock pin on $clock" }
}
if {![dict exists $flops(clk_mc) "top registers"]} { give_up "no top register on clk_mc" }
if {[dict size $flops(clk_mc)] != [llength $renamed] + 1} { give_up "clk_mc reaches registers in [expr {[dict size $flops(clk_mc)] - 1}] of [llength $renamed] partitions" }
if {![dict size $flops(clk_fab)]} { give_up "no register on clk_fab" }

# ENABLE SETUP
# Slack at every clock gate's enable, with the constraints' derates as
# sign-off times it, at the slow corner alone.
if {$corner eq "slow"} {
  set enable_slack [dict create]
  foreach gate [get_cells -filter "is_clock_gate == 1" *] {
    set name [get_full_name $gate]
    set group [expr {[inside $name] ne "" ? "partition gates" : "top gates"}]
    if {[regexp {^g_channel\[(\d+)\]\.u_gate_control\.u_regional_gate\.u_icg$} $name -> channel]} { set group "regional $channel" }
    set pin [pin_of $gate ENA]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      dict lappend unconstrained_enables $group $name
      continue
    }
    if {![dict exists $enable_slack $group] || $slack < [lindex [dict get $enable_slack $group] 0]} {
      dict set enable_slack $group [list $slack $pin]
    }
    dict incr enable_count $group
  }
  foreach channel $channels {
    if {![dict exists $enable_slack "regional $channel"]} { give_up "no setup check at the enable of channel $channel's regional gate" }
  }
  foreach group {"top gates" "partition gates"} {
    if {![dict exists $enable_slack $group]} { give_up "no setup check at the enable of any of the $group" }
  }

  set regional_slacks [lmap channel $channels {list $channel [lindex [dict get $enable_slack "regional $channel"] 0]}]
  set regional_worst [lindex [lsort -real -index 1 $regional_slacks] 0]
  lassign [dict get $enable_slack "top gates"] top_gate_slack top_gate_pin
  lassign [dict get $enable_slack "partition gates"] partition_gate_slack partition_gate_pin
  set other_worst [expr {min($top_gate_slack, $partition_gate_slack)}]
  set enable_paths {}
  foreach pin [list [lindex [dict get $enable_slack "regional [lindex $regional_worst 0]"] 1] \
    [expr {$top_gate_slack < $partition_gate_slack ? $top_gate_pin : $partition_gate_pin}]] {
    with_output_to_variable path { report_checks -path_delay max -to $pin -format full_clock_expanded -fields {slew cap fanout} -digits 1 }
    append enable_paths $path
  }

  # Late arrival with the derates, for comparison with the figures below
  foreach clock {clk_mc clk_fab} {
    dict for {group pins} $flops($clock) {
      set derated($clock,$group) [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin}]]
    }
  }
}

# LATENCY
# Latency and skew are the late rise arrival without the derates, so that
# skew is a difference of two comparable paths and not of one path's margins.
unset_timing_derate

set tap_rows {}
set taps {}
foreach channel $channels {
  set gate [dict get $regional $channel]
  set tap [arrival [pin_of $gate CLK]]
  lappend taps $tap
  lappend tap_rows [list $channel [get_full_name $gate] $tap [arrival [pin_of $gate GCLK]]]
}
lassign [spread $taps] - tap_min - tap_max
set tap_spread [expr {$tap_max - $tap_min}]
set latest [lindex [lsort -real -decreasing -index 2 $tap_rows] 0 0]

foreach clock {clk_mc clk_fab} {
  set rows($clock) {}
  set everything($clock) {}
  dict for {group pins} $flops($clock) {
    set values [lmap pin $pins {arrival $pin}]
    set values_of($clock,$group) $values
    set figures($clock,$group) [spread $values]
    lappend rows($clock) $group
    lappend everything($clock) {*}$values
  }
  set group "register files"
  set values [lmap pin [dict get $memory_pins $clock] {arrival $pin}]
  set figures($clock,$group) [spread $values]
  set sinks($clock) [concat $everything($clock) $values]
}

set mc_partitions [lsearch -all -inline -not $rows(clk_mc) "top registers"]
set partition_values {}
set partition_skew {}
foreach group $mc_partitions {
  lassign $figures(clk_mc,$group) count low mean high
  lappend partition_skew [list $group [expr {$high - $low}]]
  lappend partition_values {*}$values_of(clk_mc,$group)
}
set partition_skew [lsort -real -decreasing -index 1 $partition_skew]
lassign [spread $partition_values] partition_count partition_min partition_mean partition_max
lassign $figures(clk_mc,top registers) top_count top_min top_mean top_register_max
set top_file_max [lindex $figures(clk_mc,register files) 3]
set top_max [expr {max($top_register_max, $top_file_max)}]
lassign [spread $sinks(clk_mc)] block_count block_min - block_max
lassign [spread $sinks(clk_fab)] fab_count fab_min - fab_max
set insertion_partition [lindex [lsort -real -decreasing -index 1 \
  [lmap group $mc_partitions {list $group [lindex $figures(clk_mc,$group) 3]}]] 0]

# Tables of one corner
set text {}
lappend text "TAPS" "Arrival at each regional gate's clock pin and at its output, corner $corner"
lappend text [format "%-8s %-52s %9s %9s" channel "regional gate" "tap ps" "out ps"]
foreach row $tap_rows { lappend text [format "%-8s %-52s %9.1f %9.1f" {*}$row] }
lappend text [format "spread %.1f ps, latest channel %s" $tap_spread $latest] ""
lappend text "INSERTION DELAY" [format "%-8s %-26s %7s %9s %9s %9s %9s" clock sinks count "min ps" "mean ps" "max ps" "skew ps"]
foreach clock {clk_mc clk_fab} {
  foreach group [concat $rows($clock) [list "register files"]] {
    lassign $figures($clock,$group) count low mean high
    lappend text [format "%-8s %-26s %7d %9.1f %9.1f %9.1f %9.1f" $clock $group $count $low $mean $high [expr {$high - $low}]]
  }
}
lappend text "" "SKEW"
lappend text [format "clk_mc block-wide %.1f ps over %d sinks: the registers of both levels and the register files' clock pins" [expr {$block_max - $block_min}] $block_count]
lappend text [format "clk_mc worst partition %.1f ps (%s)" [lindex $partition_skew 0 1] [lindex $partition_skew 0 0]]
lappend text [format "clk_mc top registers' mean %.1f ps, partitions' mean %.1f ps, difference %.1f ps" \
  $top_mean $partition_mean [expr {$top_mean - $partition_mean}]]
lappend text [format "clk_fab %.1f ps over %d sinks: registers and the register files' clock pins" [expr {$fab_max - $fab_min}] $fab_count]

# FAST CORNER
# Information only: its tables go into the slow corner's report.
set fast_section [file join $reports trunk_fast.txt]
if {$corner eq "fast"} {
  write_text $fast_section "[join $text \n]\n"
  puts "TRUNK fast figures written to $fast_section"
  exit 0
}
if {$corner ne "slow"} { give_up "no trunk report at corner $corner" }
if {![file isfile $fast_section]} { give_up "no fast corner figures ($fast_section)" }

# STRUCTURAL TRACE
# Every net below the clk_mc pin, through the pin's buffer and the scan
# selector behind it, buffers, inverters and clock gates, carrying the regional gate passed on
# the way and the root's buffer that it left by. The flat database holds a
# net that crosses a partition's pin as one net, so the trace runs on into
# the partitions.
set block [ord::get_db_block]
set port [$block findBTerm clk_mc]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { give_up "no clk_mc pin in the flat database" }
set queue [list [list [$port getNet] "" ""]]
set seen [dict create]
set traced [dict create]
set stray {}
set clock_nets {}
set tap_nets [dict create]
set pin_nets [dict create [[$port getNet] getName] 1]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net gate via
  if {[dict exists $seen [$net getName]]} { continue }
  dict set seen [$net getName] 1
  lappend clock_nets $net
  set on_pin [dict exists $pin_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set port_name [[$iterm getMTerm] getName]
    set name [string map {\\ {}} [$inst getName]]
    set below $gate
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    } elseif {[regexp {^(SDF|DFF|ASYNC)} $master] && $port_name eq "CLK"} {
      dict set traced $name/CLK $gate
      dict lappend behind [expr {$gate ne "" ? $gate : ($via eq "" ? "the clock root" : "via $via")}] $name
      continue
    } elseif {[regexp {^ICG} $master] && $port_name eq "CLK"} {
      if {[regexp {^g_channel\[(\d+)\]\.u_gate_control\.u_regional_gate\.u_icg$} $name -> channel]} {
        set below $name
        dict set tap_nets $channel [$net getName]
      }
    } elseif {![regexp {^(BUF|CLKBUF|HB|INV|CKINV)} $master] && !$on_pin} {
      lappend stray $name/$port_name
      continue
    }
    set next $via
    if {$via eq "" && !$on_pin} { set next $name }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
      if {$on_pin && [regexp {^BUF} $master]} { dict set pin_nets [[$output getNet] getName] 1 }
      lappend queue [list [$output getNet] $below $next]
    }
  }
}

# Every clock net traced must carry its parasitics, or its delay is left out.
set unannotated [dict create]
foreach line [split [read_text $parasitics_report] \n] {
  if {[string match " *" $line]} { dict set unannotated [string trim $line] 1 }
}
set bare {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driver "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[dict exists $unannotated $driver]} { lappend bare $driver }
  }
}
if {[llength $bare]} { give_up "[llength $bare] clock nets have no parasitics, such as the one driven by [lindex $bare 0]" }

# GATED SHARE
# Every clk_mc flip-flop that timing sees, found in the trace or counted as
# not gated.
set gated_count 0
set untraced {}
foreach group $rows(clk_mc) {
  set share($group) 0
  foreach pin [dict get $flops(clk_mc) $group] {
    set name [get_full_name $pin]
    if {![dict exists $traced $name]} {
      lappend untraced $name
    } elseif {[dict get $traced $name] ne ""} {
      incr share($group)
      incr gated_count
    }
  }
}
set register_count [llength $everything(clk_mc)]
set gated_share [expr {100.0 * $gated_count / $register_count}]
set timed [dict create]
foreach pins [dict values $flops(clk_mc)] {
  foreach pin $pins { dict set timed [get_full_name $pin] 1 }
}
set untimed {}
foreach name [dict keys $traced] {
  if {![dict exists $timed $name]} { lappend untimed $name }
}
foreach channel $channels {
  if {![dict exists $tap_nets $channel]} { give_up "the trace from clk_mc never reaches channel $channel's regional gate" }
}

# VERDICT
proc item {name passed figure limit} {
  set status [expr {$passed eq "info" ? "INFO" : ($passed ? "PASS" : "FAIL")}]
  lappend ::items [list $name $status "TRUNK $name $status $figure ($limit)$::note"]
}
set items {}
item tap_spread [expr {$tap_spread <= 25}] [format "%.1f ps, latest channel %s" $tap_spread $latest] "limit 25 ps, plan 20 ps"
item insertion_clk_mc_top [expr {$top_max <= 600}] \
  [format "%.1f ps (registers %.1f ps, register files %.1f ps)" $top_max $top_register_max $top_file_max] "limit 600 ps"
item insertion_clk_mc_partitions [expr {$partition_max <= 600}] \
  [format "%.1f ps in %s" {*}[lreverse $insertion_partition]] "limit 600 ps"
item insertion_clk_fab [expr {$fab_max <= 350}] [format "%.1f ps" $fab_max] "limit 350 ps"
item skew_clk_mc [expr {$block_max - $block_min <= 100}] [format "%.1f ps" [expr {$block_max - $block_min}]] "limit 100 ps"
item skew_partition [expr {[lindex $partition_skew 0 1] <= 80}] \
  [format "%.1f ps in %s" {*}[lreverse [lindex $partition_skew 0]]] "limit 80 ps, plan 60 ps"
item branch_offset info [format "%.1f ps" [expr {$top_mean - $partition_mean}]] "plan within 15 ps, no limit"
item skew_clk_fab [expr {$fab_max - $fab_min <= 80}] [format "%.1f ps" [expr {$fab_max - $fab_min}]] "limit 80 ps"
item gated_share [expr {$gated_share >= 85}] [format "%.1f%%, %d of %d registers" $gated_share $gated_count $register_count] "limit at least 85%"
item enable_setup_regional [expr {[lindex $regional_worst 1] >= 0}] [format "%.1f ps at channel %s" {*}[lreverse $regional_worst]] "limit 0 ps"
item enable_setup_other [expr {$other_worst >= 0}] [format "%.1f ps" $other_worst] "limit 0 ps"
set failed [llength [lsearch -all -index 1 $items FAIL]]
set judged [llength [lsearch -all -not -index 1 $items INFO]]
set verdict [expr {$failed ? "FAIL $failed of $judged items" : "PASS"}]
set label [expr {$estimated ? " (estimate)" : ""}]
set lines [concat [lmap entry $items {lindex $entry 2}] [list "TRUNK VERDICT $verdict$label"]]

# REPORT
set report [file join $reports trunk.txt]
set out [open $report w]
puts $out "Trunk report of $design, mode $mode, corner slow$note"
puts $out "netlists $top_netlist $partition_netlist"
puts $out "parasitics $top_spef, $partition_spef under [join $renamed {, }]"
puts $out "constraints $sdc"
puts $out "Latency and skew are the late rise arrival without the constraints' derates. Enable setup keeps them."
puts $out "Insertion and skew count every flip-flop and every register file clock pin on the clock."
puts $out "\n[join $lines \n]\n"
puts $out [join $text \n]

puts $out "\nGATED SHARE"
puts $out "Found by a structural trace of the flat netlist: every net below the clk_mc pin is followed through the"
puts $out "scan selector, buffers, inverters and clock gates, and a register counts as gated when a regional gate"
puts $out "lies between it and the pin."
puts $out [format "%-26s %9s %9s" registers count gated]
foreach group $rows(clk_mc) {
  puts $out [format "%-26s %9d %9d" $group [llength [dict get $flops(clk_mc) $group]] $share($group)]
}
puts $out [format "%-26s %9d %9d  %.1f%%" all $register_count $gated_count $gated_share]
puts $out "\nRegisters by the regional gate or the root's buffer that they hang from"
foreach key [lsort [dict keys $behind]] {
  puts $out [format "%-60s %9d" $key [llength [dict get $behind $key]]]
}
puts $out "\nTrunk net at each tap"
foreach channel $channels { puts $out [format "%-8s %s" $channel [dict get $tap_nets $channel]] }
puts $out "\nclk_mc flip-flops in timing that the trace does not reach (counted as not gated): [llength $untraced]"
foreach name [lrange $untraced 0 9] { puts $out "  $name" }
puts $out "flip-flops in the trace that timing does not clock by clk_mc: [llength $untimed]"
foreach name [lrange $untimed 0 9] { puts $out "  $name" }
puts $out "other loads on the clk_mc network: [llength $stray]"
foreach name [lrange $stray 0 9] { puts $out "  $name" }
puts $out "clock nets traced, every one with parasitics: [llength $clock_nets]"

puts $out "\nENABLE SETUP"
puts $out "Setup slack at each clock gate's enable pin, corner slow, with the constraints' derates"
puts $out [format "%-20s %7s %10s  %s" gates count "worst ps" "worst pin"]
foreach group [concat [lmap channel $channels {string cat "regional " $channel}] {"top gates" "partition gates"}] {
  lassign [dict get $enable_slack $group] slack pin
  puts $out [format "%-20s %7d %10.1f  %s" $group [dict get $enable_count $group] $slack [get_full_name $pin]]
}
if {[info exists unconstrained_enables]} {
  dict for {group names} $unconstrained_enables {
    puts $out "$group: [llength $names] enables without a setup check, such as [lindex $names 0]"
  }
}
puts $out "\nLate arrival with the derates, slow corner (information)"
foreach clock {clk_mc clk_fab} {
  foreach group $rows($clock) { puts $out [format "%-8s %-26s %9.1f" $clock $group $derated($clock,$group)] }
}

puts $out "\nFAST CORNER (information)\n"
puts -nonewline $out [read_text $fast_section]
puts $out "\nWORST ENABLE PATHS\nThe worst regional gate enable and the worst of the other gates' enables"
puts -nonewline $out $enable_paths
close $out

# SUMMARY
write_text [file join $reports trunk_summary.txt] "[join $lines \n]\n"
puts [join $lines \n]
exit [expr {$failed ? 1 : 0}]
