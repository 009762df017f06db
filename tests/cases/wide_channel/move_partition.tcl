set source_def [expr {[info exists ::env(SOURCE_DEF)] ? $::env(SOURCE_DEF) : "build/aisne_mc/8_final.def"}]
set bad_def $::env(BAD_DEF)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] { read_lef $lef }
read_def $source_def

# PARTITION MOVE
# The easternmost partition moves east until its channel to the next one is
# 15 um, over the 12 um limit, and nothing else moves.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set channel 15
set partitions [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "mc_channel" ? $inst : [continue]} }]]
if {[llength $partitions] < 2} { error "fewer than two partitions in $source_def" }
set west [lindex $partitions end-1]
set east [lindex $partitions end]
lassign [$east getLocation] x y
set shift [expr {[[$west getBBox] xMax] + round($channel * $dbu) - [[$east getBBox] xMin]}]
$east setPlacementStatus PLACED
$east setLocation [expr {$x + $shift}] $y
$east setPlacementStatus FIRM

file mkdir [file dirname $bad_def]
write_def $bad_def
puts "moved [$east getName] east by [expr {double($shift) / $dbu}] um"
