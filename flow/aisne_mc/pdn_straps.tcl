# LOCAL M5 IN THE REGISTER-FILE ROWS
# The clock buffers that feed the pin channels gather at the channels'
# north ends, and their current reached M6 through M5 pairs 5 um apart
# (3.58% of drop in run top-signoff-4). Over the two register-file rows only,
# two more pairs stand between two core pairs, each a quarter of the pitch
# from one of them, wherever a gap between register files holds it clear of
# the rows' ends. The gap above the partitions keeps its tracks: a grid that
# was as dense everywhere congested it (run top-24). Each new strap takes
# the via stacks of a core strap of its net that runs through the rows,
# moved over to it.
set fractions {0.25 0.75}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set m5 [[ord::get_db_tech] findLayer M5]
set strap_width [expr {round(0.12 * $dbu)}]
set pair_step [expr {round(0.192 * $dbu)}]
set margin [expr {round(0.3 * $dbu)}]
# Rows, and the rails on them, stop at the register files' halo, so a strap
# whose via stack goes down to the rails stands that far and its margin
# inside a gap: nearer, the stack's M2 shapes end beside the rails' ends.
set halo [expr {round([setting MACRO_HALO 0] * $dbu)}]

set macro_boxes {}
set partition_x {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} { lappend macro_boxes [$inst getBBox] }
  if {$master eq "mc_channel"} { lappend partition_x [[$inst getBBox] xMin] }
}
set local_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes {$box yMin}]]
set local_top [tcl::mathfunc::max {*}[lmap box $macro_boxes {$box yMax}]]
# The straps reach a little past the rows, so that the stacks at the rows'
# outer rails come whole, with their patches.
set local_bottom [expr {$local_bottom - round(0.3 * $dbu)}]
set local_top [expr {$local_top + round(0.3 * $dbu)}]
set macro_x [lsort -integer -index 0 -unique [lmap box $macro_boxes {list [$box xMin] [$box xMax]}]]
set gaps {}
for {set i 0} {$i < [llength $macro_x] - 1} {incr i} {
  lappend gaps [list [lindex $macro_x $i 1] [lindex $macro_x [expr {$i + 1}] 0]]
}

# Pitch of the core's M5 pairs, as the grid derives it from the partitions
set partition_x [lsort -integer $partition_x]
set column_pitch [expr {[lindex $partition_x 1] - [lindex $partition_x 0]}]
set pitch [expr {round($column_pitch / ceil(double($column_pitch) / (5.0 * $dbu)))}]

# Via stacks of each net's core strap with the most cuts in the rows
set templates [dict create]
set first_left {}
foreach name {VSS VDD} {
  set lefts [dict create]
  set cuts {}
  set patches {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
        if {$y >= $local_bottom && $y <= $local_top} { lappend cuts $sbox }
      } elseif {[$sbox getTechLayer] eq $m5 && [$sbox getDX] == $strap_width} {
        dict set lefts [$sbox xMin] 1
      } elseif {[[$sbox getTechLayer] getRoutingLevel] in {3 4} && [$sbox yMin] >= $local_bottom && [$sbox yMax] <= $local_top} {
        # The generator's patches that keep a stack's M3 and M4 shapes rectangular
        lappend patches $sbox
      }
    }
  }
  set best {}
  foreach left [dict keys $lefts] {
    set stack {}
    foreach cut $cuts {
      lassign [$cut getViaXY] x y
      if {$x < $left || $x > $left + $strap_width} { continue }
      set via [$cut getBlockVia]
      if {$via eq "NULL"} { set via [$cut getTechVia] }
      # Only the stack from the rails up to M6: the cuts above stand where
      # M7 to M9 cross, which the new strap's place does not share.
      if {[[$via getBottomLayer] getRoutingLevel] < 2 || [[$via getTopLayer] getRoutingLevel] > 6} { continue }
      lappend stack [list via [expr {$x - $left}] $y $via]
    }
    foreach patch $patches {
      set centre [expr {([$patch xMin] + [$patch xMax]) / 2}]
      if {$centre < $left || $centre > $left + $strap_width} { continue }
      lappend stack [list patch [expr {[$patch xMin] - $left}] [$patch yMin] [expr {[$patch xMax] - $left}] [$patch yMax] \
        [$patch getTechLayer] [$patch getWireShapeType]]
    }
    if {[llength $stack] > [llength $best]} { set best $stack }
  }
  dict set templates $name $best
  if {$name eq "VSS"} { set first_left [tcl::mathfunc::min {*}[dict keys $lefts]] }
}

# New pairs past each core pair
set pairs 0
set vias 0
set wires [dict create]
foreach name {VSS VDD} {
  set net [$block findNet $name]
  dict set wires $name [odb::dbSWire_create $net ROUTED]
}
for {set base $first_left} {$base < [$core xMax]} {incr base $pitch} {
  foreach fraction $fractions {
    set left [expr {$base + round($pitch * $fraction)}]
    set fits 0
    foreach gap $gaps {
      lassign $gap from to
      if {$left >= $from + $halo + $margin && $left + $pair_step + $strap_width <= $to - $halo - $margin} { set fits 1 }
    }
    if {!$fits} { continue }
    foreach name {VSS VDD} offset [list 0 $pair_step] {
      set strap_left [expr {$left + $offset}]
      odb::dbSBox_create [dict get $wires $name] $m5 $strap_left $local_bottom [expr {$strap_left + $strap_width}] $local_top STRIPE
      foreach shape [dict get $templates $name] {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape -> dx y via
          odb::dbSBox_create [dict get $wires $name] $via [expr {$strap_left + $dx}] $y STRIPE
          incr vias
        } else {
          lassign $shape -> dx1 y1 dx2 y2 layer type
          odb::dbSBox_create [dict get $wires $name] $layer [expr {$strap_left + $dx1}] $y1 [expr {$strap_left + $dx2}] $y2 $type
        }
      }
    }
    incr pairs
  }
}
puts "pdn: core M5 pitch [format %.3f [expr {double($pitch) / $dbu}]] um, $pairs local M5 pairs with $vias vias between [format %.2f [expr {double($local_bottom) / $dbu}]] and [format %.2f [expr {double($local_top) / $dbu}]] um"
