set flow_home $::env(FLOW_HOME)
set source_def [expr {[info exists ::env(SOURCE_DEF)] ? $::env(SOURCE_DEF) : "build/mc_channel/5_place.def"}]
set bad_def $::env(BAD_DEF)
set port_name [expr {[info exists ::env(MOVED_PORT)] ? $::env(MOVED_PORT) : "req_valid"}]

read_lef $flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $flow_home/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $source_def

# PIN MOVE
# One north port goes to the south edge beside clk_mc, so the pin check
# alone must fail.
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm $port_name]
if {$bterm eq "NULL"} { error "no port $port_name" }
set x [expr {([$die xMin] + [$die xMax]) / 2 + 2000}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
$bpin setPlacementStatus PLACED

file mkdir [file dirname $bad_def]
write_def $bad_def
puts "moved $port_name to [expr {double($x) / [$block getDefUnits]}] um on the south edge"
