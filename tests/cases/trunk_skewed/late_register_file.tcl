set source_odb $::env(SOURCE_ODB)
set bad_odb $::env(BAD_ODB)
read_db $source_odb

# LATE REGISTER FILE
# Six delay cells go in front of the clk_fab pin of one write-buffer register
# file, so that this pin alone sees the clock late. Insertion and skew on
# clk_fab must then fail through the register file's pin.
set db [ord::get_db]
set block [ord::get_db_block]
set file_inst NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match "*u_write_buffer*" [$inst getName]]} {
    set file_inst $inst
    break
  }
}
if {$file_inst eq "NULL"} { error "no write-buffer register file in $source_odb" }
set clock_pin [$file_inst findITerm wclk]
if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { error "no clock net at [$file_inst getName]/wclk" }
set delay_master [$db findMaster HB4xp67_ASAP7_75t_R]
if {$delay_master eq "NULL"} { error "no master HB4xp67_ASAP7_75t_R" }

lassign [$file_inst getLocation] x y
set previous [$clock_pin getNet]
$clock_pin disconnect
for {set index 0} {$index < 6} {incr index} {
  set cell [odb::dbInst_create $block $delay_master late_file_delay_$index]
  $cell setLocation [expr {$x - 2000 - 400 * $index}] $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $previous
  set previous [odb::dbNet_create $block late_file_clock_$index]
  [$cell findITerm Y] connect $previous
}
$clock_pin connect $previous

file mkdir [file dirname $bad_odb]
write_db $bad_odb
puts "[$file_inst getName]/wclk behind six HB4xp67_ASAP7_75t_R"
