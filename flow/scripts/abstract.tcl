# Views of a placed or routed partition for the level above, one corner a session

# With several corners loaded, every view gets the slow corner's
# clock-to-output, which would hide hold misses at the top.
set view_corner $::env(VIEW_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

if {$::env(ABSTRACT_SOURCE) ni {3_place 3_5_place_dp}} {
  set ::clock_tree_built 1
}
set ::env(VCE_ABSTRACT) 1
read_sdc $::env(VCE_SDC)
# A routed partition brings its extracted wires, a placed one estimates them.
if {$::env(ABSTRACT_SOURCE) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# write_timing_model counts the clock's source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib

# Supply pins in pieces
# Sign-off draws a hardened block's current at the middle of each of its pin
# shapes. Written as one shape a strap, a bank's 92 mA landed on one line
# across its middle, which the top's grid cannot spread (2.5% of drop at the
# top with any grid). The abstract therefore gives each M6 strap as pieces
# cut halfway between the top's M7 pairs, which stand every
# ABSTRACT_SUPPLY_PIECE um from the block's middle, so that each piece takes
# one pair and its via array. The database and the GDS keep whole straps.
if {[info exists ::env(ABSTRACT_SUPPLY_PIECE)] && $view_corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch [expr {round($::env(ABSTRACT_SUPPLY_PIECE) * $dbu)}]
  set cut [expr {([$die xMin] + [$die xMax]) / 2 + $pitch / 2}]
  set pieces 0
  foreach name {VDD VSS} {
    foreach bterm [[$block findNet $name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] {
          list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        foreach box $boxes {
          lassign $box layer x0 y0 x1 y1
          set left $x0
          set right [expr {$cut - $pitch * (($cut - $x0) / $pitch)}]
          while {$left < $x1} {
            if {$right <= $left} {
              set right [expr {$right + $pitch}]
            }
            set piece [odb::dbBPin_create $bterm]
            odb::dbBox_create $piece $layer $left $y0 [expr {min($right, $x1)}] $y1
            $piece setPlacementStatus $status
            set left [expr {min($right, $x1)}]
            incr pieces
          }
        }
      }
    }
  }
  puts "Abstract: supply pins written as $pieces pieces"
}

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
