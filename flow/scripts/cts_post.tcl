# SRAM clock pins onto the register tree, then repair against the tree

set block [ord::get_db_block]

# Each SRAM gets a copy of the leaf buffer nearest to it, fed from that
# buffer's own input, so that it is clocked like the registers around it.
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    set buffers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf* [$inst getName]] || [string match *_leaf_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          incr buffers
        }
      }
    }
    if {!$buffers} {
      lappend leaves $current
    }
  }
  return $leaves
}

set copies 0
foreach {iterm net} $::sram_clock_pins {
  set inst [$iterm getInst]
  if {[info exists placed([$inst getName])]} {
    $iterm connect $placed([$inst getName])
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set distance 1e18
  foreach leaf [tree_leaves $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL"} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$d < $distance} {
      set distance $d
      set best [$driver getInst]
    }
  }

  if {$best eq ""} {
    $iterm connect $net
    set placed([$inst getName]) $net
    continue
  }
  set name [$inst getName]_clkbuf
  set copy [odb::dbInst_create $block [$best getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$copy findITerm A] connect [[$best findITerm A] getNet]
  [$copy findITerm Y] connect $output
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  $iterm connect $output
  set placed([$inst getName]) $output
  incr copies
}
global_connect
puts "Clock tree: SRAM clock pins rejoined, $copies leaf buffers copied"

# Port budgets count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(VCE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
