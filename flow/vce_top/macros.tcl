# Top macro placement, pin sides and the clock control guide

# The four banks stand in one column between the west and east strips, bank 0
# at the south, in R0 so that their update pins face the crossbar and the
# rest face the east strip. The four PUB macros stand against the core's
# east edge in two pairs, PUB 0 and PUB 1 on the core's south edge and PUB 2
# and PUB 3 on its north edge, in R0 with their pins toward the strip's
# logic, each pair 2 halos apart. The middle of the east edge stays clear
# for the east pins. Each PUB at its own bank's height left channels between
# the PUBs that the placer may leave without a cell: 35.9 um between PUB 0
# and PUB 1 and 90.8 um between PUB 2 and PUB 3 in run clean_01, against the
# 12 um limit on plain channels. In pairs the only channels between PUBs are
# the 4.3 um between the halos.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

proc by_index {insts} {
  return [lsort -command {apply {{a b} {
    regexp {(\d+)} [$a getName] -> x
    regexp {(\d+)} [$b getName] -> y
    expr {$x - $y}
  }}} $insts]
}

set banks {}
set pubs {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    vce_bank { lappend banks $inst }
    fakeregfile_128x64 { lappend pubs $inst }
  }
}
if {[llength $banks] != 4 || [llength $pubs] != 4} {
  error "expected 4 banks and 4 PUB macros, found [llength $banks] and [llength $pubs]"
}
set banks [by_index $banks]
set pubs [by_index $pubs]

# Banks stay on the M4 and M6 tracks (0.192 um in y) and the site grid in x.
set site [expr {round(0.054 * $dbu)}]
set tracks [expr {round(0.192 * $dbu)}]
set x [expr {[$core xMin] + round($::env(TOP_WEST_STRIP) * $dbu / $site) * $site}]
set y [$core yMin]
set bank_y {}
foreach bank $banks {
  set y [expr {(($y + $tracks - 1) / $tracks) * $tracks}]
  place_macro -macro_name [$bank getName] -orientation R0 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -exact
  lappend bank_y $y
  set y [expr {$y + [[$bank getMaster] getHeight]}]
}
set bank_height [[[lindex $banks 0] getMaster] getHeight]
set bank_east [expr {$x + [[[lindex $banks 0] getMaster] getWidth]}]
set north_band [expr {double([$core yMax] - $y) / $dbu}]

# PUB macros on the M4 tracks (0.048 um)
set pin_track [expr {round(0.048 * $dbu)}]
set pub_master [[lindex $pubs 0] getMaster]
set pub_height [$pub_master getHeight]
set pub_x [expr {[$core xMin] + (([$core xMax] - [$pub_master getWidth] - [$core xMin]) / $site) * $site}]
# Each PUB stands on the M4 tracks, so that its pins have access: PUB 0 at
# the first track above the core's south edge (at the edge itself, 0.024 um
# off the tracks, the router could not reach a tied pin, DRT-0206 in run
# clean_02), PUB 3 at the last track below its north edge, and PUB 1 and
# PUB 2 at the first track at least two halos from them.
set pair_gap [expr {2 * $halo}]
proc track_up {y step} { return [expr {(($y + $step - 1) / $step) * $step}] }
proc track_down {y step} { return [expr {($y / $step) * $step}] }
set pub_ys [list [track_up [$core yMin] $pin_track]]
lappend pub_ys [track_up [expr {[lindex $pub_ys 0] + $pub_height + $pair_gap}] $pin_track]
set pub3_y [track_down [expr {[$core yMax] - $pub_height}] $pin_track]
lappend pub_ys [track_down [expr {$pub3_y - $pair_gap - $pub_height}] $pin_track] $pub3_y
foreach pub $pubs pub_y $pub_ys {
  place_macro -macro_name [$pub getName] -orientation R0 \
    -location [list [expr {double($pub_x) / $dbu}] [expr {double($pub_y) / $dbu}]] -exact
}

# Pin sides
# Update lanes along the bank column on the west edge, the memory channels
# between PUB 1 and PUB 2 on the east edge, and registers, test, clocks and
# resets on the north edge.
set lanes {}
set memory {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match up_* $name]} {
    lappend lanes $name
  } elseif {[string match mem_* $name]} {
    lappend memory $name
  } else {
    lappend north $name
  }
}
set east_low [expr {[[[lindex $pubs 1] getBBox] yMax] + $halo}]
set east_high [expr {[[[lindex $pubs 2] getBBox] yMin] - $halo}]
set_io_pin_constraint -pin_names $lanes -region \
  left:[expr {double([lindex $bank_y 0]) / $dbu}]-[expr {double($y) / $dbu}]
set_io_pin_constraint -pin_names $memory -region \
  right:[expr {double($east_low) / $dbu}]-[expr {double($east_high) / $dbu}]
set_io_pin_constraint -pin_names $north -region top:*

# Clock control guide
# The clock control stays in the east strip at mid-height, so that its five
# partition clocks reach the bank clock pins along similar lengths. The AXI
# clock gate and its reset synchronizer stay out of it: from there the gate,
# an ICGx1, drove the AXI registers' tree in the north band through 150 um of
# wire and put them 400 ps behind the rest of the top.
set middle [lindex $bank_y 2]
set guide [odb::dbRegion_create $block clock_control]
$guide setRegionType INCLUSIVE
odb::dbBox_create $guide [expr {$bank_east + $halo}] [expr {$middle - 10 * $dbu}] \
  [expr {$pub_x - $halo}] [expr {$middle + 10 * $dbu}]
set group [odb::dbGroup_create $guide clock_control]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_clock_ctrl.* [$inst getName]] && ![string match u_clock_ctrl.u_axi_* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts [format "Top macros: banks at x %.3f um, north band %.2f um, %d clock control cells guided" \
  [expr {double($x) / $dbu}] $north_band $members]
