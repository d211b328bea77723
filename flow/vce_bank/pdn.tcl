# Bank power grid, M1 to M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, M5 straps across them and M6 straps on top. The M6
# straps are the bank's supply pins, where the top's M7 lands. At a 5.4 um M5
# pitch the top rows of the pin channels, far from any M6 strap, dropped 1.3%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM macros
# Each macro draws 5 to 6 mW, all of it through its M4 supply bars, which
# cross the whole macro. With only the core's M5 straps over it a tag macro
# dropped 1.95%. Its own M5 straps at 1.08 um put a via stack on every bar
# every 1.08 um, and pdngen fills each crossing with a full via array.
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeregfile_32x46} \
  -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
