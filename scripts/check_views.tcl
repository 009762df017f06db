source [file join [file dirname [info script]] .. flow common.tcl]

set step [setting VIEWS_STEP]
set design [setting DESIGN]
set corner [setting VIEWS_CORNER slow]
set mode [setting VIEWS_MODE func]
set folder [setting VIEWS_CHECK_DIR]
set work [file join [setting VIEWS_CHECK_WORK] $design]

proc view {name ok detail} {
  puts "VIEW $name [expr {$ok ? "PASS" : "FAIL"}] $detail"
}

# A file that cannot be read fails every view that the session judges.
proc give_up {names detail} {
  foreach name $names { view $name 0 $detail }
  exit 1
}

proc view_file {name} {
  set path [file join $::folder $name]
  if {![file isfile $path] || [file size $path] == 0} { error "no such file or empty: $path" }
  return $path
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Runs a reading step in the caller's scope; on an error, the reader's own
# message goes into the views' lines.
proc reading {names label script} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $script} message]
  set printed [utl::teeStringEnd]
  if {$status} {
    regexp -line {^\[ERROR [^]]*\] (.*)$} $printed -> message
    give_up $names "$label: $message"
  }
}

proc libraries {names corner files} {
  foreach file $files { reading $names [file tail $file] { read_liberty -corner $corner $file } }
}

proc lefs {names files} {
  foreach file $files { reading $names [file tail $file] { read_lef $file } }
}

# VERDICT
# Every view of every level named needs a line from the sessions, and none
# of its lines may fail. A fast view must also drive its outputs earlier than
# a slow one.
if {$step eq "verdict"} {
  set passed 0
  set failed 0
  foreach design [setting VIEWS_DESIGNS] {
    set results [dict create]
    foreach log [glob -nocomplain [file join [setting VIEWS_CHECK_WORK] $design *.log]] {
      set channel [open $log r]
      foreach line [split [read $channel] \n] {
        if {[regexp {^VIEW (\S+) (PASS|FAIL) (.*)$} $line -> name verdict detail]} { dict lappend results $name [list $verdict $detail] }
      }
      close $channel
    }
    set expected [list $design.gds $design.lef $design.v]
    foreach corner [setting VIEWS_CORNERS] { lappend expected ${design}_$corner.lib ${design}_$corner.spef }
    foreach mode [setting VIEWS_MODES] { lappend expected $design.$mode.sdc }

    set outputs [dict create]
    foreach corner {fast typical slow} {
      if {![dict exists $results ${design}_$corner.lib]} { continue }
      foreach result [dict get $results ${design}_$corner.lib] {
        if {[regexp {latest output ([0-9.]+) ps} [lindex $result 1] -> time]} { dict set outputs $corner $time }
      }
    }
    foreach {early late} {fast typical typical slow fast slow} {
      if {[dict exists $outputs $early] && [dict exists $outputs $late] && [dict get $outputs $early] >= [dict get $outputs $late]} {
        dict lappend results ${design}_$early.lib [list FAIL "its latest output is no earlier than the $late view's"]
      }
    }

    foreach name $expected {
      if {![dict exists $results $name]} {
        view $name 0 "no result from the read-back, see [file join [setting VIEWS_CHECK_WORK] $design]"
        incr failed
        continue
      }
      set lines [dict get $results $name]
      set faults [lsearch -all -inline -index 0 $lines FAIL]
      if {[llength $faults]} {
        view $name 0 [join [lmap fault $faults { lindex $fault 1 }] "; "]
        incr failed
      } else {
        view $name 1 [join [lmap line $lines { lindex $line 1 }] "; "]
        incr passed
      }
    }
  }
  puts "VIEWS VERDICT [expr {$failed ? "FAIL" : "PASS"}] $passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

file mkdir $work
set kit_libs [setting LIB_[string toupper $corner]]

# ABSTRACT IN A TEST DESIGN
# The level's LEF and one corner's Liberty stand as one block in a design of
# their own, each pin on a port of the same name, timed with ideal clocks by
# the level's own func constraints. The kit's cells serve those constraints'
# driver and load. Lines that name the level's inside match nothing here.
if {$step eq "abstract"} {
  set lib_view ${design}_$corner.lib
  set lef_view $design.lef
  set names [expr {$corner eq "slow" ? [list $lib_view $lef_view] : [list $lib_view]}]
  define_corners $corner
  libraries $names $corner $kit_libs
  reading $names $lib_view { read_liberty -corner $corner [view_file $lib_view] }
  read_lef [setting TECH_LEF]
  reading $names $lef_view { read_lef [view_file $lef_view] }

  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  set master [[ord::get_db] findMaster $design]
  if {$cell eq ""} { give_up $names "$lib_view holds no cell $design in a library ${design}_$corner" }
  if {$master eq "NULL"} { give_up $names "$lef_view holds no macro $design" }

  # LEF AGAINST THE DIE AND THE LIBERTY
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set size [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
  set channel [open [setting VIEWS_DEF] r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} { continue }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} { break }
  }
  close $channel
  set die [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
  set lef_pins [lsort [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
  }]]
  set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
  set faults {}
  if {[$master getType] ne "BLOCK"} { lappend faults "class [$master getType], not BLOCK" }
  if {abs([lindex $size 0] - [lindex $die 0]) > 0.001 || abs([lindex $size 1] - [lindex $die 1]) > 0.001} {
    lappend faults "size [join $size { x }] um, die [join $die { x }] um"
  }
  set lef_only [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
  set lib_only [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
  if {[llength $lef_only]} { lappend faults "[llength $lef_only] LEF pins not in $lib_view, first [lindex $lef_only 0]" }
  if {[llength $lib_only]} { lappend faults "[llength $lib_only] Liberty pins not in $lef_view, first [lindex $lib_only 0]" }
  if {$corner eq "slow"} {
    set detail "[llength $lef_pins] signal pins, the same as in $lib_view, [join $size { x }] um, the die"
    view $lef_view [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : $detail}]
  }
  if {[llength $faults]} { give_up [list $lib_view] "does not match $lef_view: [join $faults {; }]" }

  # TEST DESIGN
  set directions [dict create]
  set indices [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    set name [$mterm getName]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> name index]} { dict lappend indices $name $index }
    dict set directions $name [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $indices $name]} {
      set bits [lsort -integer [dict get $indices $name]]
      set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set ports [dict keys $directions]
  set netlist [file join $work test_$corner.v]
  set channel [open $netlist w]
  puts $channel "module views_test ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  reading [list $lib_view] "test design" {
    read_verilog $netlist
    link_design views_test
  }
  reading [list $lib_view] $design.func.sdc { read_sdc [view_file $design.func.sdc] }
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set latest 0.0
  foreach end [find_timing_paths -path_delay max -corner $corner -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    if {[finite $arrival]} { set latest [expr {max($latest, $arrival)}] }
  }
  if {![finite $setup] || ![finite $hold] || $latest <= 0} {
    give_up [list $lib_view] "no timed path in the test design (setup $setup, hold $hold)"
  }
  view $lib_view 1 [format "cell %s with %d pins, setup worst %.1f ps, hold worst %.1f ps, latest output %.1f ps at %s" \
    $design [llength $lib_pins] $setup $hold $latest $corner]
  exit 0
}

# NETLIST, PARASITICS AND CONSTRAINTS
# The level's netlist, linked against the kit's cells and its blocks' views,
# with one corner's SPEF and one mode's SDC, timed with propagated clocks as
# sign-off times it. The netlist and each SDC are judged at the slow corner,
# each SPEF in func.
if {$step eq "netlist"} {
  set netlist_view $design.v
  set spef_view ${design}_$corner.spef
  set sdc_view $design.$mode.sdc
  set names {}
  if {$corner eq "slow" && $mode eq "func"} { lappend names $netlist_view }
  if {$mode eq "func"} { lappend names $spef_view }
  if {$corner eq "slow"} { lappend names $sdc_view }

  define_corners $corner
  libraries $names $corner [concat $kit_libs [setting VIEWS_BLOCK_LIBS]]
  lefs $names [concat [setting TECH_LEF] [setting CELL_LEF] [setting VIEWS_BLOCK_LEFS]]
  reading $names $netlist_view {
    read_verilog [view_file $netlist_view]
    link_design $design
  }

  set instances [get_cells *]
  set unlinked {}
  set physical 0
  set blocks [dict create]
  foreach instance $instances {
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      incr physical
      continue
    }
    set cell [get_property $instance liberty_cell]
    if {$cell eq "" || $cell eq "NULL"} {
      lappend unlinked [get_full_name $instance]
    } elseif {[$master isBlock]} {
      dict incr blocks [get_full_name $cell]
    }
  }
  if {$corner eq "slow" && $mode eq "func"} {
    set detail "[llength $instances] instances, each but $physical fillers and taps with its Liberty cell"
    dict for {cell count} $blocks { append detail ", $count x $cell" }
    if {[llength $unlinked]} { set detail "[llength $unlinked] instances without a Liberty cell, first [lindex $unlinked 0]" }
    view $netlist_view [expr {![llength $unlinked]}] $detail
    set names [lrange $names 1 end]
  }

  reading $names $spef_view { read_spef -corner $corner [view_file $spef_view] }
  # A driver whose net has no load has no wire, so the SPEF rightly lacks it.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    give_up $names "unparsed parasitic annotation report: $annotation"
  }
  set missing {}
  foreach name [split [string trim $listed] \n] {
    set name [string map {[ \\[ ] \\]} [string trim $name]]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { give_up $names "unannotated driver $name not found" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { continue }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { lappend missing $name }
  }

  # The SDC reader's warnings are caught, and any one fails the SDC.
  set ::clock_tree_built 1
  utl::teeStringBegin
  set status [catch {read_sdc [view_file $sdc_view]} message]
  set printed [utl::teeStringEnd]
  if {$status} {
    regexp -line {^\[ERROR [^]]*\] (.*)$} $printed -> message
    give_up $names "$sdc_view: $message"
  }
  set warnings {}
  set accepted {}
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $printed] {
    if {[regexp {\[WARNING ([A-Z]+-[0-9]+)\]} $line -> id] && $id in [setting VIEWS_ACCEPTED_WARNINGS]} {
      lappend accepted $id
    } else {
      lappend warnings $line
    }
  }
  set_propagated_clock [all_clocks]
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  if {![finite $setup] || ![finite $hold]} { give_up $names "no timed path in $mode at $corner (setup $setup, hold $hold)" }
  set timing [format "%s at %s: setup worst %.1f ps, hold worst %.1f ps" $mode $corner $setup $hold]

  if {$mode eq "func"} {
    set detail "every loaded net annotated, [expr {$count - [llength $missing]}] drivers without a load; $timing"
    if {[llength $missing] || $partial} {
      set detail "[llength $missing] loaded drivers unannotated, first [lindex $missing 0], $partial in part"
    }
    view $spef_view [expr {![llength $missing] && !$partial}] $detail
  }
  if {$corner eq "slow"} {
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    set detail "clocks [join $clocks {, }]; $timing"
    if {[llength $accepted]} { append detail "; accepted [join [lsort -unique $accepted] {, }]" }
    if {[llength $warnings]} { set detail "[llength $warnings] warnings while read, first: [string trim [lindex $warnings 0]]" }
    view $sdc_view [expr {![llength $warnings] && [llength $clocks]}] $detail
  }
  exit 0
}

error "unknown VIEWS_STEP '$step'"
