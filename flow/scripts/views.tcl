# Views of a placed or routed level for the level above, one corner a session
#
# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the level above. The session
# writes Liberty with write_timing_model and the LEF (slow corner only), and
# reads from the timer, into a table of its own, what scripts/view_tables.py
# needs to correct the Liberty: each output's arrival at the constraints'
# load, and each data input's slack and arrival, with the derates at six
# input slews and without them at an ideal slew. The timer gives these as
# properties of the port, since it has timed every path through it. A search
# of each input's paths (find_timing_paths -from) re-times the input's
# fanout: the 628 inputs of the top did not finish a corner in 3.5 h that
# way. The session compares the two on a sample of inputs and on every
# output, and stops if they differ. scripts/view_check.py then times the
# level as one cell of the corrected view against the table.
set view_corner $::env(VIEW_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
if {$::env(ABSTRACT_SOURCE) ni {3_place 3_5_place_dp}} {
  set ::clock_tree_built 1
}
set ::env(VCE_ABSTRACT) 1
read_sdc $::env(VCE_SDC)
# A routed level brings its extracted wires, a placed one estimates them.
if {$::env(ABSTRACT_SOURCE) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# write_timing_model counts the clock's source latency into the arcs
set_clock_latency -source 0 [all_clocks]
set stem $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner $stem.model.lib

set table [open $stem.ports.tsv w]
# A time in ps, or "none" where the timer has no constrained path
proc time_of {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.4f $value]
}

proc search_arrival {port min_max edge} {
  set paths [find_timing_paths -path_delay $min_max -${edge}_to $port]
  if {[llength $paths] == 0} {
    return none
  }
  time_of [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}

proc search_input {port min_max edge} {
  set paths [find_timing_paths -path_delay $min_max -${edge}_from $port]
  if {[llength $paths] == 0} {
    return {none none}
  }
  set path [lindex $paths 0]
  list [time_of [get_property $path slack]] [time_of [get_property [lindex [get_property $path points] 0] arrival]]
}

proc differs {a b} {
  if {$a eq "none" || $b eq "none"} {
    return [expr {$a ne $b}]
  }
  expr {abs($a - $b) > 0.01}
}

# Outputs: the latest arrival in the slow and typical views, which serve
# setup, the earliest in the fast view, which serves hold
set arc_path [expr {$view_corner eq "fast" ? "min" : "max"}]
set checked 0
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  set line [list output $name [format %.4f $load] $arc_path]
  foreach edge {rise fall} {
    set arrival [time_of [get_property [sta::get_port_pin $port] arrival_${arc_path}_$edge]]
    set searched [search_arrival $port $arc_path $edge]
    # An output that the timer reaches only from an unclocked start (a tie)
    # has an arrival but no constrained path.
    if {$searched ne "none" && [differs $arrival $searched]} {
      error "views: $name $edge arrives at $arrival ps as a property and at $searched ps on its worst path"
    }
    if {$searched eq "none"} {
      set arrival none
    }
    incr checked
    lappend line $arrival
  }
  puts $table [join $line \t]
}

# Inputs
set input_slews {5 20 50 100 200 320}
set data_inputs [all_inputs -no_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
# Paths from an input through to an output are arcs of their own.
set_false_path -to [all_outputs]
set clk_period [get_property [get_clocks clk] period]
puts $table [join [list period clk [format %.4f $clk_period]] \t]

# An input that drives nothing (the top's AXI address bits below the word)
# has no path, but the timer gives its pin a slack of minus its arrival, and
# one that the constraints hold at a constant (the top's scan_clk) reads a
# slack of 0 at times. Neither gets figures. A pin that drives nothing has no edge out of
# its vertex in the timing graph.
proc drives_nothing {port} {
  set edges [[lindex [[sta::get_port_pin $port] vertices] 0] out_edge_iterator]
  set none [expr {![$edges has_next]}]
  $edges finish
  return $none
}
set unloaded {}
set held {}
foreach port $data_inputs {
  if {[drives_nothing $port]} {
    lappend unloaded [get_full_name $port]
  } elseif {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend held [get_full_name $port]
  }
}

# Slack and arrival at the pin, in the order max rise, max fall, min rise, min fall
proc port_figures {port} {
  global unloaded held
  set figures {}
  foreach min_max {max min} {
    foreach edge {rise fall} {
      if {[get_full_name $port] in [concat $unloaded $held]} {
        lappend figures none none
      } else {
        lappend figures [time_of [get_property $port slack_${min_max}_$edge]] \
          [time_of [get_property [sta::get_port_pin $port] arrival_${min_max}_$edge]]
      }
    }
  }
  return $figures
}

# The timer's required times are found for the whole design first, so that
# every pin's slack is read from the same timing. The figures that it wrote
# are kept in written(PORT).
proc write_inputs {table label slew} {
  global data_inputs written
  sta::find_requireds
  foreach port $data_inputs {
    set written([get_full_name $port]) [port_figures $port]
    puts $table [join [list input [get_full_name $port] $label $slew {*}$written([get_full_name $port])] \t]
  }
}

# Every 40th input and every input without figures are searched as well,
# at the first slew with the derates, and compared with what was written.
set sample {}
for {set i 0} {$i < [llength $data_inputs]} {incr i 40} {
  lappend sample [lindex $data_inputs $i]
}
foreach port $data_inputs {
  if {[get_full_name $port] in [concat $unloaded $held]} {
    lappend sample $port
  }
}
set sampled 0
foreach slew $input_slews {
  set_input_transition $slew $data_inputs
  write_inputs $table derated $slew
  if {$slew == [lindex $input_slews 0]} {
    foreach port $sample {
      set figures $written([get_full_name $port])
      foreach min_max {max min} {
        foreach edge {rise fall} {
          set property [lrange $figures 0 1]
          set figures [lrange $figures 2 end]
          set searched [search_input $port $min_max $edge]
          if {[differs [lindex $property 0] [lindex $searched 0]]
              || ([lindex $searched 0] ne "none" && [differs [lindex $property 1] [lindex $searched 1]])} {
            error "views: [get_full_name $port] $min_max $edge reads slack and arrival $property as properties and $searched on its worst path"
          }
          incr sampled
        }
      }
    }
  }
}
unset_timing_derate
set_input_transition 0 $data_inputs
write_inputs $table plain 0
close $table
puts "Views: $checked output arrivals and $sampled input slacks of [llength $data_inputs] inputs agree with the path search; [llength $unloaded] inputs drive nothing ([join $unloaded]), [llength $held] are held constant ([join $held]); table $stem.ports.tsv"

# Supply pins in pieces
# Sign-off draws a hardened block's current at the middle of each of its pin
# shapes. Written as one shape a strap, a bank's 92 mA landed on one line
# across its middle, which the top's grid cannot spread (2.5% of drop at the
# top with any grid). With ABSTRACT_SUPPLY_PIECE, the abstract therefore
# gives each supply strap as pieces cut halfway between the level above's M7
# pairs, which stand every ABSTRACT_SUPPLY_PIECE um from the block's middle,
# so that each piece takes one pair and its via array. The database and the
# GDS keep whole straps.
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
