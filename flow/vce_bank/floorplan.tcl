# Bank outline, ahead of initialize_floorplan

source [file join [file dirname [info script]] .. scripts scan_swap.tcl]

# Outline
# The width is fixed by the top's column of four banks (BANK_CORE_WIDTH) and
# the height by the outline at RTL freeze (BANK_CORE_HEIGHT). The height that
# would bring the synthesized cells, taps and macros to BANK_UTILIZATION
# percent, once the cells have grown by BANK_CELL_GROWTH, is printed beside
# it. The north edge holds the macro row and the margin is 1.08 um (four rows).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set width $::env(BANK_CORE_WIDTH)
set utilization [expr {$::env(BANK_UTILIZATION) / 100.0}]
set grown [expr {$cell_area * (1.0 + $::env(BANK_CELL_GROWTH))}]
set row 0.27

# A tap at each row end and every 25 um between
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set height [expr {($grown + $macro_area) / $utilization / $width}]
set taps [expr {ceil($height / $row) * (2 + floor($width / 25.0))}]
set height [expr {($grown + $macro_area + $taps * $tap_area) / $utilization / $width}]
set estimate [expr {ceil($height / $row) * $row}]
set height $::env(BANK_CORE_HEIGHT)

set margin 1.08
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]

puts [format "Bank outline: cells %.0f um2 (%.0f after growth), macros %.0f um2, taps %.0f um2" \
  $cell_area $grown $macro_area [expr {$taps * $tap_area}]]
puts [format "Bank outline: core %.3f x %.3f um, die %.3f x %.3f um (%.2f um tall at the synthesized cells)" \
  $width $height $die_width $die_height $estimate]
