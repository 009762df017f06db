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

proc environment {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  return $default
}

# PLAN
# Targets of the floorplan, by design
set plans {
  mc_channel {
    utilization 58 max_layer M6 channel {}
    pins {
      north {cfg_* req_* wbuf_* rret_* pwr_* scan_* rst_*}
      south {dfi_* clk_mc}
      west {}
      east {}
    }
    centred {clk_mc south}
    macros_per_channel 0
  }
  aisne_mc {
    utilization 52 max_layer M7 channel 12
    pins {
      north {fab_* ahb_* clk_fab scan_* rst_*}
      south {dfi_* clk_mc}
      west {ring_in*}
      east {ring_out*}
    }
    centred {clk_mc south clk_fab north}
    macros_per_channel 8
  }
}
set centre_tolerance 2.0
set utilization_margin 3.0

# DESIGN picks the plan. FLOORPLAN_DEF and FLOORPLAN_SETTINGS override the
# placed DEF and the settings file, for the bad-input tests.
set design [environment DESIGN]
if {![dict exists $plans $design]} {
  report setup 0 "no floorplan plan for design '$design' (set DESIGN to [join [dict keys $plans] { or }])"
  finish
}
set plan [dict get $plans $design]

# SETTINGS
# The flow's settings file is read as text; $(NAME) is expanded from the
# file itself and from the kit's locations.
set settings_file [environment FLOORPLAN_SETTINGS flow/$design/settings.mk]
if {[catch {open $settings_file} channel]} {
  report setup 0 "cannot read $settings_file"
  finish
}
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set flow_home [environment FLOW_HOME /opt/orfs/flow]
set settings [dict create BUILD build FLOW_HOME $flow_home KIT_DIR $flow_home/platforms/asap7 \
  KIT_LIB_DIR $flow_home/platforms/asap7/lib/NLDM]
foreach line [split $text \n] {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s*(:=|\?=|=)\s*(.*?)\s*$} $line -> name operator value]} {
    dict set settings $name $value
  }
}

proc expand {value} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {![regexp {\$\(([A-Za-z0-9_]+)\)} $value -> name]} { return $value }
    if {![dict exists $::settings $name]} { error "setting $name is not defined" }
    set value [string map [list "\$($name)" [dict get $::settings $name]] $value]
  }
  error "settings nest too deeply in '$value'"
}

proc setting {name} {
  if {![dict exists $::settings $name]} { error "$name is missing from $::settings_file" }
  set value [expand [dict get $::settings $name]]
  if {$value eq ""} { error "$name is empty in $::settings_file" }
  return $value
}

# DATABASE
set def_file [environment FLOORPLAN_DEF build/$design/5_place.def]
set tech_lef [environment TECH_LEF $flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef]
set cell_lefs [environment CELL_LEF [lmap vt {R L SL} { format "%s/platforms/asap7/lef/asap7sc7p5t_28_%s_1x_220121a.lef" $flow_home $vt }]]
if {[catch {
  set extra_lefs [expr {[dict exists $settings EXTRA_LEFS] ? [setting EXTRA_LEFS] : {}}]
  foreach lef [concat [list $tech_lef] $cell_lefs $extra_lefs $def_file] {
    if {![file readable $lef]} { error "cannot read $lef" }
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $extra_lefs] { read_lef $lef }
  read_def $def_file
} message]} {
  report setup 0 $message
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  report setup 0 "$def_file does not hold the design $design"
  finish
}
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} { expr {double($value) / $::dbu} }
proc box_area {box} { expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu} }

# Standard cells, partitions and macros
set cells {}
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[dict exists $settings PARTITION_CELLS] && [$master getName] in [setting PARTITION_CELLS]} {
      lappend partitions $inst
    } else {
      lappend macros $inst
    }
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# UTILIZATION
# Cells and macros over the core less the partitions, as the floorplan
# stage counts it.
if {[catch {
  set target [setting CORE_UTILIZATION]
  set cell_area 0.0
  foreach inst $cells { set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}] }
  set macro_area 0.0
  foreach inst $macros { set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}] }
  set partition_area 0.0
  foreach inst $partitions { set partition_area [expr {$partition_area + [box_area [$inst getBBox]]}] }
  set placeable [expr {[box_area $core] - $partition_area}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $placeable}]
  set planned [dict get $plan utilization]
  set ok [expr {$target == $planned && $utilization <= $planned + $utilization_margin}]
  report utilization $ok [format "%.1f%%: cells %.0f um2 and macros %.0f um2 in %.0f um2 (plan %s%%, settings %s%%, limit %.0f%%)" \
    $utilization $cell_area $macro_area $placeable $planned $target [expr {$planned + $utilization_margin}]]
} message]} { report utilization 0 $message }

# KEEP-OUTS
# No standard cell may touch a macro's halo or sit inside a partition.
# Blocked areas are binned by x to keep the search short.
if {[catch {
  set blocked {}
  if {[llength $macros]} {
    set halo [expr {round([setting MACRO_HALO] * $dbu)}]
    foreach inst $macros {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
    }
  }
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  set bin [expr {10 * $dbu}]
  set bins [dict create]
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} { dict lappend bins $column $area }
  }
  set intruders {}
  foreach inst $cells {
    set box [$inst getBBox]
    set seen {}
    for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
      if {![dict exists $bins $column]} { continue }
      foreach area [dict get $bins $column] {
        lassign $area x0 y0 x1 y1 owner
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 && $owner ni $seen} {
          lappend seen $owner
          lappend intruders "[$inst getName] in $owner"
        }
      }
    }
  }
  set detail "[llength $intruders] cells inside [llength $macros] macro halos and [llength $partitions] partitions"
  if {[llength $intruders]} { append detail ", first: [lindex $intruders 0]" }
  report keep_out_cells [expr {[llength $intruders] == 0}] $detail
} message]} { report keep_out_cells 0 $message }

# Channels between neighbouring partitions of one row
if {[dict get $plan channel] ne ""} {
  set limit [dict get $plan channel]
  set located [lsort -integer -index 0 [lmap inst $partitions {
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]
  }]]
  set widest 0.0
  set problems {}
  for {set index 1} {$index < [llength $located]} {incr index} {
    lassign [lindex $located [expr {$index - 1}]] -> west_x1 west_y0 west_y1 west_name
    lassign [lindex $located $index] east_x0 -> east_y0 east_y1 east_name
    if {$east_y0 >= $west_y1 || $west_y0 >= $east_y1} { continue }
    set gap [um [expr {$east_x0 - $west_x1}]]
    if {$gap > $widest} { set widest $gap }
    if {$gap < 0 || $gap > $limit} { lappend problems [format "%.2f um between %s and %s" $gap $west_name $east_name] }
  }
  set ok [expr {[llength $partitions] > 1 && ![llength $problems]}]
  set detail [format "%d partitions, widest channel %.2f um (limit %s um)" [llength $partitions] $widest $limit]
  if {[llength $problems]} { append detail ", [lindex $problems 0]" }
  report keep_out_channels $ok $detail
}

# PIN SIDES
# A port is on the edge its pin shapes touch.
proc port_edge {bterm} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$::die yMax]} { lappend edges north }
      if {[$box yMin] <= [$::die yMin]} { lappend edges south }
      if {[$box xMin] <= [$::die xMin]} { lappend edges west }
      if {[$box xMax] >= [$::die xMax]} { lappend edges east }
    }
  }
  return [lsort -unique $edges]
}

proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

if {[catch {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    incr count
    set name [$bterm getName]
    set planned ""
    dict for {edge patterns} [dict get $plan pins] {
      foreach pattern $patterns {
        if {$planned eq "" && [string match $pattern $name]} { set planned $edge }
      }
    }
    set edges [port_edge $bterm]
    if {$planned eq ""} {
      lappend wrong "$name has no planned edge"
    } elseif {$edges ne [list $planned]} {
      lappend wrong "$name on [expr {[llength $edges] ? [join $edges /] : "no edge"}], planned $planned"
    }
  }
  set detail "[expr {$count - [llength $wrong]}] of $count ports on their planned edges"
  if {[llength $wrong]} { append detail ", [llength $wrong] wrong, first: [lindex $wrong 0]" }
  report pin_sides [expr {$count > 0 && ![llength $wrong]}] $detail

  set off {}
  set notes {}
  foreach {name edge} [dict get $plan centred] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend off "$name is missing"
      continue
    }
    lassign [port_centre $bterm] x y
    set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
    lappend notes [format "%s at x %.2f (centre %.2f)" $name $x $middle]
    if {abs($x - $middle) > $centre_tolerance || [port_edge $bterm] ne [list $edge]} {
      lappend off [format "%s at %.2f %.2f, not at the centre of the %s edge" $name $x $y $edge]
    }
  }
  set detail "[join $notes {, }], tolerance $centre_tolerance um"
  if {[llength $off]} { append detail ", [join $off {, }]" }
  report clock_pins [expr {![llength $off]}] $detail
} message]} { report pin_sides 0 $message }

# MACRO ORIENTATION
# Each channel's macros sit above its partition in two rows of four. In each
# row the macros pair off from the west, and the two of a pair turn their pin
# edges toward each other across the pin channel.
proc pin_side {inst} {
  set pins [$inst getBBox]
  set x0 [$pins xMax]
  set x1 [$pins xMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set box [$iterm getBBox]
    if {[$box xMin] < $x0} { set x0 [$box xMin] }
    if {[$box xMax] > $x1} { set x1 [$box xMax] }
  }
  set box [$inst getBBox]
  if {$x1 - $x0 > ([$box xMax] - [$box xMin]) / 2} { return both }
  return [expr {($x0 + $x1) / 2 < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
}

if {[catch {
  set per_channel [dict get $plan macros_per_channel]
  set problems {}
  if {$per_channel == 0} {
    if {[llength $macros]} { lappend problems "[llength $macros] macros where the plan has none" }
    set detail "no macros planned, [llength $macros] placed"
  } else {
    set pin_channel [setting MACRO_PIN_CHANNEL]
    set by_channel [dict create]
    foreach inst $macros {
      if {![regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel]} {
        lappend problems "[$inst getName] belongs to no channel"
        continue
      }
      dict lappend by_channel $channel $inst
    }
    foreach inst $partitions {
      regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel
      set partition_box($channel) [$inst getBBox]
    }
    dict for {channel members} $by_channel {
      if {[llength $members] != $per_channel} {
        lappend problems "channel $channel has [llength $members] macros"
        continue
      }
      if {![info exists partition_box($channel)]} {
        lappend problems "channel $channel has no partition"
        continue
      }
      set below $partition_box($channel)
      set rows [dict create]
      foreach inst $members {
        set box [$inst getBBox]
        if {[$box yMin] < [$below yMax] || [$box xMin] < [$below xMin] || [$box xMax] > [$below xMax]} {
          lappend problems "[$inst getName] is not above its partition"
        }
        dict lappend rows [$box yMin] $inst
      }
      if {[dict size $rows] != 2} {
        lappend problems "channel $channel has its macros in [dict size $rows] rows"
        continue
      }
      dict for {y row} $rows {
        if {[llength $row] != 4} {
          lappend problems "channel $channel has [llength $row] macros in the row at [um $y]"
          continue
        }
        set row [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $row]
        foreach {west east} $row {
          set facing [list [pin_side $west] [pin_side $east]]
          set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
          if {$facing ne {east west}} {
            lappend problems "[$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) have pins [join $facing /]"
          } elseif {abs($gap - $pin_channel) > 0.01} {
            lappend problems [format "%s and %s face across %.2f um, planned %s um" [$west getName] [$east getName] $gap $pin_channel]
          }
        }
      }
    }
    set detail "[dict size $by_channel] channels of $per_channel macros, [llength $macros] macros"
    if {[dict size $by_channel] != [llength $partitions]} {
      lappend problems "[dict size $by_channel] channels with macros and [llength $partitions] partitions"
    }
  }
  if {[llength $problems]} { append detail ", [llength $problems] faults, first: [lindex $problems 0]" }
  report macro_orientation [expr {![llength $problems]}] $detail
} message]} { report macro_orientation 0 $message }

# SCAN CHAINS
# Chains are traced by connectivity alone: from each scan input through
# buffers and inverters to a scan flop's SI, then from its output on to the
# next SI or to the matching scan output.
proc is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }

proc is_repeater {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists ::repeater($name)]} { set ::repeater($name) [repeater_master $master] }
  return $::repeater($name)
}

proc repeater_master {master} {
  if {[$master isSequential]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    switch [$mterm getIoType] { INPUT { incr inputs } OUTPUT { incr outputs } }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Scan inputs and scan outputs that a net reaches through repeaters
proc scan_loads {net pattern} {
  set found {}
  set queue [list $net]
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} { continue }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match $pattern [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        set out [output_iterm $inst]
        if {$out ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $found
}

# Ports that drive a clock pin, back through repeaters, clock gates and
# multiplexers
proc clock_roots {net {depth 0}} {
  if {$net eq "NULL" || $depth > 64} { return {} }
  set name [$net getName]
  if {![info exists ::roots($name)]} { set ::roots($name) [trace_roots $net $depth] }
  return $::roots($name)
}

proc trace_roots {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName]] }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { return {} }
  set inputs {}
  set clocks {}
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    lappend inputs $iterm
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend clocks $iterm }
  }
  if {[llength $clocks] == 1} { set inputs $clocks }
  set roots {}
  foreach iterm $inputs { lappend roots {*}[clock_roots [$iterm getNet] [expr {$depth + 1}]] }
  return [lsort -unique $roots]
}

proc flop_domain {inst domains} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { return "" }
  set roots [lmap root [clock_roots [$iterm getNet]] { expr {$root in $domains ? $root : [continue]} }]
  return [expr {[llength $roots] == 1 ? [lindex $roots 0] : ""}]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

if {[catch {
  set domains [setting SCAN_CHAINS]
  set offset [expr {[dict exists $settings SCAN_PORT_OFFSET] ? [setting SCAN_PORT_OFFSET] : 0}]
  set scan_in [setting SCAN_IN]
  set scan_out [setting SCAN_OUT]
  set never_last [setting SCAN_NEVER_LAST]
  set problems {}
  set lengths {}
  set chained [dict create]
  set port_count [llength [lmap bterm [$block getBTerms] {
    expr {[string match "$scan_in\\\[*" [$bterm getName]] ? 1 : [continue]}
  }]]
  for {set chain 0} {$chain < [llength $domains]} {incr chain} {
    set index [expr {$chain + $offset}]
    set domain [lindex $domains $chain]
    set net [port_net "$scan_in\[$index\]"]
    set order {}
    set ending ""
    while {1} {
      set loads [scan_loads $net "$scan_out\\\[*"]
      if {[llength $loads] != 1} {
        set ending "[llength $loads] scan loads ([join [lmap load $loads { lassign $load kind item; expr {$kind eq "port" ? $item : [$item getName]} }] {, }]) after [expr {[llength $order] ? [[lindex $order end] getName] : "$scan_in\[$index\]"}]"
        break
      }
      lassign [lindex $loads 0] kind item
      if {$kind eq "port"} {
        set ending $item
        break
      }
      if {[dict exists $chained [$item getName]]} {
        set ending "[$item getName] is on two chains or loops"
        break
      }
      dict set chained [$item getName] $chain
      lappend order $item
      set out [output_iterm $item]
      set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    }
    lappend lengths [llength $order]
    if {$ending ne "$scan_out\[$index\]"} {
      lappend problems "chain $chain from $scan_in\[$index\] ends at $ending"
    }
    if {![llength $order]} {
      lappend problems "chain $chain holds no flop"
      continue
    }
    set foreign 0
    foreach flop $order {
      if {[flop_domain $flop $domains] ne $domain} {
        if {!$foreign} { lappend problems "chain $chain ($domain) holds [$flop getName] of domain '[flop_domain $flop $domains]'" }
        incr foreign
      }
    }
    if {[string match $never_last [[lindex $order end] getName]]} {
      lappend problems "chain $chain ends on [[lindex $order end] getName]"
    }
  }
  set loose 0
  foreach inst $cells {
    if {[is_scan_flop $inst] && ![dict exists $chained [$inst getName]]} { incr loose }
  }
  if {$loose} { lappend problems "$loose scan flops on no chain" }
  if {$port_count != [llength $domains] + $offset && !($offset > 0 && $port_count > [llength $domains])} {
    lappend problems "$port_count scan inputs for [llength $domains] chains"
  }
  set detail "[llength $domains] chains ([join $domains { }]), lengths [join $lengths { }]"
  if {[llength $problems]} { append detail ", [llength $problems] faults, first: [lindex $problems 0]" }
  report scan_chains [expr {![llength $problems]}] $detail
} message]} { report scan_chains 0 $message }

# ROUTING LAYERS
# The settings' top routing layer must match the plan, and every signal
# port's pin shapes must lie within the settings' layers.
if {[catch {
  set tech [[ord::get_db] getTech]
  set lowest [[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel]
  set highest [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
  set outside {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level < $lowest || $level > $highest} { lappend outside "[$bterm getName] on [[$box getTechLayer] getName]" }
      }
    }
  }
  set ok [expr {[setting MAX_ROUTING_LAYER] eq [dict get $plan max_layer] && ![llength $outside]}]
  set detail "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER] (plan [dict get $plan max_layer]), MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER]"
  if {[llength $outside]} { append detail ", [llength $outside] pins outside, first: [lindex $outside 0]" }
  report routing_layers $ok $detail
} message]} { report routing_layers 0 $message }

finish
