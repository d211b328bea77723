# Bank macro row

# The ten macros stand in one row along the north edge, in mirrored pairs
# whose pin edges face a shared channel. The tag pair is at the west end,
# where the lookup starts, and the data macros follow in word order toward
# the east, where fills enter and writebacks leave. Within a pair the west
# macro is mirrored (MY) so that its pins, which are all on the macro's west
# edge in R0, face east. Pairs stand back to back.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macro_index {inst} {
  regexp {(\d+)\D*$} [regsub -all {u_macro$} [$inst getName] {}] -> index
  return $index
}

set tags {}
set data {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_32x46 { lappend tags $inst }
    fakeregfile_128x64 { lappend data $inst }
  }
}
if {[llength $tags] != 2 || [llength $data] != 8} {
  error "expected 2 tag and 8 data macros, found [llength $tags] and [llength $data]"
}
set tags [lsort -command {apply {{a b} {expr {[macro_index $a] - [macro_index $b]}}}} $tags]
set data [lsort -command {apply {{a b} {expr {[macro_index $a] - [macro_index $b]}}}} $data]

# Row from west to east
# x stays on the site grid and y on the M4 tracks (0.048 um), where the
# macro pins sit.
set site [expr {round(0.054 * $dbu)}]
set track [expr {round(0.048 * $dbu)}]
set channel [expr {round($::env(BANK_PIN_CHANNEL) * $dbu)}]
set x [$core xMin]

foreach {west east} [concat $tags $data] {
  foreach inst [list $west $east] orient {MY R0} {
    set master [$inst getMaster]
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site - 1) / $site) * $site}]
    set y [expr {(([$core yMax] - [$master getHeight]) / $track) * $track}]
    place_macro -macro_name [$inst getName] -orientation $orient \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -exact
    set x [expr {$x + [$master getWidth]}]
    if {$orient eq "MY"} {
      set x [expr {$x + $channel}]
    }
  }
}

if {$x > [$core xMax]} {
  error "macro row ends at [expr {double($x) / $dbu}] um, beyond the core"
}

# Pin channels
# Each channel between facing pin edges carries some 400 macro nets (read
# data, write data, address) down to the logic. With logic placed inside it,
# global routing overflowed at the channels' south mouths and detailed
# routing stalled there (runs/bank_route_01). Soft blockages keep the global
# placer out of the channels; the legalizer may still put repair buffers
# there, next to the pins that need them.
set channels 0
set macros [lsort -integer -index 0 [lmap inst [concat $tags $data] {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$inst getOrient]
}]]
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
  lassign $west wx0 wy0 wx1 worient
  lassign $east ex0 ey0 ex1 eorient
  if {$worient ne "MY" || $eorient ne "R0"} continue
  set blockage [odb::dbBlockage_create $block $wx1 [expr {max($wy0, $ey0)}] $ex0 [$core yMax]]
  $blockage setSoft
  incr channels
}
puts "Bank floorplan: $channels pin channels kept free of logic by soft blockages"
if {$channels != 5} {
  error "expected 5 pin channels, found $channels"
}
