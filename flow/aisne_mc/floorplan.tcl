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
set pitch [expr {$partition_width + $gap}]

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
set row_y [list [expr {$partition_y + $partition_height + [setting NORTH_GAP]}]]
lappend row_y [expr {[lindex $row_y 0] + $macro_height + [setting MACRO_CORRIDOR]}]
set pin_channel [setting MACRO_PIN_CHANNEL]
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
    set pair_x [expr {[column_x $channel] + [setting MACRO_EDGE_GAP]}]
  } else {
    set pair_x [expr {[column_x $channel] + $partition_width - [setting MACRO_EDGE_GAP] - $pair_width}]
  }
  set x [expr {$pair_x + $member * ($macro_width + $pin_channel)}]
  set orientation [expr {$member == 0 ? "MY" : "R0"}]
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
