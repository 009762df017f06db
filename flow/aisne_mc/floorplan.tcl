set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

set partition [[ord::get_db] findMaster mc_channel]
set macro [[ord::get_db] findMaster fakeregfile_64x64]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set macro_width [expr {double([$macro getWidth]) / $dbu}]
set macro_height [expr {double([$macro getHeight]) / $dbu}]
set gap [setting PARTITION_CHANNEL]
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_near {value grid} { expr {round($value / $grid) * $grid} }
set pitch [snap_up [expr {$partition_width + $gap}] [setting BLOCK_GRID]]
set gap [expr {$pitch - $partition_width}]

proc column_x {channel} { expr {$::core_x + $channel * $::pitch} }

# PARTITIONS
# Channel c sits in column c, counted from the west, above the south strip
# that holds the clk_mc trunk.
set partition_y [expr {$core_y + [setting SOUTH_STRIP]}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} { continue }
  if {![regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel]} { error "no channel in [$inst getName]" }
  place_macro -macro_name [$inst getName] -location [list [column_x $channel] $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# MACROS
# Each column holds its write buffer in the west half and its read buffer in
# the east half, two banks a row. The two macros of a pair face each other
# across a pin channel (the west one mirrored), which holds their data
# registers; the write buffer then feeds wbuf_rd_data at the west of the
# partition's north edge and the read buffer takes rret_data at the east.
# Rows start on the grid of sites and M4 tracks, where the macros' pins are.
set row_y [list [snap_up [expr {$partition_y + $partition_height + [setting NORTH_GAP]}] [setting MACRO_ROW_GRID]]]
lappend row_y [expr {[lindex $row_y 0] + $macro_height + [setting MACRO_CORRIDOR]}]
set pin_channel [setting MACRO_PIN_CHANNEL]

# The ring pins sit on the die's west and east edges beside the macro rows,
# so the outer pairs of columns 0 and 7 stand further in and leave a strip
# for the ring's port buffers.
proc edge_gap {channel side} {
  if {($channel == 0 && $side eq "west") || ($channel == 7 && $side eq "east")} { return [setting RING_BUFFER_STRIP] }
  return [setting MACRO_EDGE_GAP]
}

set pair_width [expr {2 * $macro_width + $pin_channel}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $macro} { continue }
  set name [$inst getName]
  if {![regexp {g_channel\\?\[(\d+)\\?\]\.u_(write|read)_buffer\..*\[(\d+)\\?\]} $name -> channel kind bank]} {
    error "no channel, buffer or bank in $name"
  }
  set row [expr {$bank / 2}]
  set member [expr {$bank % 2}]
  if {$kind eq "write"} {
    set pair_x [expr {[column_x $channel] + [edge_gap $channel west]}]
  } else {
    set pair_x [expr {[column_x $channel] + $partition_width - [edge_gap $channel east] - $pair_width}]
  }
  set x [expr {$pair_x + $member * ($macro_width + $pin_channel)}]
  set orientation [expr {$member == 0 ? "MY" : "R0"}]

  # The pins' M4 squares, 24 nm wide at the west edge, must take a via on an
  # M5 track, so a turned macro has its east edge half a pin off the grid.
  set grid [setting BLOCK_GRID]
  if {$orientation eq "MY"} {
    set x [expr {[snap_near [expr {$x + $macro_width}] $grid] + 0.024 - $macro_width}]
  } else {
    set x [snap_near $x $grid]
  }
  place_macro -macro_name $name -location [list $x [lindex $row_y $row]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# PIN PLAN
proc slice_of {port channels} {
  # Per-channel ports are packed vectors with channel c in slice c.
  if {![regexp {^(.*)\[(\d+)\]$} $port -> base index]} { return -1 }
  set width [llength [get_ports -quiet "$base\[*\]"]]
  if {$width % $channels} { return -1 }
  return [expr {$index / ($width / $channels)}]
}

set north {}
set south {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk_mc clk_fab}} { continue }
  if {[string match dfi_* $name]} {
    dict lappend south [slice_of $name 8] $name
  } elseif {[string match fab_* $name] && $name ne "fab_irq"} {
    dict lappend north [slice_of $name 8] $name
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index] && $index < 32} {
    dict lappend north [expr {$index / 4}] $name
  } elseif {![string match ring_* $name]} {
    dict lappend north control $name
  }
}

# The AHB-Lite, test and reset ports share the middle of the north edge with
# clk_fab; each channel's fabric and DFI slices sit over and under its column.
set middle [expr {$die_width / 2.0}]
set half_control [setting CONTROL_PIN_HALF_WIDTH]
for {set channel 0} {$channel < 8} {incr channel} {
  set from [column_x $channel]
  set to [expr {$from + $partition_width}]
  set north_from [expr {$channel == 4 ? $middle + $half_control : $from}]
  set north_to [expr {$channel == 3 ? $middle - $half_control : $to}]
  set_io_pin_constraint -pin_names [dict get $north $channel] -region [format "top:%.2f-%.2f" $north_from $north_to]
  set_io_pin_constraint -pin_names [dict get $south $channel] -region [format "bottom:%.2f-%.2f" $from $to]
}
set_io_pin_constraint -pin_names [dict get $north control] \
  -region [format "top:%.2f-%.2f" [expr {$middle - $half_control}] [expr {$middle + $half_control}]]

# The ring crosses at the corridor's height, west in and east out.
set corridor_y [expr {[lindex $row_y 0] + $macro_height + [setting MACRO_CORRIDOR] / 2.0}]
set half_ring [setting RING_PIN_HALF_HEIGHT]
set ring_region [format "%.2f-%.2f" [expr {$corridor_y - $half_ring}] [expr {$corridor_y + $half_ring}]]
set_io_pin_constraint -pin_names [lmap port [get_ports ring_in*] {get_full_name $port}] -region left:$ring_region
set_io_pin_constraint -pin_names [lmap port [get_ports ring_out*] {get_full_name $port}] -region right:$ring_region

# Both clock pins sit at the middle of their edges.
place_pin -pin_name clk_mc -layer [setting PIN_LAYER_CLOCK] -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name clk_fab -layer [setting PIN_LAYER_CLOCK] -location [list $middle $die_height] -force_to_die_boundary

place_pins -hor_layers [setting PIN_LAYERS_HORIZONTAL] -ver_layers [setting PIN_LAYERS_VERTICAL] -corner_avoidance 2

# WRITE MASKS
# Every macro writes whole words, so its mask is tied high. Synthesis gives
# all masks on the die one tie cell, whose net would cross every column.
# Each macro gets tie cells of its own instead, which sit beside its pins.
set tie_master [$db findMaster [setting TIE_HIGH_CELL]]
set pins_per_tie [setting MASK_PINS_PER_TIE]
set shared_ties {}
set mask_ties 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $macro} { continue }
  set name [$inst getName]
  for {set bit 0} {$bit < 64} {incr bit} {
    set mask [$inst findITerm "wmask_in\[$bit\]"]
    set net [$mask getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set shared_ties [[$iterm getInst] getName] $net }
      }
      $mask disconnect
    }
    if {$bit % $pins_per_tie == 0} {
      set tie_name "mask_tie[expr {$bit / $pins_per_tie}]_$name"
      set tie [odb::dbInst_create $block $tie_master $tie_name]
      set tie_net [odb::dbNet_create $block $tie_name]
      [$tie findITerm H] connect $tie_net
      incr mask_ties
    }
    $mask connect $tie_net
  }
}
dict for {tie_name net} $shared_ties {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$block findInst $tie_name]
    odb::dbNet_destroy $net
  }
}
puts "write mask tie cells: $mask_ties"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of each clock gate that it infers low. It is
# moved to the scan enable, which holds every gate open in shift.
set scan_enable_net [[$block findBTerm [setting SCAN_ENABLE]] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable_net} { continue }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tie [$iterm getInst] }
  }
  if {$tie eq ""} { error "clock gate [$inst getName] has its test enable on [$net getName]" }
  $test_enable disconnect
  $test_enable connect $scan_enable_net
  incr moved
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "clock gate test enables moved to [setting SCAN_ENABLE]: $moved"

# CHANNEL REGIONS
# Each channel's units stay in its own column, north of its partition, so
# that its fabric port, crossing FIFOs, entry tracker and settings copy lie
# between its fabric pins, its macros and the partition's north edge. In the
# macro rows a column takes only the space between its two macro pairs: the
# pin channels beside the macros are left to the macros' own wires, their
# tie cells and buffers, since over a macro only M6 runs east to west. The
# boxes also leave out the channels between columns, the ring corridor and a
# band under the north edge, which hold the ring stage, the port buffers and
# the buffers of the wires between macros, partitions and ports, and the
# AHB-Lite registers at the middle. The regional gate and its enable
# register sit in the south strip under the partition's clock pin.
set partition_top [expr {$partition_y + $partition_height}]
set corridor_bottom [expr {[lindex $row_y 0] + $macro_height}]
set corridor_top [lindex $row_y 1]
set region_top [expr {$core_top - [setting PORT_BUFFER_BAND]}]
set gate_half_width [expr {[setting REGIONAL_GATE_BOX] / 2.0}]

proc box {region x1 y1 x2 y2} {
  set dbu $::dbu
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

set groups [dict create]
for {set channel 0} {$channel < 8} {incr channel} {
  set x1 [column_x $channel]
  set x2 [expr {$x1 + $partition_width}]
  set between_left [expr {$x1 + [edge_gap $channel west] + $pair_width + [setting MACRO_HALO]}]
  set between_right [expr {$x2 - [edge_gap $channel east] - $pair_width - [setting MACRO_HALO]}]
  set region [odb::dbRegion_create $block channel_$channel]
  box $region $x1 $partition_top $x2 [lindex $row_y 0]
  box $region $between_left [lindex $row_y 0] $between_right $corridor_bottom
  box $region $between_left $corridor_top $between_right [expr {$corridor_top + $macro_height}]
  box $region $x1 [expr {$corridor_top + $macro_height}] $x2 $region_top
  dict set groups $channel [odb::dbGroup_create $region channel_$channel]

  set middle_x [expr {$x1 + $partition_width / 2.0}]
  set region [odb::dbRegion_create $block regional_gate_$channel]
  box $region [expr {$middle_x - $gate_half_width}] $core_y [expr {$middle_x + $gate_half_width}] $partition_y
  dict set groups gate_$channel [odb::dbGroup_create $region regional_gate_$channel]
}

# REGISTER REGION
# The AHB-Lite registers serve every channel and their port sits at the
# middle of the north edge, so they take the middle channel and the middle
# of the ring corridor. They start at the first macro row: in the gap above
# the partitions, the mouth of the middle channel carries the buses of
# partitions 3 and 4, and with the registers there as well the router did
# not settle (runs top-16 and top-20).
set middle_left [expr {[column_x 3] + $partition_width}]
set middle_right [column_x 4]
set half_corridor_box [expr {[setting REGISTER_CORRIDOR_WIDTH] / 2.0}]
set region [odb::dbRegion_create $block registers]
box $region $middle_left [lindex $row_y 0] $middle_right $corridor_bottom
box $region [expr {$middle - $half_corridor_box}] $corridor_bottom [expr {$middle + $half_corridor_box}] $corridor_top
box $region $middle_left $corridor_top $middle_right $region_top
dict set groups registers [odb::dbGroup_create $region registers]

# The two copies of the settings word stand in the corridor half-way out,
# over the channels between columns 1 and 2 and between columns 5 and 6.
set half_copy_box [expr {[setting SETTINGS_COPY_WIDTH] / 2.0}]
foreach {half channel} {west 2 east 6} {
  set copy_x [expr {[column_x $channel] - $gap / 2.0}]
  set region [odb::dbRegion_create $block settings_$half]
  box $region [expr {$copy_x - $half_copy_box}] $corridor_bottom [expr {$copy_x + $half_copy_box}] $corridor_top
  dict set groups settings_$half [odb::dbGroup_create $region settings_$half]
}

# Units by name: each unit of a channel carries the channel's path.
proc unit_of {name} {
  if {[regexp {^g_channel\\?\[(\d+)\\?\]\.} $name -> channel]} { return $channel }
  if {[regexp {^u_ahb_regs\.settings_(west|east)} $name -> half]} { return settings_$half }
  if {[string match u_ahb_regs.* $name]} { return registers }
  return ""
}

set members [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $partition || $master eq $macro} { continue }
  set name [$inst getName]
  set unit [unit_of $name]
  if {$unit eq ""} {
    lappend unnamed $inst
    continue
  }
  if {[regexp {\.u_gate_control\.(u_regional_gate\.|regional_enable)} $name]} { set unit gate_$unit }
  [dict get $groups $unit] addInst $inst
  dict incr members $unit
}

# Cells by connection: synthesis leaves the logic between a channel's units,
# and that of the AHB-Lite registers, without a path in its name. A cell
# whose every neighbour belongs to one unit joins it. Wide nets, such as
# clocks, resets and the settings word, decide nothing.
set joined 0
foreach inst $unnamed {
  if {[$inst getMaster] eq $tie_master} { continue }
  set units {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set pins [$net getITerms]
    if {[llength $pins] > [setting JOIN_FANOUT_LIMIT] || [llength [$net getBTerms]]} { continue }
    foreach pin $pins {
      set neighbour [$pin getInst]
      if {$neighbour eq $inst} { continue }
      set unit [unit_of [$neighbour getName]]
      if {$unit eq ""} {
        set group [$neighbour getGroup]
        if {$group eq "NULL"} { continue }
        set unit [regsub {^(channel_|regional_gate_)} [$group getName] {}]
      }
      if {$unit ni $units} { lappend units $unit }
    }
  }
  if {[llength $units] == 1} {
    [dict get $groups [lindex $units 0]] addInst $inst
    incr joined
  }
}
puts "region members by name: $members, by connection: $joined"
