set source_odb $::env(SOURCE_ODB)
set bad_odb $::env(BAD_ODB)
read_db $source_odb

# WEAK TRUNK BUFFER
# The trunk buffer that feeds the taps of channels 0 and 1 becomes a weak
# one, so that those two taps see the clock late and the tap spread fails.
# The trunk is kept from repair, so the mark is lifted for the swap.
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$block findInst clk_mc_trunk_00]
if {$buffer eq "NULL"} { error "no trunk buffer clk_mc_trunk_00 in $source_odb" }
set weak [$db findMaster BUFx2_ASAP7_75t_R]
if {$weak eq "NULL"} { error "no master BUFx2_ASAP7_75t_R in $source_odb" }
set strong [[$buffer getMaster] getName]
$buffer setDoNotTouch 0
if {![$buffer swapMaster $weak]} { error "clk_mc_trunk_00 cannot take BUFx2_ASAP7_75t_R" }
$buffer setDoNotTouch 1

file mkdir [file dirname $bad_odb]
write_db $bad_odb
puts "clk_mc_trunk_00: $strong swapped for [[$buffer getMaster] getName]"
