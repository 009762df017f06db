set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

proc um {value} { expr {round($value * $::dbu)} }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no driver"
}

proc new_cell {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient R0
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at (x, y) driven by net from, returning the net that it drives
proc trunk_buffer {name master from x y} {
  set inst [new_cell $name $master $x $y]
  [$inst findITerm A] connect $from
  set out [new_net $name]
  [$inst findITerm Y] connect $out
  $inst setDoNotTouch 1
  lappend ::trunk_all $out
  return $out
}

set trunk_all {}

# The root of a clock: the output of its scan selector, which takes the port
proc clock_root {port} {
  set pin_net [[$::block findBTerm $port] getNet]
  foreach iterm [$pin_net getITerms] {
    set inst [$iterm getInst]
    set out [driver_of_inst $inst]
    if {$out ne ""} { return [list $inst [$out getNet]] }
  }
  error "no clock selector on $port"
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# COLUMNS
# Each tap lies under the centre of its partition, found where it is placed.
set partition [$db findMaster mc_channel]
set column_centres [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} { continue }
  regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel
  set box [$inst getBBox]
  dict set column_centres $channel [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
proc column_centre {channel} { dict get $::column_centres $channel }
set pitch [expr {[column_centre 1] - [column_centre 0]}]
set middle_x [expr {([column_centre 3] + [column_centre 4]) / 2.0}]

# The trunk runs along the middle of the south strip, below the regional
# gates' boxes' centres.
set trunk_y [expr {$core_y + [setting SOUTH_STRIP] / 2.0}]
set trunk_master [setting TRUNK_BUFFER]

# CLK_MC ROOT
# The scan selector sits at the clk_mc pin, and its net feeds two buffers:
# the trunk's root and the branch to the top's own registers.
lassign [clock_root clk_mc] selector root_net
$selector setLocation [um [expr {$middle_x - 1.0}]] [um [expr {$core_y + 0.3}]]
$selector setPlacementStatus PLACED

set gates {}
set others {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} { continue }
  set inst [$iterm getInst]
  if {[regexp {\.u_regional_gate\.u_icg$} [$inst getName]]} {
    regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel
    dict set gates $channel $iterm
  } else {
    lappend others $iterm
  }
}
if {[dict size $gates] != 8} { error "found [dict size $gates] regional gates on [$root_net getName]" }

# The regional gate drives the partition's clock pin, and the smallest gate
# of the wrapper took 77 ps there at SS, so it is sized up.
dict for {channel iterm} $gates {
  [$iterm getInst] swapMaster [$db findMaster [setting REGIONAL_GATE_CELL]]
}
foreach iterm [concat [dict values $gates] $others] { $iterm disconnect }

# TRUNK
# A balanced binary tree from the middle of the strip: the root, one buffer
# at each quarter, one between each pair of columns, and the regional gate at
# each column's centre, so that every tap sees the same wire length and load.
set trunk_root [trunk_buffer clk_mc_trunk_root $trunk_master $root_net $middle_x $trunk_y]
set trunk_nets [list $trunk_root]
foreach half {0 1} {
  set half_x [expr {$middle_x + ($half ? 2 : -2) * $pitch}]
  set half_net [trunk_buffer clk_mc_trunk_$half $trunk_master $trunk_root $half_x $trunk_y]
  lappend trunk_nets $half_net
  foreach quarter {0 1} {
    set pair [expr {4 * $half + 2 * $quarter}]
    set pair_x [expr {($half_x + ($quarter ? 1 : -1) * $pitch)}]
    set pair_net [trunk_buffer clk_mc_trunk_$half$quarter $trunk_master $half_net $pair_x $trunk_y]
    lappend trunk_nets $pair_net
    foreach channel [list $pair [expr {$pair + 1}]] {
      [dict get $gates $channel] connect $pair_net
    }
  }
}

# BRANCH
# The top's own clk_mc registers, the enable registers beside the gates and
# the register files' clk_mc pins hang from a branch that leaves the root and
# rises through the middle channel to the north strip, where the tree
# builder takes it. The builder gives the register files a tree of their
# own, which reaches them ahead of the registers: their data pins need 50 ps
# of hold, and much of their data comes from registers on the same clock.
set branch_start [trunk_buffer clk_mc_branch_0 $trunk_master $root_net [expr {$middle_x + 1.0}] $trunk_y]
set partition_top [expr {$core_y + [setting SOUTH_STRIP] + double([$partition getHeight]) / $dbu}]
set branch_net [trunk_buffer clk_mc_branch_1 $trunk_master $branch_start $middle_x [expr {$partition_top + 1.0}]]
foreach iterm $others { $iterm connect $branch_net }
lappend trunk_nets $branch_start

# CLK_FAB ROOT
# The clk_fab selector sits at its pin in the middle of the north edge.
set core_top [expr {double([$core yMax]) / $dbu}]
lassign [clock_root clk_fab] fab_selector fab_root
$fab_selector setLocation [um [expr {$middle_x - 1.0}]] [um [expr {$core_top - 1.0}]]
$fab_selector setPlacementStatus PLACED

# The selectors were the slowest cells of both clocks' paths (64 and 78 ps
# at SS), so they take their cell's SLVT flavour.
foreach inst [list $selector $fab_selector] {
  set fast [$db findMaster [regsub {_(R|L|SL)$} [[$inst getMaster] getName] _SL]]
  if {$fast eq "NULL"} { error "no SLVT flavour of [[$inst getMaster] getName]" }
  $inst swapMaster $fast
}

# PORT BUFFERS
# Each clock pin meets one buffer beside it, ahead of its selector, so the
# pin sees the same load as every other port.
foreach {port selector_inst} [list clk_mc $selector clk_fab $fab_selector] {
  set bterm [$block findBTerm $port]
  set pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [sta::db_to_sta_pin $iterm] }
  }
  lassign [$selector_inst getLocation] x y
  set buffer [insert_buffer -buffer_cell [setting CLOCK_PORT_BUFFER] -load_pins $pins \
    -location [list [expr {double($x) / $dbu - 2.0}] [expr {double($y) / $dbu}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port]
  set_dont_touch $buffer
}

# SCAN CLOCK
# scan_clk comes in at the middle of the north edge and reaches both
# selectors. Each gets a buffer beside it, so that the wire across the die
# drives one input, not the selector's two pins.
set scan_net [[$block findBTerm scan_clk] getNet]
foreach {tag inst} [list clk_mc $selector clk_fab $fab_selector] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $scan_net} { lappend pins [sta::db_to_sta_pin $iterm] }
  }
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell [setting TRUNK_BUFFER] -load_pins $pins \
    -location [list [expr {double($x) / $dbu - 2.0}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_clk_buffer_$tag -net_name scan_clk_$tag]
  set_dont_touch $buffer
}

# SCAN_MODE AT THE CLK_MC SELECTOR
# The scan stage builds the scan_mode tree while the clk_mc selector stands
# in the north strip beside the clk_fab selector, so its select inputs hang
# at the ends of wires of over 200 um once it stands at the south pin
# (0.335 ns of slew in run top-26). Each select input gets repeaters at most
# SCAN_REPEAT_DISTANCE apart, on the path across from its driver to the
# middle channel and down the channel.
proc from_port {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set inst [driver_of_inst_net $net]
    if {$inst eq "" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

proc driver_of_inst_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set repeat_distance [setting SCAN_REPEAT_DISTANCE]
lassign [$selector getLocation] selector_x selector_y
set select_repeaters {}
set select_inputs 0
foreach iterm [$selector getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
  set net [$iterm getNet]
  set scan_port ""
  foreach port [setting SCAN_MODE_TREE_PORTS] {
    if {[from_port $net $port]} { set scan_port $port }
  }
  if {$scan_port eq ""} { continue }
  incr select_inputs
  lassign [[driver_of $net] getAvgXY] -> driver_x driver_y
  set across [expr {abs($selector_x - $driver_x)}]
  set down [expr {abs($driver_y - $selector_y)}]
  set stretches [expr {int(ceil(($across + $down) / double($dbu) / $repeat_distance))}]
  set target [sta::db_to_sta_pin $iterm]
  for {set step [expr {$stretches - 1}]} {$step >= 1} {incr step -1} {
    set along [expr {($across + $down) * double($step) / $stretches}]
    if {$along <= $across} {
      set x [expr {$driver_x + ($selector_x > $driver_x ? $along : -$along)}]
      set y $driver_y
    } else {
      set x $selector_x
      set y [expr {$driver_y - ($along - $across)}]
    }
    set name clk_mc_select_repeat_[llength $select_repeaters]
    set repeater [insert_buffer -buffer_cell [setting SCAN_REPEAT_BUFFER] -load_pins [list $target] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name]
    set target [sta::db_to_sta_pin [[$block findInst [get_full_name $repeater]] findITerm A]]
    lappend select_repeaters $repeater
  }
}
# Repair must leave the chains as built; a buffer under dont_touch takes no
# repeater in front of it, so they are held once all stand.
if {[llength $select_repeaters]} { set_dont_touch $select_repeaters }
if {[llength [setting SCAN_MODE_TREE_PORTS]] && !$select_inputs} {
  error "the clk_mc selector [$selector getName] has no input from [setting SCAN_MODE_TREE_PORTS]"
}
puts "clk_mc selector: [llength $select_repeaters] repeaters on $select_inputs select inputs"

# NON-DEFAULT RULE
# The trunk runs at double width and spacing, as the plan asks.
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M4:M7 *2}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

puts [format "clk_mc trunk: root at %.1f um, taps at %s um, %d sinks on the branch" \
  $middle_x [join [lmap channel {0 1 2 3 4 5 6 7} {format %.1f [column_centre $channel]}] ", "] [llength $others]]

# TREES
# The builder takes the branch and clk_fab with every net behind their clock
# gates, and leaves the trunk and the regional gates' outputs alone.
# A gate with few registers drives them without a tree, so that they see the
# clock one gate's delay after the others. A larger gate gets a tree, and its
# clock pin is hung higher up the tree afterwards (see GATED TREES below).
# Hanging the many small gates higher as well loaded the upper levels and
# made every register later.
set tree_roots [list $branch_net $fab_root]
set tree_nets $tree_roots
set raised_gates {}
set large_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  if {[[$inst findITerm CLK] getNet] ni $tree_roots} { continue }
  set gated [[$inst findITerm GCLK] getNet]
  if {[llength [$gated getITerms]] - 1 > [setting GATE_TREE_MIN_SINKS]} {
    lappend tree_nets $gated
    lappend large_gates $inst
  } else {
    lappend raised_gates [list $inst [setting SMALL_GATE_LEVELS_UP]]
  }
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -buf_list [setting CTS_BUFFERS] \
  -root_buf [setting CTS_ROOT_BUFFER] -max_skew [setting CTS_MAX_SKEW] {*}[setting CTS_OPTIONS]

# CLK_FAB ROOT BUFFER
# The builder puts clk_fab's root buffer at the middle of the sinks, about
# 40 um south of the selector, whose slow output then drives that wire
# (56 ps at SS in run top-23). The buffer moves beside the selector, so that
# the selector drives one pin and the buffer the wire. It goes east of the
# selector: the port buffers and the scan_mode tree's root stand west of it.
lassign [$fab_selector getLocation] x y
foreach iterm [$fab_root getITerms] {
  if {[$iterm isOutputSignal]} { continue }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { continue }
  $inst setLocation [expr {$x + [um 3.0]}] $y
  puts "clk_fab root buffer [$inst getName] east of the selector"
}

# Every net below a root, through buffers and clock gates
proc tree_nets_below {net} {
  set found [list $net]
  set index 0
  while {$index < [llength $found]} {
    set current [lindex $found $index]
    incr index
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|CLKBUF|HB|ICG|INV)} $master]} { continue }
      set out [driver_of_inst $inst]
      if {$out ne "" && [$out getNet] ni $found} { lappend found [$out getNet] }
    }
  }
  return $found
}

# Nets that clock at least one register
proc leaf_nets {root} {
  set leaves {}
  foreach net [tree_nets_below $root] {
    set sequential 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|ASYNC)} [[[$iterm getInst] getMaster] getName]]} {
        set sequential 1
        break
      }
    }
    if {$sequential} { lappend leaves $net }
  }
  return $leaves
}

# The input net of the buffer that drives a net
proc parent_net {net} {
  set driver [[driver_of $net] getInst]
  set input [$driver findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
  return [$input getNet]
}

foreach gate $raised_gates {
  lassign $gate inst levels
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set up [parent_net $net]
    if {$up eq $net || [$up isDoNotTouch]} { break }
    set net $up
  }
  $clock_pin disconnect
  $clock_pin connect $net
}
puts "clock gates hung higher: [llength $raised_gates]"

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins of the flip-flops on these nets
proc flop_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|ASYNC)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $pins
}

# Nets below a root through buffers and inverters, but not through gates
proc ungated_nets_below {net} {
  set found [list $net]
  set index 0
  while {$index < [llength $found]} {
    set current [lindex $found $index]
    incr index
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CLKBUF|HB|INV)} [[$inst getMaster] getName]]} { continue }
      set out [driver_of_inst $inst]
      if {$out ne "" && [$out getNet] ni $found} { lappend found [$out getNet] }
    }
  }
  return $found
}

proc driver_arrival {net} {
  return [get_property [sta::db_to_sta_pin [driver_of $net]] arrival_max_rise]
}

# GATED TREES
# The tree below a large gate adds its own levels to the gate's delay. In
# run top-16 the settings copies behind their gates saw the clock about
# 110 ps after the other top registers, which set the block's clk_mc skew.
# Each large gate's clock pin therefore climbs its root's tree, one level at
# a time, while that brings the mean arrival at its registers closer to the
# mean at the root's ungated registers.
set raised_levels 0
foreach root $tree_roots {
  set target [mean_arrival [flop_pins [ungated_nets_below $root]]]
  set below [tree_nets_below $root]
  foreach inst $large_gates {
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ni $below} { continue }
    set registers [flop_pins [tree_nets_below [[$inst findITerm GCLK] getNet]]]
    if {![llength $registers]} { continue }
    set late [expr {[mean_arrival $registers] - $target}]
    while {$late > 0} {
      set net [$clock_pin getNet]
      set up [parent_net $net]
      if {$up eq $net || $up in $tree_roots || [$up isDoNotTouch]} { break }
      set gain [expr {[driver_arrival $net] - [driver_arrival $up]}]
      if {$gain <= 0 || abs($late - $gain) >= $late} { break }
      $clock_pin disconnect
      $clock_pin connect $up
      set late [expr {$late - $gain}]
      incr raised_levels
    }
    estimate_parasitics -placement
    puts [format "gated tree %s: registers %.1f ps from the ungated mean" [$inst getName] \
      [expr {[mean_arrival $registers] - $target}]]
  }
}
puts "large clock gates: [llength $large_gates], raised by $raised_levels levels in all"

# BRANCH DELAY
# The top's clk_mc registers should see the clock when the partitions'
# registers do: at the regional gate's output plus the partition's own
# latency. Buffers go into the branch at its north end, until the two agree
# within one buffer's delay.
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == mc_channel" *] -filter "name == clk_mc"]
set top_pins {}
foreach net [leaf_nets $branch_net] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(SDF|DFF|ASYNC)} [[[$iterm getInst] getMaster] getName]]} {
      lappend top_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set partition_latency [setting PARTITION_LATENCY]
set delay_master [setting BRANCH_DELAY_BUFFER]
set inserted 0
while 1 {
  set target [expr {[mean_arrival $partition_pins] + $partition_latency}]
  set top [mean_arrival $top_pins]
  puts [format "branch delay: %d buffers, top registers at %.1f ps, partition registers at %.1f ps" $inserted $top $target]
  if {$target - $top < [setting BRANCH_DELAY_STEP] || $inserted >= 40} { break }
  set branch_end [$block findInst clk_mc_branch_1]
  set input [$branch_end findITerm A]
  set from [$input getNet]
  lassign [$branch_end getLocation] x y
  $branch_end setDoNotTouch 0
  $input disconnect
  set net [trunk_buffer clk_mc_branch_delay_$inserted $delay_master $from \
    [expr {double($x) / $dbu - 1.0 - $inserted}] [expr {double($y) / $dbu}]]
  $input connect $net
  $branch_end setDoNotTouch 1
  incr inserted
  estimate_parasitics -placement
}

# Repair must leave the trunk and the branch as built.
foreach net $trunk_all { $net setDoNotTouch 1 }
