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

# HOLD ENDPOINTS ON THE ROUTED WIRES
set margin [setting HOLD_MARGIN 5]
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

# CLOCK PORT BUFFERS
# Each listed clock port meets one buffer beside its pin, which drives what
# the port drove.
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
