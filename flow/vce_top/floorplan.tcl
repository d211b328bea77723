# Top outline, ahead of initialize_floorplan

source [file join [file dirname [info script]] .. scripts scan_swap.tcl]

# Outline
# The core is the bank column with the west and east strips beside it, and
# the outline is TOP_ASPECT times as tall as wide. The north band above the
# banks takes the rest of the height. The margin is 1.08 um (four rows).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank [[ord::get_db] findMaster vce_bank]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]

set margin 1.08
set width [expr {$::env(TOP_WEST_STRIP) + $bank_width + $::env(TOP_EAST_STRIP)}]
set width [expr {ceil($width / 0.054) * 0.054}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$::env(TOP_ASPECT) * $die_width}]
set height [expr {floor(($die_height - 2 * $margin) / 0.27) * 0.27}]
set die_height [expr {$height + 2 * $margin}]
if {$height < 4 * $bank_height} {
  error "the outline holds no column of four banks"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
puts [format "Top outline: die %.3f x %.3f um (aspect %.3f), banks %.3f x %.3f um, north band %.2f um" \
  $die_width $die_height [expr {$die_height / $die_width}] $bank_width $bank_height \
  [expr {$height - 4 * $bank_height}]]
