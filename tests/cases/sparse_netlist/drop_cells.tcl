set source_def [expr {[info exists ::env(SOURCE_DEF)] ? $::env(SOURCE_DEF) : "build/mc_channel/4_scan.def"}]
set bad_def $::env(BAD_DEF)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] { read_lef $lef }
read_def $source_def

# CELLS DROPPED
# Every third standard cell goes, as if the netlist had shrunk after the
# floorplan was sized, so the utilization falls below its band.
set block [ord::get_db_block]
set index 0
set dropped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
  if {[incr index] % 3 == 0} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}

file mkdir [file dirname $bad_def]
write_def $bad_def
puts "dropped $dropped of $index standard cells"
