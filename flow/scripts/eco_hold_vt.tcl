# Hold ECO by Vt swaps on a routed level, in a stage of its own after the ECO
#
# What the ECO's route leaves of hold at FF is mended here without touching a
# wire: a cell on the worst hold path of each endpoint that misses is given
# the next slower Vt of the same cell (SLVT to LVT, LVT to RVT). In the kit's
# LEF such a pair differs only in its Vt layer, so every pin shape and
# obstruction stays where it was and the routed database stays routed. A swap
# is kept only if it raises that endpoint's hold slack, leaves the worst setup
# slack at or above the setup margin (or where it was, if it was below), and
# adds no other hold miss. Inputs: HOLD_SOURCE, the folder of the ECO's
# results (6_1_fill.odb, and 6_final.spef, its final extraction).
#
# FLAT_SWAPS, where set, names the list of faster Vts that the flat timing of
# both levels asked for (scripts/flat_vt_eco.py, "instance from to" a line).
# Those swaps are made first, and the hold swaps leave their cells alone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_SOURCE)/6_1_fill.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source $::env(LAYER_PARASITICS_FILE)
set spef $::env(HOLD_SOURCE)/6_final.spef
if {![file exists $spef]} {
  error "hold ECO: no extraction of the ECO's result: $spef"
}
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(VCE_SDC)
read_spef -corner slow $spef
read_spef -corner fast $spef

# Slacks in the libraries' unit, ps
proc worst {min_max} {
  set paths [find_timing_paths -path_delay $min_max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "hold ECO: no timed path ($min_max)"
  }
  set worst 1e30
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc hold_misses {} {
  find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0
}

# The next slower Vt of a master with the same footprint, or ""
proc slower {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      set candidate [[ord::get_db] findMaster $name]
      set current [[ord::get_db] findMaster $master]
      if {$candidate eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
        return ""
      }
      if {[$candidate getWidth] != [$current getWidth] || [$candidate getHeight] != [$current getHeight]} {
        return ""
      }
      return $name
    }
  }
  return ""
}

# Flat setup swaps, each into a master of the same footprint
set swaps {}
set tried [dict create]
if {[info exists ::env(FLAT_SWAPS)]} {
  set setup_top [worst max]
  set hold_top [worst min]
  set handle [open $::env(FLAT_SWAPS)]
  set flat 0
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3} {
      error "hold ECO: unread line in $::env(FLAT_SWAPS): $line"
    }
    lassign $line name from to
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "hold ECO: no instance $name for a flat swap"
    }
    if {[get_property $cell ref_name] ne $from} {
      error "hold ECO: $name is [get_property $cell ref_name], not $from"
    }
    set old [[ord::get_db] findMaster $from]
    set new [[ord::get_db] findMaster $to]
    if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
      error "hold ECO: $to has another footprint than $from ($name)"
    }
    replace_cell $cell $to
    lappend swaps [list [[sta::sta_to_db_inst $cell] getName] $from $to]
    dict set tried [get_full_name $cell] 1
    incr flat
  }
  close $handle
  puts [format "Hold ECO: %d flat setup swaps, worst setup %.1f -> %.1f ps, worst hold %.1f -> %.1f ps (the top's own view)" \
    $flat $setup_top [worst max] $hold_top [worst min]]
}

set setup_margin $::env(SETUP_SLACK_MARGIN)
set setup_start [worst max]
set setup_floor [expr {min($setup_start, $setup_margin)}]
set misses [llength [hold_misses]]
puts [format "Hold ECO: worst setup %.1f ps, worst hold %.1f ps, %d endpoints under 0" \
  $setup_start [worst min] $misses]

# The timer's path objects do not outlive a swap, so each round first reads
# what it needs of every miss, and a new round starts after each kept swap.
proc miss_records {} {
  set records {}
  foreach path [hold_misses] {
    set endpoint [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq "" || [get_property $pin is_port]} continue
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
    lappend records [list [get_full_name $endpoint] [get_property $path slack] $cells]
  }
  return $records
}

proc endpoint_hold {name} {
  set paths [find_timing_paths -path_delay min -to [get_pins $name]]
  if {[llength $paths] == 0} {
    error "hold ECO: no hold path to $name"
  }
  get_property [lindex $paths 0] slack
}

for {set round 1} {$round <= 50} {incr round} {
  set kept 0
  foreach record [miss_records] {
    lassign $record endpoint before cells
    # The cells of the data path, launching register included, not the
    # capturing one
    foreach name $cells {
      if {[dict exists $tried $name]} continue
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set to [slower $master]
      if {$to eq ""} continue
      dict set tried $name 1
      replace_cell $cell $to
      set after [endpoint_hold $endpoint]
      set setup [worst max]
      set others [llength [hold_misses]]
      if {$after > $before && $setup >= $setup_floor && $others <= $misses} {
        puts [format "Hold ECO: %s %s -> %s, %s hold %.1f -> %.1f ps, worst setup %.1f ps" \
          $name $master $to $endpoint $before $after $setup]
        lappend swaps [list [[sta::sta_to_db_inst $cell] getName] $master $to]
        set misses $others
        set kept 1
        break
      }
      replace_cell $cell $master
    }
    if {$kept} break
  }
  if {!$kept} break
}

set hold_end [worst min]
set setup_end [worst max]
puts [format "Hold ECO: %d swaps, worst setup %.1f ps, worst hold %.1f ps, %d endpoints under 0" \
  [llength $swaps] $setup_end $hold_end [llength [hold_misses]]]
report_check_types -max_slew -max_capacitance -violators

# The swaps into the routed database, as read from its file
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(HOLD_SOURCE)/6_1_fill.odb
set routed_block [[$routed_db getChip] getBlock]
foreach swap $swaps {
  lassign $swap name master to
  set inst [$routed_block findInst $name]
  if {$inst eq "NULL"} {
    error "hold ECO: no instance $name in the routed database"
  }
  $inst swapMaster [$routed_db findMaster $to]
}
odb::write_db $routed_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(HOLD_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
