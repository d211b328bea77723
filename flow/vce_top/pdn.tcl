# Top power grid: rails and M5/M6 over the top's own rows, M7 across
# everything onto the banks' M6 pins, and an M8/M9 mesh under the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 4.0

# Bumps stand on a 50 um grid from 25 um inside the die, VDD and VSS in
# alternate columns. Four M9 straps run under each column, within its 16 um
# pad, so that a bump feeds every strap beneath it.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
foreach net {VDD VSS} column {25.0 75.0} {
  foreach offset {-6.0 -2.0 2.0 6.0} {
    add_pdn_stripe -grid core -layer M9 -nets $net -width 1.6 -pitch 100.0 \
      -offset [expr {$column + $offset - $core_x}]
  }
}

# The V6 and V8 arrays need a wider cut pitch than pdngen's default to meet
# the deck's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks
# Their M6 straps are their supply pins, and the top's M7 lands on them.
define_pdn_grid -name banks -macro -cells vce_bank -voltage_domains CORE
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# PUB SRAMs
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}
