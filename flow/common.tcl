proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  return $default
}

proc stage_file {name} {
  return [file join [setting RESULTS_DIR] $name]
}

proc report_file {name} {
  file mkdir [setting REPORTS_DIR]
  return [file join [setting REPORTS_DIR] $name]
}

# LIBRARIES AND VIEWS
# Setup is judged at the slow corner and hold at the fast one, each with its
# own Liberty, so both are loaded unless one corner is asked for.
proc read_views {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set libs [setting LIB_[string toupper $corner]]
    foreach lib [concat $libs [setting EXTRA_LIBS_[string toupper $corner]]] {
      read_liberty -corner $corner $lib
    }
  }
  read_lef [setting TECH_LEF]
  foreach lef [concat [setting CELL_LEF] [setting EXTRA_LEFS]] { read_lef $lef }
}

proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} { set sdc [setting SDC_FILE] }
  read_sdc $sdc
  source [setting RC_TCL]
}

# One stage's checkpoint, with views, constraints and wire values
proc load_stage {name {corners {slow fast}}} {
  read_views $corners
  read_db [stage_file $name]
  read_constraints
}

# Each checkpoint also goes out as DEF, which pictures and sign-off read.
proc save_stage {name} {
  write_db [stage_file $name]
  write_def [stage_file [file rootname $name].def]
}

# TIMING SUMMARY
proc report_timing_summary {tag} {
  set out [report_file $tag.timing.txt]
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out
  report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
  set summary [report_file $tag.summary.txt]
  set channel [open $summary w]
  foreach {label delay corner} {setup max slow hold min fast} {
    puts $channel [format "%-6s %-5s worst %9.1f ps  tns %12.1f ps" $label $corner \
      [worst_slack -$delay -corner $corner] [total_negative_slack -$delay -corner $corner]]
  }
  foreach margin {0 50 100} {
    with_output_to_variable ends {report_checks -path_delay max -corner slow -slack_max $margin -group_path_count 100000 -format end}
    puts $channel [format "setup ends under %3d ps: %d" $margin [regexp -all -line {^\S.*\s-?[0-9.]+ \((MET|VIOLATED)\)$} $ends]]
  }
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE"} { continue }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} { continue }
    dict incr counts $flavour
    incr total
  }
  dict for {flavour count} $counts {
    puts $channel [format "cells %-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  close $channel
  report_design_area >> $summary
  puts [exec cat $summary]
}

# Repair and timing buffers join no placement group, and the legalizer then
# takes them out of every region, to whatever room is free, which can be far
# from their nets. Before each legalization a buffer, inverter or tie cell
# that placement put inside a region joins that region's group, so that it
# is legalized where it stands. Port buffers, clock nets and untouchable
# trees stay out. A design asks for this with JOIN_REPAIR_BUFFERS.
proc group_at {inst groups} {
  lassign [$inst getLocation] x y
  foreach group $groups {
    foreach box [[$group getRegion] getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $group }
    }
  }
  return ""
}

proc join_groups {} {
  if {![setting JOIN_REPAIR_BUFFERS 0]} { return }
  set block [ord::get_db_block]
  set groups {}
  foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} { lappend groups $group }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isDoNotTouch]} { continue }
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|HB|TIE)} [$master getName]]} { continue }
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} { continue }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} { continue }
    set group [group_at $inst $groups]
    if {$group eq ""} { continue }
    $group addInst $inst
    incr joined
  }
  puts "cells joined to placement groups: $joined"
}

# Fill of each placement group's region: its members' area over the row area
# inside the region, before legalization.
proc report_group_fill {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set rows [lmap row [$block getRows] { $row getBBox }]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    set room 0.0
    foreach box [$region getBoundaries] {
      foreach row $rows {
        set dx [expr {min([$row xMax], [$box xMax]) - max([$row xMin], [$box xMin])}]
        set dy [expr {min([$row yMax], [$box yMax]) - max([$row yMin], [$box yMin])}]
        if {$dx > 0 && $dy > 0} { set room [expr {$room + double($dx) * $dy}] }
      }
    }
    set used 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    if {$room > 0} {
      puts [format "group %-16s %6d cells, %7.1f of %7.1f um2 of rows, %5.1f%%" [$group getName] \
        [llength [$group getInsts]] [expr {$used / $dbu / $dbu}] [expr {$room / $dbu / $dbu}] [expr {100.0 * $used / $room}]]
    }
  }
}
