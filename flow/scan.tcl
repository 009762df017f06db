source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc iterm_of {inst pin} {
  return [$inst findITerm $pin]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "net $name exists" }
  return $net
}

# The net that an output pin drives, made if the pin drives nothing yet
proc output_net {inst pin} {
  set iterm [iterm_of $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS
# Each flop with a scan twin is made again as that twin on the same nets and
# in the same placement group, because the two masters' pins differ and odb
# swaps only alike masters.
set scan_enable_net [port_net [setting SCAN_ENABLE]]
set twin [dict create]
foreach pair [setting SCAN_MAP] {
  lassign [split $pair :] plain scan
  dict set twin $plain $scan
}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([^_]+)_(.*)$} [$master getName] -> base suffix]} { continue }
  if {![dict exists $twin $base]} { continue }
  set scan_master [$db findMaster [dict get $twin $base]_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { lappend nets $pin [[iterm_of $inst $pin] getNet] }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} { $group addInst $flop }
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [iterm_of $flop $pin] connect $net }
  }
  [iterm_of $flop SE] connect $scan_enable_net
  lappend scan_flops $flop
}
global_connect
puts "scan flops: [llength $scan_flops]"

# FIRST PLACEMENT
# Chains are stitched by location, so the cells need rough places first.
global_placement -density [setting PLACE_DENSITY]

# CLOCK DOMAINS
# A flop belongs to the port that clocks it, traced back through buffers,
# inverters and clock gates; at a clock multiplexer the input from a port
# that has planned chains wins over the scan clock and the select.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    set clock_pins {}
    foreach iterm $inputs {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend clock_pins $iterm }
    }
    if {[llength $clock_pins] == 1} {
      set net [[lindex $clock_pins 0] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      foreach iterm $inputs {
        set root [clock_root [$iterm getNet]]
        if {$root in [setting SCAN_CHAINS]} { return $root }
      }
      return ""
    }
  }
  return ""
}

set domains [dict create]
foreach flop $scan_flops {
  set root [clock_root [[iterm_of $flop CLK] getNet]]
  dict lappend domains $root $flop
}
dict for {root flops} $domains { puts "clock domain $root: [llength $flops] flops" }

# CHAINS
# A domain's flops are cut into as many vertical strips of equal count as it
# has chains. Each chain runs down the west half of its strip and back up the
# east half, so that it starts and ends near the north edge, where the scan
# ports are. A strip wider than SCAN_LANE_WIDTH is walked in lanes of that
# width instead, down one and up the next, so that no link crosses the strip
# sideways: at the top a strip spans four columns of register files, over
# which little room is left for wires that run east and west.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_strip {flops} {
  set located [lmap flop $flops { concat [location $flop] [list $flop] }]
  set by_x [lsort -integer -index 0 $located]
  set lane_width [setting SCAN_LANE_WIDTH]
  if {$lane_width ne ""} {
    set lane_width [expr {round($lane_width * [[ord::get_db_block] getDefUnits])}]
    set west_x [lindex $by_x 0 0]
    set lanes [dict create]
    foreach item $by_x { dict lappend lanes [expr {([lindex $item 0] - $west_x) / $lane_width}] $item }
    set order {}
    set down 1
    foreach lane [lsort -integer [dict keys $lanes]] {
      set members [dict get $lanes $lane]
      set order [concat $order [expr {$down ? [lsort -integer -decreasing -index 1 $members] : [lsort -integer -index 1 $members]}]]
      set down [expr {!$down}]
    }
    return [lmap item $order { lindex $item 2 }]
  }
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 1 [lrange $by_x $half end]]
  return [lmap item [concat $west $east] { lindex $item 2 }]
}

set chain_domains [setting SCAN_CHAINS]
set chains [dict create]
dict for {root flops} $domains {
  set indexes [lsearch -all -exact $chain_domains $root]
  if {![llength $indexes]} { error "no scan chain is planned for the clock domain '$root' ([llength $flops] flops)" }
  set located [lsort -integer -index 0 [lmap flop $flops { concat [location $flop] [list $flop] }]]
  set count [llength $indexes]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * [llength $located] / $count}]
    set last [expr {($strip + 1) * [llength $located] / $count - 1}]
    set members [lmap item [lrange $located $first $last] { lindex $item 2 }]
    dict set chains [lindex $indexes $strip] [order_strip $members]
  }
}

# A chain must not end on the first stage of a synchronizer, whose input is
# asynchronous in function: the last such flop moves ahead of a plain one.
proc avoid_last {order} {
  set pattern [setting SCAN_NEVER_LAST]
  if {$pattern eq ""} { return $order }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $pattern [[lindex $order $index] getName]]} { break }
  }
  if {$index < 0} { error "every flop of a chain matches $pattern" }
  set plain [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $plain]]
}

# STITCH
set scan_buffer [setting SCAN_BUFFER]
set buffer_master [$db findMaster $scan_buffer]
set report [open [report_file scan_chains.txt] w]
for {set chain 0} {$chain < [llength $chain_domains]} {incr chain} {
  if {![dict exists $chains $chain]} { error "scan chain $chain has no flops" }
  set order [avoid_last [dict get $chains $chain]]
  set port_index [expr {$chain + [setting SCAN_PORT_OFFSET 0]}]
  set previous [port_net "[setting SCAN_IN]\[$port_index\]"]
  foreach flop $order {
    [iterm_of $flop SI] connect $previous
    set previous [output_net $flop QN]
  }

  # The port loses its tie cell and gets a buffer from the last flop.
  set out_net [port_net "[setting SCAN_OUT]\[$port_index\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [iterm_of $buffer A] connect $previous
  [iterm_of $buffer Y] connect $out_net
  $buffer setDoNotTouch 1
  lassign [location [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "chain $chain domain [lindex $chain_domains $chain] length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  foreach flop $order { puts $report "  [$flop getName]" }
}
close $report
global_connect

# SCAN ENABLE TREE
# Loads are split by place into clusters of at most SCAN_ENABLE_FANOUT, each
# behind a buffer at its centre, level by level up to the port. A cluster
# wider or taller than span (in database units, where one is given) is split
# as well.
proc split_cluster {items limit {span ""}} {
  if {[llength $items] < 2} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$span ne "" && max($width, $height) > $span}]
  if {[llength $items] <= $limit && !$wide} { return [list $items] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_cluster [lrange $sorted $half end] $limit $span]]
}

# Loads south of the blocks' row (the regional gates in the south strip) are
# clustered apart from the rest at the first level. Mixed with loads north of the row, their
# cluster's buffer landed over a partition, and the repeaters of its long
# wires all went into the middle channel's mouth.
proc split_bands {items} {
  set bottom {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend bottom [[$inst getBBox] yMin] }
  }
  if {![llength $bottom]} { return [list $items] }
  set bottom [tcl::mathfunc::min {*}$bottom]
  set south {}
  set north {}
  foreach item $items {
    if {[lindex $item 1] < $bottom} { lappend south $item } else { lappend north $item }
  }
  return [lsearch -all -inline -not -exact [list $south $north] {}]
}

# Loads of a net's inputs, with their places
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [$iterm getAvgXY] -> x y
    lappend loads [list $x $y $iterm]
  }
  return $loads
}

# Builds the tree below one net, naming its buffers and nets after tag. The
# first level drives the loads, in clusters no wider or taller than span um
# where one is given; the levels above it drive longer wires, take
# SCAN_TREE_UPPER_BUFFER where one is set, and gather at most upper_limit
# buffers each.
proc net_tree {net limit tag {span ""} {upper_limit ""}} {
  set dbu [$::block getDefUnits]
  if {$span ne ""} { set span [expr {round($span * $dbu)}] }
  if {$upper_limit eq ""} { set upper_limit $limit }
  set tree {}
  set level 0
  while {1} {
    set loads [input_loads $net]
    set level_limit [expr {$level == 0 ? $limit : $upper_limit}]
    set level_span [expr {$level == 0 ? $span : ""}]
    if {[llength [split_cluster $loads $level_limit $level_span]] == 1 && [llength $loads] <= $level_limit} { break }
    set buffer_cell [expr {$level == 0 ? [setting SCAN_BUFFER] : [setting SCAN_TREE_UPPER_BUFFER [setting SCAN_BUFFER]]}]
    set bands [expr {$level == 0 ? [split_bands $loads] : [list $loads]}]
    set clusters {}
    foreach band $bands { lappend clusters {*}[split_cluster $band $level_limit $level_span] }
    set index 0
    foreach cluster $clusters {
      set x [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 0 }]] / [llength $cluster] / double($dbu)}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / [llength $cluster] / double($dbu)}]
      set pins [lmap item $cluster { sta::db_to_sta_pin [lindex $item 2] }]
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${tag}_buffer_${level}_$index -net_name ${tag}_${level}_$index]
      lappend tree $buffer
      if {$span ne ""} {
        set inst [$::block findInst [get_full_name $buffer]]
        odb::dbIntProperty_create $inst repeat_x [expr {round($x * $dbu)}]
        odb::dbIntProperty_create $inst repeat_y [expr {round($y * $dbu)}]
      }
      incr index
    }
    puts "$tag level $level: [llength $clusters] buffers"
    incr level
  }
  return $tree
}

# One root buffer beside the port drives the tree's last level.
proc port_root {port cell tag} {
  set net [port_net $port]
  set dbu [$::block getDefUnits]
  set box [[$::block findBTerm $port] getBBox]
  set pins [lmap item [input_loads $net] { sta::db_to_sta_pin [lindex $item 2] }]
  return [insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name ${tag}_root -net_name ${tag}_root]
}

proc port_tree {port limit tag} {
  set tree [net_tree [port_net $port] $limit $tag]
  lappend tree [port_root $port [setting SCAN_BUFFER] $tag]
  return $tree
}

set tree [port_tree [setting SCAN_ENABLE] [setting SCAN_ENABLE_FANOUT] scan_enable]

# TEST MODE TREES
# A listed test port (scan_mode) reaches its loads through an inverter or a
# buffer at the port; the net behind it gets a tree, and the port a strong
# buffer of its own, since its wires cross the die to the clock selectors.
# The tree's loads are spread over the whole north strip, so its first level
# is clustered by span as well as by count, and the levels above it pair up.
# Clusters of eight by count alone spanned up to 210 um, whose far loads
# read 0.37 ns of slew in sign-off behind a BUFx24 (run top-27). Its buffers
# keep their points as the repeaters below do, since global placement drew
# them along their chains, up to 100 um from their loads.
foreach port [setting SCAN_MODE_TREE_PORTS] {
  foreach iterm [[port_net $port] getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]]} { continue }
    foreach out [[$iterm getInst] getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} { continue }
      set tree [concat $tree [net_tree [$out getNet] [setting SCAN_MODE_TREE_FANOUT] ${port}_tree \
        [setting SCAN_MODE_TREE_SPAN] [setting SCAN_MODE_TREE_UPPER_FANOUT]]]
    }
  }
  lappend tree [port_root $port [setting SCAN_MODE_PORT_BUFFER [setting SCAN_BUFFER]] $port]
}

# REPEATERS
# On every net of these trees, a load farther than SCAN_REPEAT_DISTANCE from
# its driver gets a chain of evenly spaced buffers, so that no stretch of
# the wire is longer than that. One buffer halfway left stretches of over
# 100 um, whose far ends read up to 475 ps of slew at SS on the routed top.
# A point over a block is moved to the block's nearer side edge, into the
# channel beside it. Each repeater keeps its point as a property, to which
# the placement stage returns it.
proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] -> x y; return [list $x $y] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has no driver"
}

proc off_blocks {x y} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} { continue }
    set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 1000 : [$box xMax] + 1000}]
  }
  return [list $x $y]
}

# A point a fraction of the way along the path that leaves the driver
# upright and then runs across at the load's height. Points on the straight
# line from the roots at the north pins stood in the band of port buffers
# along the edge, where hold repair then found no room.
proc path_point {from_x from_y to_x to_y fraction} {
  set rise [expr {abs($to_y - $from_y)}]
  set along [expr {$fraction * ($rise + abs($to_x - $from_x))}]
  if {$along <= $rise} {
    return [list $from_x [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]]
  }
  set across [expr {$along - $rise}]
  return [list [expr {$from_x + ($to_x > $from_x ? $across : -$across)}] $to_y]
}

set repeat_distance [setting SCAN_REPEAT_DISTANCE]
if {$repeat_distance ne ""} {
  set dbu [$block getDefUnits]
  set repeats 0
  set tree_nets {}
  foreach buffer $tree {
    set inst [$block findInst [get_full_name $buffer]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend tree_nets [$iterm getNet] }
    }
  }
  foreach net $tree_nets {
    lassign [driver_xy $net] driver_x driver_y
    foreach item [input_loads $net] {
      lassign $item x y iterm
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      set stretches [expr {int(ceil($distance / $repeat_distance))}]
      if {$stretches < 2} { continue }
      set target [sta::db_to_sta_pin $iterm]
      for {set step [expr {$stretches - 1}]} {$step >= 1} {incr step -1} {
        lassign [off_blocks {*}[path_point $driver_x $driver_y $x $y [expr {double($step) / $stretches}]]] point_x point_y
        set repeater [insert_buffer -buffer_cell [setting SCAN_REPEAT_BUFFER [setting SCAN_BUFFER]] \
          -load_pins [list $target] -location [list [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}]] \
          -buffer_name scan_repeat_$repeats -net_name scan_repeat_$repeats]
        lappend tree $repeater
        set repeater_inst [$block findInst [get_full_name $repeater]]
        odb::dbIntProperty_create $repeater_inst repeat_x [expr {round($point_x)}]
        odb::dbIntProperty_create $repeater_inst repeat_y [expr {round($point_y)}]
        set target [sta::db_to_sta_pin [$repeater_inst findITerm A]]
        incr repeats
      }
    }
  }
  puts "scan tree repeaters: $repeats"
}

# RESET TREES
# An asynchronous reset that crosses the die gets a tree of its own as well,
# since repair strings its loads on one chain of buffers.
foreach port [setting RESET_TREE_PORTS] {
  set tree [concat $tree [port_tree $port [setting RESET_TREE_FANOUT] [string map {_n ""} $port]]]
}

# Later placement and repair would take the tree apart as inner buffers.
set_dont_touch $tree

save_stage 4_scan.odb
