# Flat timing session on the final views or a placed database, shared by the timing checks

# Cell views
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}

# Flat design
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(CHECK_TOP)
}

# Banks as netlists or as Liberty views
set hierarchical 0
set leaf 0
foreach cell [get_cells -quiet u_bank*] {
  if {[get_property $cell is_hierarchical]} {
    incr hierarchical
  } elseif {[get_property $cell ref_name] eq "vce_bank" && [$cell liberty_cell] ne "NULL"} {
    incr leaf
  }
}

# Cells without a view time nothing and pass no clock. Only physical cells,
# which have no signal pins, may go without one.
set unlinked 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin direction] in {input output bidirect tristate}} {
      incr unlinked
      break
    }
  }
}
puts "DESIGN banks $hierarchical leaf $leaf unlinked $unlinked"

proc read_parasitics {} {
  if {[info exists ::env(CHECK_DB)]} {
    estimate_parasitics -placement
    return
  }
  set spef $::env(CHECK_SPEF)

  # A joined SPEF takes another divider when a flat layout name holds a
  # slash, and the reader must split names on that one.
  set divider /
  set header [open $spef]
  while {[gets $header line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $header
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# Parasitics, constraints, then parasitics again
# The SDC picks its port reference registers from the timed clock tree, so
# the wires must be there first. A load that the SDC sets after the SPEF is
# timed wrongly until the SPEF is read again.
if {[info exists ::env(CHECK_DB)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source $::env(CHECK_RC)
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_parasitics

# Coverage
# A driver without parasitics counts only where it has loads, since the
# extractor writes no net for an open output.
if {![info exists ::env(CHECK_DB)]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set unannotated 0
  set partial 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section whole
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "partial"} {
        incr partial
      } elseif {$section eq "whole"} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
          incr unannotated
        } elseif {[$pin net] ne "NULL" && [llength [sta::net_load_pins [$pin net]]]} {
          incr unannotated
        }
      }
    }
  }
  puts "ANNOTATION unannotated $unannotated partial $partial"
}
