source [file join [file dirname [info script]] common.tcl]

# ROUTED CHECKPOINT
# The edits are made in one mode's constraints, and only the nets that they
# touch are routed again, so the rest of the layout stays as signed off.
set ::clock_tree_built 1
set input [setting ECO_INPUT 8_final.odb]
set output [setting ECO_OUTPUT 9_eco.odb]
set tag [file rootname $output]
read_views
read_db [stage_file $input]
read_constraints [setting ECO_SDC]
set_dont_use [setting DONT_USE]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TIMING ON THE ROUTED WIRES
set extract_name ${tag}_before
source [file join [file dirname [info script]] extract.tcl]
report_timing_summary ${tag}_before

# SETUP ON THE ROUTED WIRES
# Hold repair before routing works on estimated wires, and the delay buffers
# that it leaves on a path can outlast their need: on the AHB-Lite read
# paths of the routed top they held 45 to 60 ps of hold slack while setup
# missed by 42 ps. Each delay buffer on the worst path of an endpoint under
# ECO_SETUP_MARGIN is taken out where the hold slack through it, less its own
# delay at the fast corner and a wire allowance, stays at the hold margin.
# Buffers in series are judged one after the other, each on the timing that
# the ones before it left.
set margin [setting ECO_HOLD_MARGIN [setting HOLD_MARGIN 5]]
set recovered_nets {}
set setup_margin [setting ECO_SETUP_MARGIN]
proc recover_setup {setup_margin wire_allowance} {
  set block [ord::get_db_block]
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  set candidates {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} { continue }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || ![regexp {^(hold|eco_hold_)[0-9]+$} [$inst getName]]} { continue }
      if {[$inst getName] ni $candidates} { lappend candidates [$inst getName] }
    }
  }
  puts "eco: [llength $ends] setup endpoints under $setup_margin ps, [llength $candidates] delay buffers on their worst paths"
  set recovered 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set paths [find_timing_paths -path_delay min -corner fast -through $output]
    if {![llength $paths]} {
      puts "eco: $name kept: no hold path through it"
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e12}]
    set arrival_in ""
    set arrival_out ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_full_name $pin] eq [get_full_name $input]} { set arrival_in [get_property $point arrival] }
      if {[get_full_name $pin] eq [get_full_name $output]} { set arrival_out [get_property $point arrival] }
    }
    if {$arrival_in eq "" || $arrival_out eq ""} { error "no arrival at the pins of $name on its hold path" }
    set delay [expr {$arrival_out - $arrival_in}]
    if {$slack - $delay - $wire_allowance < $::margin} {
      puts [format "eco: %s kept: hold slack %.1f ps through it, delay %.1f ps" $name $slack $delay]
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend ::recovered_nets [$net getName] }
    }
    remove_buffers [get_cells $name]
    incr recovered
    puts [format "eco: %s taken out: hold slack %.1f ps through it, delay %.1f ps" $name $slack $delay]
  }
  return $recovered
}
# Taking buffers out of one path can leave another as the worst, so the
# search runs again while it takes anything out.
if {$setup_margin ne ""} {
  set wire_allowance [setting ECO_RECOVERY_ALLOWANCE 3]
  for {set pass 0} {$pass < 4} {incr pass} {
    set recovered [recover_setup $setup_margin $wire_allowance]
    puts "eco: setup pass $pass, $recovered delay buffers taken out"
    if {!$recovered} { break }
  }
  report_timing_summary ${tag}_recovered
}

# HOLD ENDPOINTS ON THE ROUTED WIRES
set ends [find_timing_paths -path_delay min -corner fast -slack_max $margin \
  -group_path_count 100000 -endpoint_path_count 1]
set extracted [dict create]
foreach end $ends {
  set pin [$end pin]
  dict set extracted [get_full_name $pin] [list $pin [expr {[$end slack] * 1e12}]]
  puts [format "eco: hold endpoint %s %.1f ps" [get_full_name $pin] [expr {[$end slack] * 1e12}]]
}
puts "eco: [dict size $extracted] hold endpoints under $margin ps on extracted wires"
if {[dict size $extracted] > [setting ECO_HOLD_LIMIT 200]} {
  error "[dict size $extracted] hold endpoints: more than an ECO should take"
}

# SLEW ON THE ROUTED WIRES
# Buffer trees are kept from repair, so a tree buffer or inverter whose
# loads see more than the limit is sized up here, by as much as its worst
# load's slew asks for. Only the extracted wires show these slews: estimates
# see none of them.
proc slew_drivers_over {target} {
  set drivers [dict create]
  # Sign-off's own extraction reads these slews up to half again as high,
  # so the target sits below its limit.
  set_max_transition $target [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  foreach {-> name limit slew} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { continue }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "CLOCK"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set driver [[$iterm getInst] getName]
      set ratio [expr {$slew / $limit}]
      if {![dict exists $drivers $driver] || [dict get $drivers $driver] < $ratio} {
        dict set drivers $driver $ratio
      }
    }
  }
  set_max_transition [setting ECO_SLEW_LIMIT 320] [current_design]
  puts "eco: [dict size $drivers] drivers of loads over $target ps"
  return $drivers
}
set slew_drivers [dict create]
set slew_target [setting ECO_SLEW_TARGET]
if {$slew_target ne ""} {
  set slew_drivers [slew_drivers_over $slew_target]
}

# PLACES BEFORE THE EDITS
# Unchanged cells are locked through the legalization, so that only new
# cells move and the rest of the routing stays.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set added {}

# BUFFER TREES
# Loads are split by place into clusters of at most ECO_TREE_FANOUT, each
# behind a buffer at its centre, level by level up to the driver.
proc split_cluster {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_cluster [lrange $sorted $half end] $limit]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [$iterm getAvgXY] -> x y
    lappend loads [list $x $y $iterm]
  }
  return $loads
}

# A tree buffer goes to the load nearest its cluster's centre, not to the
# centre itself: a cluster with one far load (the clk_mc selector at the
# south pin) has its centre inside a partition, and the legalizer then drops
# the buffer into the crowded mouth of the centre channel.
proc central_load {cluster} {
  set count [llength $cluster]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 0 }]] / double($count)}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / double($count)}]
  set best ""
  set best_distance 1e30
  foreach item $cluster {
    lassign $item x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
  }
  return $best
}

proc net_tree {net limit cell tag} {
  set cells {}
  set level 0
  while {1} {
    set loads [input_loads $net]
    if {[llength $loads] <= $limit} { break }
    set index 0
    foreach cluster [split_cluster $loads $limit] {
      lassign [central_load $cluster] x y
      set pins [lmap item $cluster { sta::db_to_sta_pin [lindex $item 2] }]
      lappend cells [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${tag}_buffer_${level}_$index -net_name ${tag}_${level}_$index]
      incr index
    }
    puts "eco: tree $tag level $level, $index buffers"
    incr level
  }
  return $cells
}

foreach port [setting ECO_TREE_PORTS] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(INV|BUF)} [$master getName]]} { continue }
    foreach out [[$iterm getInst] getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} { continue }
      set net [$out getNet]
      set fanout [llength [input_loads $net]]
      puts "eco: $port drives [$net getName] through [[$iterm getInst] getName], $fanout loads"
      set added [concat $added [net_tree $net [setting ECO_TREE_FANOUT] [setting ECO_TREE_BUFFER] ${port}_eco_tree]]
    }
  }
}

# PORT BUFFERS
# Each listed port meets one buffer beside its pin, which drives what the
# port drove.
foreach port [setting ECO_PORT_BUFFERS] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set pins [lmap item [input_loads [$bterm getNet]] { sta::db_to_sta_pin [lindex $item 2] }]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend added [insert_buffer -buffer_cell [setting ECO_PORT_BUFFER_CELL] -load_pins $pins -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port]
  puts "eco: port buffer on $port before [llength $pins] pins"
}

# REPEATERS
# Below each listed port, on its net and on the nets of the buffers and
# inverters that it drives, a load farther than ECO_REPEAT_DISTANCE from its
# driver gets a buffer of its own halfway, since a wider driver does not
# sharpen the far end of so long a wire.
proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] -> x y; return [list $x $y] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

# A wire to the clk_mc selector at the south pin crosses the partitions, so
# its halfway point lies over one, and the legalizer would take a repeater
# there into the crowded channel between them.
proc over_block {x y} {
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}

set repeat_distance [setting ECO_REPEAT_DISTANCE]
set repeat_count 0
foreach port [expr {$repeat_distance eq "" ? {} : [setting ECO_REPEAT_PORTS]}] {
  set nets [list [[$block findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets] && $index < 8} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { continue }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  foreach net $nets {
    lassign [driver_xy $net] driver_x driver_y
    foreach item [input_loads $net] {
      lassign $item x y iterm
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$distance <= $repeat_distance} { continue }
      set middle [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
      if {[over_block {*}$middle]} {
        puts [format "eco: no repeater before %s/%s, whose halfway point lies over a block" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        continue
      }
      lappend added [insert_buffer -buffer_cell [setting ECO_REPEAT_BUFFER] -load_pins [list [sta::db_to_sta_pin $iterm]] \
        -location $middle -buffer_name eco_repeat_$repeat_count -net_name eco_repeat_$repeat_count]
      puts [format "eco: repeater on %s before %s/%s, %.0f um from its driver" [$net getName] \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance]
      incr repeat_count
    }
  }
}

# SIZING FOR SLEW
proc sized_up {master ratio} {
  if {![regexp {^(BUF|INV)x([0-9]+)(f?)_(.*)$} [$master getName] -> kind size fast suffix]} { return "" }
  set ladder [dict get {BUF {2 3 4 5 8 10 12f 16f 24} INV {1 2 3 4 5 6 8 11 13}} $kind]
  set wanted [expr {$size * $ratio * 1.5}]
  foreach step $ladder {
    if {[string trimright $step f] < $wanted} { continue }
    set next [[ord::get_db] findMaster ${kind}x${step}_$suffix]
    if {$next ne "NULL"} { return $next }
  }
  return [[ord::get_db] findMaster ${kind}x[lindex $ladder end]_$suffix]
}

# A driver already at the top of its ladder is left as it is, and its
# slew is the scan stage's to mend by shorter nets.
proc size_for_slew {drivers} {
  set block [ord::get_db_block]
  set resized 0
  dict for {name ratio} $drivers {
    set inst [$block findInst $name]
    set next [sized_up [$inst getMaster] $ratio]
    if {$next eq "" || $next eq "NULL"} {
      puts "eco: slew left behind $name ([[$inst getMaster] getName])"
      continue
    }
    if {[$next getName] eq [[$inst getMaster] getName]} {
      puts [format "eco: slew left behind %s, already %s, for a slew %.2f times the limit" $name [$next getName] $ratio]
      continue
    }
    puts [format "eco: %s %s to %s for a slew %.2f times the limit" $name [[$inst getMaster] getName] [$next getName] $ratio]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells [get_full_name [sta::db_to_sta_inst $inst]]] [get_lib_cells */[$next getName]]
    set inst [$block findInst $name]
    $inst setDoNotTouch $kept
    $inst setPlacementStatus PLACED
    incr resized
  }
  return $resized
}
size_for_slew $slew_drivers

# A driver sized up loads the driver ahead of it, so the slews are read
# again until none is over the target (run top-26: the scan_mode tree's
# first level grew, and its root inverter then drove 0.45 ns in sign-off).
if {$slew_target ne ""} {
  for {set pass 2} {$pass <= 4} {incr pass} {
    set more [slew_drivers_over $slew_target]
    if {![dict size $more] || ![size_for_slew $more]} { break }
  }
}

# HOLD
# Slack is read once on the extracted wires. Each added buffer's effect is
# then measured on estimated wires, against the same estimate before any
# change, so that the estimate's own error cancels.
proc hold_ps {pin} {
  set paths [find_timing_paths -path_delay min -to $pin -corner fast]
  if {![llength $paths]} { error "no hold path to [get_full_name $pin]" }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}
# A delay buffer goes in front of the first cell after the port where an
# endpoint's path comes from a port through buffers alone, and in front of
# the endpoint otherwise. The scan inputs of the partitions sit at the mouths
# of the channels, beside the clock branch, where any net routed again
# breaks spacing; near the ports only short nets change.
proc insertion_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set load $iterm
  while {1} {
    set net [$load getNet]
    if {[llength [$net getBTerms]]} { return [sta::db_to_sta_pin $load] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return $pin }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return $pin }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} { lappend inputs $other }
    }
    if {[llength $inputs] != 1} { return $pin }
    set load [lindex $inputs 0]
  }
}

proc pin_place {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

estimate_parasitics -placement
set estimated [dict create]
dict for {name item} $extracted { dict set estimated $name [hold_ps [lindex $item 0]] }
set cell [setting ECO_HOLD_BUFFER]
set count 0
for {set round 0} {$round < [setting ECO_HOLD_ROUNDS 12]} {incr round} {
  set low {}
  dict for {name item} $extracted {
    lassign $item pin slack
    set now [expr {$slack + [hold_ps $pin] - [dict get $estimated $name]}]
    if {$now < $margin} { lappend low [list $name $pin $now] }
  }
  puts "eco: hold round $round, [llength $low] endpoints under $margin ps"
  if {![llength $low]} { break }
  set targets {}
  foreach item $low {
    lassign $item name pin now
    set target [insertion_pin $pin]
    if {[get_full_name $target] in $targets} { continue }
    lappend targets [get_full_name $target]
    lappend added [insert_buffer -buffer_cell $cell -load_pins [list $target] -location [pin_place $target] \
      -buffer_name eco_hold_$count -net_name eco_hold_$count]
    incr count
  }
  estimate_parasitics -placement
}
puts "eco: $count hold buffers"
foreach item $low {
  lassign $item name pin now
  puts [format "eco: hold left at %s: %.1f ps" $name $now]
}

# LEGAL PLACES FOR THE NEW CELLS
join_groups
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "eco: [llength $added] cells added"
foreach inst $added {
  if {[catch {$inst getMaster}]} { set inst [sta::sta_to_db_inst $inst] }
  lassign [$inst getLocation] x y
  puts [format "eco: added %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# WIRES TO REDO
# A net whose pins moved or changed loses its wires, so that the router
# draws it again.
global_route -start_incremental
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach name $recovered_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER] \
  -output_drc [report_file $tag.drc.rpt] -verbose 1
set fault_report $tag.drc.rpt
source [file join [file dirname [info script]] route_faults.tcl]
filler_placement [setting FILL_CELLS]
global_connect
check_placement
check_antennas -report_file [report_file $tag.antenna.txt]

# NETLIST NAMES, as in the final stage
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} { continue }
  $net rename ${name}_net
  incr renamed
}
puts "eco: nets renamed apart from instances: $renamed"

save_stage $output
write_verilog [stage_file $tag.v]

set extract_name $tag
source [file join [file dirname [info script]] extract.tcl]
report_timing_summary $tag
