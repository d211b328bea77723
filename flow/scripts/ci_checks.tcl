# Flow guards on a globally placed database

read_db $::env(PLACED_DB)

# Cells must legalize around the fixed macros, and nothing may overlap
detailed_placement
check_placement -verbose

# Every supply shape and every cell reaches VDD and VSS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(LEGAL_DB)
