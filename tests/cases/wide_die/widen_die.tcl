set source_def [expr {[info exists ::env(SOURCE_DEF)] ? $::env(SOURCE_DEF) : "build/aisne_mc/8_final.def"}]
set bad_def $::env(BAD_DEF)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] { read_lef $lef }
read_def $source_def

# WIDER DIE
# The die grows east to three times its height, with the core and every
# instance left in place, so the outline alone misses its target.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {3 * [$die dy]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]

file mkdir [file dirname $bad_def]
write_def $bad_def
puts "die widened to [expr {double($width) / [$block getDefUnits]}] um"
