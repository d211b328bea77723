# Top power grid: rails and M5/M6 over the top's own rows, M7 onto the banks'
# M6 pins and the PUB SRAMs, and M8/M9 meshes under the bump array

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set banks [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vce_bank"} continue
  set inst
}]
set bank_box [[lindex $banks 0] getBBox]
set bank_middle [expr {([$bank_box xMin] + [$bank_box xMax]) / 2.0 / $dbu}]
set bank_width [expr {double([$bank_box getDX]) / $dbu}]

# Core grid
# M5 straps every 2.7 um keep the rails short where rows end beside a macro.
# M7 keeps its 10.8 um pitch over the rows, since the east strip routes most
# of the top's M7 signals, and M8 carries no signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 0.96 -spacing 0.5 -pitch 2.92 -offset 1.0

# Bumps and M9
# The bump columns stand 50 um apart with one over the banks' middle, so
# three stand over the banks and one over the east strip, and VDD and VSS
# alternate along both columns and rows. M9 straps of 5.25 um repeat every
# 12.5 um for each net, VSS 3.125 um east and VDD 3.125 um west of every
# column, so each 16 um pad covers one whole strap of its own net.
set column [expr {$bank_middle - 50.0 * floor($bank_middle / 50.0)}]
set first [expr {$column + 3.125}]
while {$first - 12.5 - 2.625 >= $core_x} {
  set first [expr {$first - 12.5}]
}
add_pdn_stripe -grid core -layer M9 -nets {VSS VDD} -width 5.25 -spacing 1.0 -pitch 12.5 \
  -offset [expr {$first - $core_x}]

# The V6 and V8 arrays need a wider cut pitch than pdngen's default to meet
# the deck's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks
# Their M6 straps are their supply pins. M7 pairs every 2.7 um land on each
# of them with a via array and carry the banks' current, nine tenths of the
# top's, up to M8. Sign-off draws a macro's current at the middle of each of
# its pin shapes, so one pair straddles the bank's middle.
define_pdn_grid -name banks -macro -cells vce_bank -voltage_domains CORE
set pair [expr {$bank_width / 2 - 0.308}]
set pair [expr {$pair - 2.7 * floor(($pair - 0.3) / 2.7)}]
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.072 -pitch 2.7 -offset $pair
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

# PUB SRAMs
# Each draws its whole current through the M4 supply bars across the macro.
# M5 straps every 1.08 um put a via on every bar, and M6 every 1.08 um and
# M7 over the whole macro take it up to M8.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.072 -pitch 1.232 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
