# PIN PLAN
# Write data runs down the west half (write buffer to dfi_wrdata) and read
# data up the east half (dfi_rddata to the read buffer), with the control
# ports between them on the north edge and clk_mc at the middle of the south
# edge, under the top's regional gate.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set corner_gap 1.0

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
  }
  return [lsort -dictionary -unique $names]
}

# Each group takes a stretch of its edge in proportion to its pin count.
proc spread_groups {edge length groups} {
  set total 0
  foreach {label patterns} $groups { incr total [llength [port_names $patterns]] }
  set usable [expr {$length - 2 * $::corner_gap}]
  set start $::corner_gap
  foreach {label patterns} $groups {
    set names [port_names $patterns]
    if {![llength $names]} { continue }
    set stop [expr {$start + $usable * [llength $names] / $total}]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $start $stop]
    puts [format "%-8s %-8s %4d pins  %6.2f-%6.2f um" $edge $label [llength $names] $start $stop]
    set start $stop
  }
}

# NORTH EDGE
spread_groups top $die_width {
  write_buffer {wbuf_*}
  control      {req_* cfg_* pwr_* rst_* scan_*}
  read_return  {rret_*}
}

# SOUTH EDGE
# The clock pin is fixed first; the DFI groups fill the edge on either side.
set clock_x [expr {$die_width / 2.0}]
place_pin -pin_name clk_mc -layer [setting PIN_LAYER_CLOCK] -location [list $clock_x 0] -force_to_die_boundary
spread_groups bottom $die_width {
  write_data {dfi_cmd* dfi_bank* dfi_row* dfi_column* dfi_cke_n dfi_wrdata*}
  read_data  {dfi_rddata* dfi_rdcrc* dfi_wrcrc* dfi_init_complete}
}

place_pins -hor_layers [setting PIN_LAYERS_HORIZONTAL] -ver_layers [setting PIN_LAYERS_VERTICAL] \
  -corner_avoidance $corner_gap
