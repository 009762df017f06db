# FLOORPLAN
# The straps follow the floorplan: the column pitch of the partitions, the
# two register-file rows, and the gaps between the register files of a
# column, which hold standard cells.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]

set partition_x {}
set macro_x {}
set macro_y {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "mc_channel"} {
    lappend partition_x [expr {double([$box xMin]) / $dbu}]
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend macro_x [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    lappend macro_y [expr {double([$box yMin]) / $dbu}]
  }
}
set partition_x [lsort -real $partition_x]
set column_pitch [expr {[lindex $partition_x 1] - [lindex $partition_x 0]}]
set macro_y [lsort -real -unique $macro_y]
if {[llength $macro_y] != 2} { error "pdn: register files stand in [llength $macro_y] rows, not two" }
set row_pitch [expr {[lindex $macro_y 1] - [lindex $macro_y 0]}]
set macro_x [lsort -real -index 0 -unique $macro_x]

# Centres of the gaps after each of the first column's four register files:
# its pin channels, the gap between its pairs and the gap to the next column.
set gap_centres {}
set narrowest $column_pitch
for {set i 0} {$i < 4} {incr i} {
  set from [lindex $macro_x $i 1]
  set to [lindex $macro_x [expr {$i + 1}] 0]
  lappend gap_centres [expr {($from + $to) / 2.0}]
  set narrowest [expr {min($narrowest, $to - $from)}]
}

# Offset of the first (ground) strap of a pair centred at a coordinate
proc pair_offset {centre origin width spacing pitch} {
  set first [expr {$centre - ($width + $spacing) / 2.0 - $origin}]
  return [expr {$first - floor($first / $pitch) * $pitch}]
}

# CORE GRID
# M1 and M2 rails under every row. M8 and M9 carry power only, in the widest
# straps that the deck allows, and the supply pins are on M9. Straps on M5 to
# M7 that meet the register files take the kit's power widths (0.216 um on
# M5, 0.288 um on M6 and M7), whose via rules draw long cuts.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 pairs at a whole fraction of the column pitch, no more than 5 um apart,
# so that every gap between register files holds at least one pair and its
# rails reach the grid over their own via stacks.
set m5_pitch [expr {$column_pitch / ceil($column_pitch / 5.0)}]
set m5_pair [expr {2 * 0.12 + 0.072}]
if {$narrowest < $m5_pitch + $m5_pair} {
  error "pdn: a gap of [format %.3f $narrowest] um between register files may miss the M5 straps"
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.6

# The ring crosses over the register-file rows on M6, so M6 gets only three
# pairs a row, which leave nine tenths of the tracks over the rows free. One
# of them runs 1 um inside each row's north edge, where the clock buffers of
# the pin channels gather, and none crosses the corridor between the rows.
set m6_pitch [expr {$row_pitch / 3.0}]
set macro_height [expr {double([[[ord::get_db] findMaster fakeregfile_64x64] getHeight]) / $dbu}]
set m6_centre [expr {[lindex $macro_y 0] + $macro_height - 1.0}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset [pair_offset $m6_centre $core_y 0.288 0.096 $m6_pitch]

# M7 is the top's highest signal layer. Outside the register files it gets
# one pair in each gap of a column, which also crosses the partition's M6
# supply pins.
foreach centre $gap_centres {
  add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch $column_pitch \
    -offset [pair_offset $centre $core_x 0.288 0.096 $column_pitch]
}

add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.24 -offset 3.0

# M9 pairs as close as the deck allows, a whole number of them to each
# column of bumps and one centred under it. The bump array is centred on the
# die as scripts/power_sources.tcl places it, and the straps reach the die's
# edges, so that the pads of the outer bumps lie on them.
set bump_pitch [setting BUMP_PITCH_X]
if {$bump_pitch eq ""} { error "pdn: BUMP_PITCH_X is not set" }
set bump_columns [expr {int(floor(($die_width - [setting BUMP_PAD]) / $bump_pitch)) + 1}]
set first_bump [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set m9_pitch [expr {$bump_pitch / floor($bump_pitch / 6.0)}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $m9_pitch -extend_to_boundary \
  -offset [pair_offset $first_bump $core_x 2.0 1.0 $m9_pitch]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants the V6 cuts 45 nm apart and the V8 cuts wider than the
# generator's default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition draws about 9 mW through its M6 supply pins. Six M7 pairs
# over it tap every pin, so that no pin carries its current further than
# about 5 um to the top's grid.
set partition_width [expr {double([[[ord::get_db] findMaster mc_channel] getWidth]) / $dbu}]
define_pdn_grid -name partitions -macro -cells mc_channel -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.288 -spacing 0.096 -pitch [expr {$partition_width / 6.0}] \
  -offset [expr {$partition_width / 12.0 - 0.192}]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# REGISTER FILES
# Each register file draws about 5 mW through M4 supply pins across its
# width. Three M5 pairs tap every pin, and an M7 pair sits over each of them,
# so that their current goes straight up the via stacks at each M6 pair. The
# core grid's M5 and M7 stay off the register files.
# The M5 straps take the next legal width above the kit's power width, and
# the middle M7 pair was added, because with the row grid of run top-27 the
# upper register-file row and the cells along its north edge set the drop,
# most of it on VSS, and M5 and M7 carry the largest share of it there.
set macro_width [expr {double([[[ord::get_db] findMaster fakeregfile_64x64] getWidth]) / $dbu}]
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -grid_over_boundary
add_pdn_stripe -grid register_files -layer M5 -width 0.312 -spacing 0.144 -pitch [expr {$macro_width / 3.0}] \
  -offset [expr {$macro_width / 6.0 - 0.18}]
add_pdn_stripe -grid register_files -layer M7 -width 0.288 -spacing 0.072 -pitch [expr {$macro_width / 3.0}] \
  -offset [expr {$macro_width / 6.0 - 0.18}]
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}
