# Bank pin sides

# Crossbar updates enter on the west edge, beside the tags where the lookup
# starts. Every other signal faces the top's east strip, and the clock pin
# sits at the middle of the east edge, where the top's clock control drives
# the banks from.
set block [ord::get_db_block]
set west {}
set east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match upd_* $name]} {
    lappend west $name
  } elseif {$name ne "clk"} {
    lappend east $name
  }
}

set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names clk -region right:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]
