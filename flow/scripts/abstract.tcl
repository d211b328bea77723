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
set view_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner $view_file

# Output arcs
# write_timing_model gives each output one clock-to-output arc, and its
# tables leave out the wire inside the block between the output's driver and
# its pin. At SS the bank's rpl_ready read 753 ps (rise) in the view and
# 866 ps in the timer, wb_valid 458 and 541 ps, wb_data[150] 779 and 820 ps,
# since those drivers see 22 to 27 fF of wire. The arc also comes from the
# latest path, and the level above times hold on it too: at FF wb_data[150]
# read 533 ps in the view against 246 ps on its earliest path, so the top saw
# no hold miss on the wires out of a bank, and flat timing read -11.2 ps
# there (run top_eco_01). Each output's cell_rise and cell_fall tables are
# therefore moved so that, at the constraints' load, they give the timer's
# arrival: the latest in the slow and typical views, which serve setup, and
# the earliest in the fast view, which serves hold. Setup at FF, which the
# fast view then times from the earliest path, is read in the flat timing.
proc port_arrival {port min_max edge} {
  set ends [find_timing_paths -path_delay $min_max -${edge}_to $port]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}

# The value of a one-axis table at a load, linear between its points
proc table_at {group load} {
  if {![regexp {index_1\("([^"]*)"\)} $group -> index]
      || ![regexp {values\("([^"]*)"\)} $group -> values]} {
    error "output arcs: no one-axis table in $group"
  }
  set index [lmap value [split $index ,] { string trim $value }]
  set values [lmap value [split $values ,] { string trim $value }]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# The table moved so that it gives the arrival at the load
proc moved_table {group load arrival} {
  set delta [expr {$arrival - [table_at $group $load]}]
  regexp -indices {values\("([^"]*)"\)} $group -> span
  lassign $span first last
  set values [lmap value [split [string range $group $first $last] ,] {
    format %.5f [expr {[string trim $value] + $delta}]
  }]
  list [string replace $group $first $last [join $values ", "]] $delta
}

set arc_path [expr {$view_corner eq "fast" ? "min" : "max"}]
set file [open $view_file]
set text [read $file]
close $file
set moved 0
set largest 0.0
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  set arrivals {}
  foreach edge {rise fall} {
    set arrival [port_arrival $port $arc_path $edge]
    if {$arrival eq ""} {
      set arrivals {}
      break
    }
    lappend arrivals $edge $arrival
  }
  if {[llength $arrivals] == 0} {
    puts "Output arcs: $name has no clocked path, left as written"
    continue
  }
  set start [string first "pin(\"$name\")" $text]
  if {$start < 0} {
    error "output arcs: no pin $name in $view_file"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set block [string range $text $start [expr {$end - 1}]]
  # The clock-to-output arc: an output can also have a combinational arc
  # ahead of it (the top's scan_out from test_mode), which stays as written.
  if {![regexp -indices {timing_type : (rising|falling)_edge} $block clocked]} {
    error "output arcs: no clock-to-output arc for $name"
  }
  set arc [string last "timing (" $block [lindex $clocked 0]]
  if {$arc < 0} {
    set arc [string last "timing(" $block [lindex $clocked 0]]
  }
  if {$arc < 0} {
    error "output arcs: no timing group around the clocked arc of $name"
  }
  foreach {edge arrival} $arrivals {
    set at [string first "cell_$edge\(" $block $arc]
    if {$at < 0} {
      error "output arcs: no cell_$edge arc for $name"
    }
    set close [string first "\}" $block $at]
    lassign [moved_table [string range $block $at $close] $load $arrival] group delta
    set block [string replace $block $at $close $group]
    if {abs($delta) > abs($largest)} {
      set largest $delta
      set largest_at "$name $edge"
    }
  }
  set text [string replace $text $start [expr {$end - 1}] $block]
  incr moved
}
# Input constraints
# write_timing_model times the setup and hold constraints of the inputs
# without the derates and at an ideal input slew, and writes each as one
# number. In the slow view the bank's miss_ready read 317.7 ps of setup, the
# derated timer about 350 ps at an ideal slew, and the top met the view while
# flat timing missed (run top_eco_03). Each input's constraints are therefore
# written again as tables over the input's slew: the written number, moved by
# what the derates and the slew change on the worst path from the input to a
# register. With the input arriving at a and the path's slack s, setup moves
# by the change of -(s + a) and hold by the change of a - s, from the timer
# without derates at an ideal slew to the derated timer at each slew. The
# clock's uncertainty, which the level above applies itself, is left out.
# On a path that a clock of a port captures, the written setup is T - s - a
# and hold a - s without derates (T the period); each such number is compared
# with them first.
set input_slews {5 20 50 100 200}
set data_inputs [all_inputs -no_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
# Paths from an input through to an output are arcs of their own.
set_false_path -to [all_outputs]

# The worst path from an input to a register: -(s + a) for setup and a - s
# for hold, and the period of its capturing clock where that is a clock of a
# port (0 for a generated clock)
proc input_terms {port min_max edge} {
  set paths [find_timing_paths -path_delay $min_max -${edge}_from $port]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set arrival [get_property [lindex [get_property $path points] 0] arrival]
  set clock [get_property $path endpoint_clock]
  set period 0
  if {$clock ne "" && ![get_property $clock is_generated]} {
    set period [get_property $clock period]
  }
  if {$min_max eq "max"} {
    return [list [expr {-($slack + $arrival)}] $period]
  }
  return [list [expr {$arrival - $slack}] $period]
}

array unset derated
foreach slew $input_slews {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    foreach min_max {max min} {
      foreach edge {rise fall} {
        lappend derated([get_full_name $port],$min_max,$edge) [lindex [input_terms $port $min_max $edge] 0]
      }
    }
  }
}
unset_timing_derate
set_input_transition 0 $data_inputs
array unset plain
foreach port $data_inputs {
  foreach min_max {max min} {
    foreach edge {rise fall} {
      set plain([get_full_name $port],$min_max,$edge) [input_terms $port $min_max $edge]
    }
  }
}

set template "  lu_table_template(vce_input_slew) {\n    variable_1 : constrained_pin_transition;\n    index_1(\"[join [lmap slew $input_slews { format %.5f $slew }] {, }]\");\n  }\n"
set at [string first "  lu_table_template(" $text]
if {$at < 0} {
  error "input constraints: no table template in $view_file"
}
set text "[string range $text 0 [expr {$at - 1}]]$template[string range $text $at end]"
set rewritten 0
set compared 0
set input_largest 0.0
set input_largest_at ""
foreach port $data_inputs {
  set name [get_full_name $port]
  set start [string first "pin(\"$name\")" $text]
  if {$start < 0} {
    error "input constraints: no pin $name in $view_file"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set block [string range $text $start [expr {$end - 1}]]
  foreach {type min_max} {setup_rising max hold_rising min} {
    set type_at [string first "timing_type : $type;" $block]
    if {$type_at < 0} {
      if {[lindex $plain($name,$min_max,rise) 0] ne ""} {
        error "input constraints: $name has a $min_max path but no $type group"
      }
      continue
    }
    foreach edge {rise fall} {
      set at [string first "${edge}_constraint(scalar)" $block $type_at]
      set close [string first "\}" $block $at]
      if {$at < 0 || ![regexp {values\("([^"]*)"\)} [string range $block $at $close] -> old]} {
        error "input constraints: no scalar ${edge}_constraint in the $type group of $name"
      }
      lassign $plain($name,$min_max,$edge) term period
      set terms $derated($name,$min_max,$edge)
      if {$term eq "" || "" in $terms} {
        error "input constraints: $name has a $type group but no $min_max path ($edge)"
      }
      if {$min_max eq "max" && $period > 0} {
        set sum [expr {$period + $term}]
        incr compared
      } elseif {$min_max eq "min" && $period > 0} {
        set sum $term
        incr compared
      } else {
        set sum $old
      }
      if {abs($sum - $old) > 0.5} {
        error [format "input constraints: %s %s %s reads %.2f ps in the view and %.2f ps in the timer without derates" \
          $name $type $edge $old $sum]
      }
      set values [lmap value $terms { expr {$old + $value - $term} }]
      set group "${edge}_constraint(vce_input_slew) \{\n          index_1(\"[join [lmap slew $input_slews { format %.5f $slew }] {, }]\");\n          values(\"[join [lmap value $values { format %.5f $value }] {, }]\");\n        \}"
      set block [string replace $block $at $close $group]
      set move [expr {[lindex $values 0] - $old}]
      if {abs($move) > abs($input_largest)} {
        set input_largest $move
        set input_largest_at "$name $type $edge"
      }
    }
    incr rewritten
  }
  set text [string replace $text $start [expr {$end - 1}] $block]
}
puts [format "Input constraints: %d groups written from the derated timer at %s ps of slew; at %s ps moved by up to %+.1f ps (%s); %d of their %d numbers compared with the timer without derates, the rest are on paths that a generated clock captures" \
  $rewritten [join $input_slews /] [lindex $input_slews 0] $input_largest $input_largest_at $compared [expr {2 * $rewritten}]]

set file [open $view_file w]
puts -nonewline $file $text
close $file
puts [format "Output arcs: %d outputs moved to the %s path, by up to %.1f ps (%s)" \
  $moved [expr {$arc_path eq "min" ? "earliest" : "latest"}] $largest $largest_at]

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
