# M9 straps at most 2 um wide

# The floorplan draws each M9 strap 5.25 um wide, and the deck allows M9 at
# most 2 um (M9.W.5). M9 and M8 carry no signals, so the routed top gets its
# straps redrawn here: each strap becomes two 2 um straps along its edges,
# 1.25 um apart, and each V8 array on it two arrays of the same rows. The
# bumps land on both (see the supply sources of the sign-off configuration).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
set strap_width [expr {round(2.0 * $dbu)}]
set cut [expr {round(0.040 * $dbu)}]
set cut_pitch [expr {round(0.114 * $dbu)}]
set enclosure [expr {round(0.040 * $dbu)}]

proc eco_grid_via {block params columns} {
  set name "eco_via8_9_[$params getNumCutRows]x$columns"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  return $via
}

set straps 0
set arrays 0
foreach name {VDD VSS} {
  set net [$block findNet $name]

  # Old straps and arrays
  set old_straps {}
  set old_vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"} {
          lappend old_vias [list $swire $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          odb::dbSBox_destroy $box
        }
      } elseif {[$box getTechLayer] eq $m9} {
        lappend old_straps [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
      }
    }
  }

  # New straps
  set new_straps {}
  foreach strap $old_straps {
    lassign $strap swire x0 y0 x1 y1
    if {$x1 - $x0 < 2 * $strap_width + $dbu} {
      error "M9 strap of $name at $x0 is [expr {double($x1 - $x0) / $dbu}] um wide, too narrow to split"
    }
    foreach {left right} [list $x0 [expr {$x0 + $strap_width}] [expr {$x1 - $strap_width}] $x1] {
      odb::dbSBox_create $swire $m9 $left $y0 $right $y1 STRIPE
      lappend new_straps [list $left $right]
      incr straps
    }
  }

  # New V8 arrays, where each new strap crosses the M8 strap of an old array
  foreach array $old_vias {
    lassign $array swire via x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    foreach strap $new_straps {
      lassign $strap left right
      set left [expr {max($left, $x0)}]
      set right [expr {min($right, $x1)}]
      set columns [expr {($right - $left - 2 * $enclosure - $cut) / $cut_pitch + 1}]
      if {$columns < 1} continue
      set params [$via getViaParams]
      $params setXTopEnclosure $enclosure
      set new_via [eco_grid_via $block $params $columns]
      odb::dbSBox_create $swire $new_via [expr {($left + $right) / 2}] $y STRIPE
      incr arrays
    }
  }

  # Pins
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes [lmap box [$bpin getBoxes] {
        list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }]
      if {[lsearch -index 0 $boxes $m9] < 0} continue
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set pieces [list [list $x0 $x1]]
        if {$layer eq $m9} {
          set pieces [list [list $x0 [expr {$x0 + $strap_width}]] [list [expr {$x1 - $strap_width}] $x1]]
        }
        foreach piece $pieces {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $layer [lindex $piece 0] $y0 [lindex $piece 1] $y1
          $pin setPlacementStatus $status
        }
      }
    }
  }
}
puts "ECO grid: [llength [$block getVias]] block vias, $straps M9 straps of 2 um, $arrays V8 arrays"
