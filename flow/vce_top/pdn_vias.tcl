# Grid vias at stripe ends

# Where a stripe ends inside a crossing strap, at the PUB macros' edges and
# the core's, pdngen still puts a via array into the overlap. Its cuts then
# touch the stripe's end or stand out of the strap (V7 out of M8 under PUB 3
# by 8 nm), so we remove every array whose cuts do not keep the rule's
# enclosure from the line ends of both of its wires. The stripes keep their
# vias at every other crossing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enclosures {V4 0.011 V5 0.011 V6 0.011 V7 0.011 V8 0.020}
set bin [expr {2 * $dbu}]

# Wires of each net and layer, binned across their direction
proc pdn_wire_bins {net} {
  upvar bin bin
  set bins [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M5 M6 M7 M8 M9}} continue
      set vertical [expr {[[$box getTechLayer] getDirection] eq "VERTICAL"}]
      set low [expr {$vertical ? [$box xMin] : [$box yMin]}]
      set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
      for {set slot [expr {$low / $bin}]} {$slot <= $high / $bin} {incr slot} {
        dict lappend bins "$layer $slot" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $bins
}

# Gap from a cut array to the nearer line end of the best wire under it,
# negative where the cuts stand out of it, and whether any wire of the net
# is under it at all
proc pdn_end_gap {bins layer cuts} {
  upvar bin bin
  lassign $cuts x0 y0 x1 y1
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set slot [expr {($vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2) / $bin}]
  if {![dict exists $bins "$layer $slot"]} {
    return [list 0 0]
  }
  set best ""
  foreach wire [dict get $bins "$layer $slot"] {
    lassign $wire wx0 wy0 wx1 wy1
    if {$x1 <= $wx0 || $x0 >= $wx1 || $y1 <= $wy0 || $y0 >= $wy1} continue
    set along [expr {$vertical ? min($y0 - $wy0, $wy1 - $y1) : min($x0 - $wx0, $wx1 - $x1)}]
    set across [expr {$vertical ? min($x0 - $wx0, $wx1 - $x1) : min($y0 - $wy0, $wy1 - $y1)}]
    set gap [expr {$across < 0 ? min($along, $across) : $along}]
    if {$best eq "" || $gap > $best} {
      set best $gap
    }
  }
  if {$best eq ""} {
    return [list 0 0]
  }
  return [list 1 $best]
}

set removed [dict create]
set kept 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bins [pdn_wire_bins $net]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M4 M5 M6 M7 M8}} continue

      # Cut array in the design's coordinates
      lassign [$box getViaXY] origin_x origin_y
      set cuts {}
      set cut_layer ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "CUT"} continue
        set cut_layer [$layer getName]
        set corners [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + [$shape yMin]}] \
          [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}]]
        if {$cuts eq ""} {
          set cuts $corners
        } else {
          lassign $cuts a0 b0 a1 b1
          lassign $corners c0 d0 c1 d1
          set cuts [list [expr {min($a0, $c0)}] [expr {min($b0, $d0)}] [expr {max($a1, $c1)}] [expr {max($b1, $d1)}]]
        }
      }
      if {![dict exists $enclosures $cut_layer]} continue
      set limit [expr {round([dict get $enclosures $cut_layer] * $dbu)}]

      # Both wires must be the net's own, so vias onto macro pins stay
      set faults 0
      set judged 1
      foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
        lassign [pdn_end_gap $bins $layer $cuts] holding gap
        if {!$holding} {
          set judged 0
        } elseif {$gap < $limit} {
          incr faults
        }
      }
      if {$judged && $faults} {
        dict incr removed $cut_layer
        odb::dbSBox_destroy $box
      } else {
        incr kept
      }
    }
  }
}
puts "PDN vias: [expr {[dict size $removed] ? $removed : {none}}] removed at stripe ends, $kept kept"
