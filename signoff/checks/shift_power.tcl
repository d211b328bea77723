# Shift-mode power and static drop of the bank, with SHIFT_* set by shift_power.py

# Views at the typical corner
foreach library $::env(SHIFT_LIBS) {
  read_liberty $library
}
read_db $::env(SHIFT_DB)
read_spef $::env(SHIFT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)

# Activity
read_vcd -scope $::env(SHIFT_SCOPE) $::env(SHIFT_VCD)
report_activity_annotation

# Power
report_power -digits 6

# Macros
# Each SRAM is taken at its shift-mode budget in place of the fakeregfile
# Liberty's figures, which are not characterised.
set macros 0
foreach instance [[ord::get_db_block] getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set_pdnsim_inst_power -inst [$instance getName] -power [expr {$::env(SHIFT_MACRO_MW) * 1e-3}]
  puts "MACRO [$instance getName] [[$instance getMaster] getName]"
  incr macros
}
puts "MACROS $macros"

# Feed points
# The solver feeds the grid over its whole top layer. That is the bank's
# own supply pins only while every top-layer wire of the net is a pin.
foreach net {VDD VSS} {
  set supply_net [[ord::get_db_block] findNet $net]
  set top_level 0
  foreach swire [$supply_net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set top_level [expr {max($top_level, [[$wire getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set pins {}
  foreach bterm [$supply_net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] == $top_level} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set wires 0
  set pinned 0
  foreach swire [$supply_net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getRoutingLevel] != $top_level} continue
      incr wires
      set layer [[$wire getTechLayer] getName]
      foreach pin $pins {
        lassign $pin left bottom right top
        if {[$wire xMin] >= $left && [$wire yMin] >= $bottom && [$wire xMax] <= $right && [$wire yMax] <= $top} {
          incr pinned
          break
        }
      }
    }
  }
  puts "FEED $net $layer wires $wires pinned $pinned"
}

# Static drop
set_pdnsim_net_voltage -net VDD -voltage $::env(SHIFT_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(SHIFT_WORK)/$net.voltage.csv
}
puts "SHIFT DONE"
