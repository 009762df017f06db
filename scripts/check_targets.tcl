# TOLERANCES
# Utilization is missed either way, and 2 points covers row snapping and scan buffers.
set utilization_tolerance 2.0
# The outline is about 2.5:1, read as within 10% of it.
set outline_tolerance 0.10

set passed 0
set failed 0

proc report {name ok detail} {
  puts "CHECK $name [expr {$ok ? "PASS" : "FAIL"}] $detail"
  if {$ok} { incr ::passed } else { incr ::failed }
}

proc note {name detail} {
  puts "INFO $name $detail"
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

proc environment {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  return $default
}

proc required {name} {
  set value [environment $name]
  if {$value eq ""} { error "$name is not set" }
  return $value
}

# PLAN
# The specification's targets, by design
set plans {
  mc_channel {
    utilization 58
    aspect {}
    partitions 0
    channel {}
    slvt 32
  }
  aisne_mc {
    utilization 52
    aspect 2.5
    partitions 8
    channel 12
    slvt 32
  }
}

set design [environment DESIGN]
if {![dict exists $plans $design]} {
  report setup 0 "no target plan for design '$design' (set DESIGN to [join [dict keys $plans] { or }])"
  finish
}
set plan [dict get $plans $design]

# LIBRARIES
# The finished layout is read from TARGETS_DEF and the scan-stage netlist
# from TARGETS_SCAN_DEF, both overridden by the bad-input tests.
if {[catch {
  set tech_lef [required TECH_LEF]
  set cell_lefs [required CELL_LEF]
  set extra_lefs [environment EXTRA_LEFS]
  set scan_map [required SCAN_MAP]
  set port_buffer_name [required PORT_BUFFER]
  set partition_cells [environment PARTITION_CELLS]
  if {[dict get $plan partitions] && $partition_cells eq ""} {
    error "PARTITION_CELLS is not set, and the plan of $design has [dict get $plan partitions] partitions"
  }
  set final_def [environment TARGETS_DEF build/$design/8_final.def]
  set scan_def [environment TARGETS_SCAN_DEF build/$design/4_scan.def]
  foreach file [concat [list $tech_lef] $cell_lefs $extra_lefs [list $final_def $scan_def]] {
    if {![file readable $file]} { error "cannot read $file" }
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $extra_lefs] { read_lef $lef }
} message]} {
  report setup 0 $message
  finish
}
set db [ord::get_db]
set port_buffer [$db findMaster $port_buffer_name]
if {$port_buffer eq "NULL"} {
  report setup 0 "the port buffer $port_buffer_name is in no LEF"
  finish
}

proc um {value} { expr {double($value) / $::dbu} }
proc master_area {master} { expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu} }

# A second DEF replaces the first, since one session holds one design.
proc load_def {file} {
  set chip [$::db getChip]
  if {$chip ne "NULL"} { odb::dbChip_destroy $chip }
  read_def $file
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $::design} { error "$file does not hold the design $::design" }
  set ::dbu [$block getDefUnits]
  return $block
}

# Fill, decap, taps and endcaps serve the rows, not the function, so they
# count neither in the utilization nor in the cell count.
proc sort_instances {block} {
  set sorted [dict create cells {} macros {} partitions {} physical {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend sorted [expr {[$master getName] in $::partition_cells ? "partitions" : "macros"}] $inst
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      dict lappend sorted physical $inst
    } else {
      dict lappend sorted cells $inst
    }
  }
  return $sorted
}

proc total_area {instances} {
  set area 0.0
  foreach inst $instances { set area [expr {$area + [master_area [$inst getMaster]]}] }
  return $area
}

proc core_area {block} {
  set core [$block getCoreArea]
  expr {double([$core dx]) * [$core dy] / $::dbu / $::dbu}
}

# UTILIZATION
# Measured on the scan-stage netlist, as the floorplan stage sizes the core:
# every flop at its scan twin and a port buffer booked at every port but
# one. Partitions count neither in the cells nor in the area.
if {[catch {
  set block [load_def $scan_def]
  set sorted [sort_instances $block]
  set twin [dict create]
  foreach pair $scan_map {
    lassign [split $pair :] plain scan
    dict set twin $plain $scan
  }
  set scan_bases [dict values $twin]
  set cell_area 0.0
  set scan_flops 0
  set twinned 0
  foreach inst [dict get $sorted cells] {
    set master [$inst getMaster]
    if {![regexp {^([^_]+)_(.*)$} [$master getName] -> base suffix]} { set base "" }
    if {$base in $scan_bases} { incr scan_flops }
    if {[dict exists $twin $base]} {
      set scan_master [$db findMaster [dict get $twin $base]_$suffix]
      if {$scan_master eq "NULL"} { error "[$master getName] has no scan twin [dict get $twin $base]_$suffix" }
      set master $scan_master
      incr twinned
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  if {![llength [dict get $sorted cells]]} { error "$scan_def holds no standard cells" }
  set ports [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1} }]]
  set buffer_area [expr {($ports - 1) * [master_area $port_buffer]}]
  set macro_area [total_area [dict get $sorted macros]]
  set partition_area [total_area [dict get $sorted partitions]]
  set placeable [expr {[core_area $block] - $partition_area}]
  if {$placeable <= 0} { error "$scan_def has no placeable core area" }
  set utilization [expr {100.0 * ($cell_area + $buffer_area + $macro_area) / $placeable}]
  set target [dict get $plan utilization]
  set low [expr {$target - $utilization_tolerance}]
  set high [expr {$target + $utilization_tolerance}]
  set ok [expr {$utilization >= $low && $utilization <= $high}]
  set side [expr {$utilization < $low ? "below " : ($utilization > $high ? "above " : "")}]
  report utilization $ok [format "%.1f%% at the scan stage, %sthe band %.0f%% to %.0f%% (target %s%%): cells %.0f um2 (%d scan flops, %d flops counted at their scan twin), %d port buffers %.0f um2, %d macros %.0f um2, in %.0f um2 of core less %d partitions" \
    $utilization $side $low $high $target $cell_area $scan_flops $twinned [expr {$ports - 1}] $buffer_area \
    [llength [dict get $sorted macros]] $macro_area $placeable [llength [dict get $sorted partitions]]]
} message]} { report utilization 0 $message }

# FINISHED LAYOUT
if {[catch { set block [load_def $final_def] } message]} {
  report layout 0 $message
  finish
}
set sorted [sort_instances $block]
set cells [dict get $sorted cells]
set partitions [dict get $sorted partitions]

if {[catch {
  set cell_area [total_area $cells]
  set macro_area [total_area [dict get $sorted macros]]
  set placeable [expr {[core_area $block] - [total_area $partitions]}]
  if {$placeable <= 0} { error "$final_def has no placeable core area" }
  note utilization_layout [format "%.1f%% in %s without fill, taps and endcaps: cells %.0f um2, macros %.0f um2, in %.0f um2" \
    [expr {100.0 * ($cell_area + $macro_area) / $placeable}] [file tail $final_def] $cell_area $macro_area $placeable]
} message]} { report utilization_layout 0 $message }

# OUTLINE
if {[catch {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  if {$die_width <= 0 || $die_height <= 0} { error "$final_def has no die area" }
  set ratio [expr {$die_width / $die_height}]
  set sizes [format "die %.2f x %.2f um, core %.2f x %.2f um, width to height %.2f:1" \
    $die_width $die_height [um [$core dx]] [um [$core dy]] $ratio]
  set aspect [dict get $plan aspect]
  if {$aspect eq ""} {
    note outline "$sizes, no outline target for $design (N/A)"
  } else {
    set low [expr {$aspect * (1 - $outline_tolerance)}]
    set high [expr {$aspect * (1 + $outline_tolerance)}]
    report outline [expr {$ratio >= $low && $ratio <= $high}] \
      [format "%s (target %s:1, %.2f to %.2f)" $sizes $aspect $low $high]
  }
} message]} { report outline 0 $message }

# CHANNELS
# Partitions are taken west to east. Each must share height with its
# western neighbour, or the row is broken.
if {[catch {
  set limit [dict get $plan channel]
  set expected [dict get $plan partitions]
  if {$limit eq ""} {
    note channels "[llength $partitions] partitions in $design, no channel target (N/A)"
  } else {
    set located [lsort -integer -index 0 [lmap inst $partitions {
      set box [$inst getBBox]
      list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]
    }]]
    set gaps {}
    set problems {}
    if {[llength $located] != $expected} { lappend problems "[llength $located] partitions, planned $expected" }
    for {set index 1} {$index < [llength $located]} {incr index} {
      lassign [lindex $located [expr {$index - 1}]] -> west_x1 west_y0 west_y1 west_name
      lassign [lindex $located $index] east_x0 -> east_y0 east_y1 east_name
      if {$east_y0 >= $west_y1 || $west_y0 >= $east_y1} {
        lappend problems "$east_name is not in the row of $west_name"
        continue
      }
      set gap [um [expr {$east_x0 - $west_x1}]]
      lappend gaps [list $gap $west_name $east_name]
      if {$gap < 0 || $gap > $limit} { lappend problems [format "%.2f um between %s and %s" $gap $west_name $east_name] }
    }
    if {![llength $gaps]} { error "no channel between two partitions in $final_def" }
    set gaps [lsort -real -index 0 $gaps]
    lassign [lindex $gaps end] widest widest_west widest_east
    lassign [lindex $gaps 0] narrowest narrowest_west narrowest_east
    set detail [format "%d partitions, %d channels, widest %.2f um between %s and %s, narrowest %.2f um between %s and %s (limit %s um)" \
      [llength $located] [llength $gaps] $widest $widest_west $widest_east $narrowest $narrowest_west $narrowest_east $limit]
    if {[llength $problems]} { append detail ", [llength $problems] faults, first: [lindex $problems 0]" }
    report channels [expr {![llength $problems]}] $detail
  }
} message]} { report channels 0 $message }

# SLVT SHARE
# ASAP7 marks its super-low-threshold cells with the suffix _SL.
if {[catch {
  if {![llength $cells]} { error "$final_def holds no standard cells" }
  set slvt [llength [lmap inst $cells { expr {[string match *_SL [[$inst getMaster] getName]] ? 1 : [continue]} }]]
  set share [expr {100.0 * $slvt / [llength $cells]}]
  set limit [dict get $plan slvt]
  report slvt_share [expr {$share <= $limit}] \
    [format "%.1f%%: %d of %d standard cells in %s, %d fill, decap, tap and endcap cells left out (limit %s%%)" \
      $share $slvt [llength $cells] [file tail $final_def] [llength [dict get $sorted physical]] $limit]
} message]} { report slvt_share 0 $message }

finish
