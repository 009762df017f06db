set source_def [expr {[info exists ::env(SOURCE_DEF)] ? $::env(SOURCE_DEF) : "build/mc_channel/8_final.def"}]
set bad_def $::env(BAD_DEF)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] { read_lef $lef }
read_def $source_def

# THRESHOLD SWAP
# Every second standard cell takes its SLVT twin, which has the same
# footprint and pins, so the share rises far over its limit.
set db [ord::get_db]
set block [ord::get_db_block]
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
  if {[incr index] % 2 != 0} { continue }
  if {![regexp {^(.*)_(R|L)$} [$master getName] -> base]} { continue }
  set slvt [$db findMaster ${base}_SL]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} { incr swapped }
}

file mkdir [file dirname $bad_def]
write_def $bad_def
puts "swapped $swapped of $index standard cells to SLVT"
