source [file join [file dirname [info script]] .. flow common.tcl]

set passed 0
set failed 0

proc report {name ok detail} {
  puts "CHECK $name [expr {$ok ? "PASS" : "FAIL"}] $detail"
  if {$ok} { incr ::passed } else { incr ::failed }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

# DATABASE
# The SDC is read between two markers, so that the make step can fail on any
# warning the reader prints in between (a constraint that matches nothing).
set stage [setting CHECK_STAGE 5_place]
if {[catch {
  read_views slow
  read_db [stage_file $stage.odb]
  puts "SDC READ BEGIN [setting SDC_FILE]"
  read_sdc [setting SDC_FILE]
  puts "SDC READ END"
} message]} {
  report setup 0 "cannot load $stage: $message"
  finish
}
set block [ord::get_db_block]

# UNCONSTRAINED ENDPOINTS
# Unclocked registers count too.
if {[catch {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
  set lines [lmap line [split [string trim $text] \n] { expr {[string trim $line] eq "" ? [continue] : $line} }]
  set detail [expr {[llength $lines] ? "[lindex $lines 0] (+[expr {[llength $lines] - 1}] lines)" : "none"}]
  report unconstrained_endpoints [expr {![llength $lines]}] $detail
} message]} { report unconstrained_endpoints 0 $message }

# LEGAL PLACEMENT
if {[catch {
  with_output_to_variable text { set status [catch {check_placement -verbose} result] }
  set detail [expr {$status ? "check_placement: $result" : "legal"}]
  report placement [expr {!$status}] $detail
} message]} { report placement 0 $message }

# Blocks and macros: fixed, inside the core and on no other block
if {[catch {
  set core [$block getCoreArea]
  set problems {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "[$inst getName] leaves the core"
    }
    foreach other $boxes {
      lassign $other name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend problems "[$inst getName] overlaps $name"
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set detail "[llength $boxes] blocks and macros"
  if {[llength $problems]} { append detail ", [llength $problems] faults, first: [lindex $problems 0]" }
  report macros [expr {![llength $problems]}] $detail
} message]} { report macros 0 $message }

# SUPPLIES
# Every supply pin of every instance is on a net, and each net reaches the
# grid.
if {[catch {
  set loose {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
      incr pins
      if {[$iterm getNet] eq "NULL"} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  set detail "$pins supply pins, [llength $loose] unconnected"
  if {[llength $loose]} { append detail ", first: [lindex $loose 0]" }
  report supply_pins [expr {$pins > 0 && ![llength $loose]}] $detail
} message]} { report supply_pins 0 $message }

foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net} result]
  report power_grid_$net [expr {!$status}] [expr {$status ? $result : "every instance reaches the grid"}]
}

finish
