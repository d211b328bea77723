# Scan chains and the scan enable tree, after global placement

source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

namespace eval scan_enable {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable core [$block getCoreArea]
  variable column {}
  variable added 0
  variable nets {}
}
set block $scan_enable::block
set dbu $scan_enable::dbu
set root [$block findNet $::env(SCAN_ENABLE_NET)]
if {$root eq "NULL" || [$root getFirstOutput] eq "NULL"} {
  error "scan enable net $::env(SCAN_ENABLE_NET) not found or undriven"
}
lassign [[$root getFirstOutput] getAvgXY] found root_x root_y

# Sinks
# The placer's own repair has buffered the enable as one net across the die,
# and those buffers go: the tree is built again from the sinks.
set sinks {}
set buffers {}
set nets [list $root]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[string match INV* $master]} {
      error "inverter [$inst getName] on the scan enable"
    } else {
      lappend sinks $iterm
    }
  }
}
set points {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  lappend points [list $x $y $iterm]
  $iterm disconnect
}
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Regions round the bank column: 0 west, 1 north, 2 east, 3 south. A pin on
# the column's edge, such as a bank's scan_en, takes the nearest side.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SCAN_REGION_MACROS)} continue
  set box [$inst getBBox]
  set column $scan_enable::column
  if {$column eq {}} {
    set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $column left bottom right top
  set scan_enable::column [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
    [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
}
if {$scan_enable::column eq {}} {
  error "no instance of $::env(SCAN_REGION_MACROS) for the scan enable regions"
}

proc scan_enable::side {x y} {
  variable column
  lassign $column left bottom right top
  set gaps [list [expr {$x - $left}] [expr {$top - $y}] [expr {$right - $x}] [expr {$y - $bottom}]]
  if {$x < $left} {
    return 0
  } elseif {$x > $right} {
    return 2
  } elseif {$y > $top} {
    return 1
  } elseif {$y < $bottom} {
    return 3
  }
  return [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
}

# Groups of at most count points within span (half perimeter), cut across
# the longer side in proportion to the groups each side needs
proc scan_enable::bisect {points count span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ([llength $points] <= $count && $width + $height <= $span)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set groups [expr {max(2, int(ceil(double([llength $sorted]) / $count)))}]
  set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
  return [concat [bisect [lrange $sorted 0 $cut-1] $count $span] [bisect [lrange $sorted $cut end] $count $span]]
}

proc scan_enable::centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# Corners of a path from a to b that keeps off the column: an L where one
# fits, else round the nearer end of the column through the band beyond it.
proc scan_enable::corners {a b} {
  variable column
  variable core
  variable dbu
  lassign $column left bottom right top
  lassign $a ax ay
  lassign $b bx by
  foreach corner [list [list $bx $ay] [list $ax $by]] {
    lassign $corner cx cy
    set clear 1
    foreach {x0 y0 x1 y1} [list $ax $ay $cx $cy $cx $cy $bx $by] {
      if {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
        set clear 0
      }
    }
    if {$clear} {
      return [list $corner]
    }
  }
  set clearance [expr {round(4.0 * $dbu)}]
  set north [expr {$top + $clearance}]
  set south [expr {$bottom - $clearance}]
  set y [expr {abs($ay - $north) + abs($by - $north) <= abs($ay - $south) + abs($by - $south) ? $north : $south}]
  if {$y >= [$core yMax] || $y <= [$core yMin]} {
    set y [expr {$y == $north ? $south : $north}]
  }
  return [list [list $ax $y] [list $bx $y]]
}

proc scan_enable::station {position low high stations} {
  return [expr {min($stations - 1, int(double($position - $low) * $stations / ($high - $low + 1)))}]
}

proc scan_enable::path_length {path} {
  set length 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# Buffer at a point; returns its output net. A net of the tree gets its
# driver's input connected later, where the buffer above it is known.
proc scan_enable::add_buffer {kind master x y {net ""}} {
  variable block
  variable added
  variable nets
  set name scan_enable_${kind}_[incr added]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  if {$net ne ""} {
    [$inst findITerm A] connect $net
  }
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend nets $output
  return $output
}

# Connects the buffers that drive the given nodes' nets to a net
proc scan_enable::drive {net nodes} {
  foreach node $nodes {
    [[[[lindex $node 2] getFirstOutput] getInst] findITerm A] connect $net
  }
}

# Buffers and spacing
# A leaf buffer takes up to 24 SE pins within 20 um, about 25 fF of pins,
# and global routing in the crowded east strip added as much again in wire
# to some. Branch buffers drive up to 6 buffers each. The trunk and the
# spine along each region are repeaters at most 80 um apart that drive only
# the next repeater, one tap into the station's branches, and the bank pins
# beside them. A bank's scan_en fans out inside the bank and has to arrive
# 300 ps ahead of its clock, so it hangs on the spine directly.
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set branch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set spine_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set leaf_span [expr {round(20.0 * $dbu)}]
set step [expr {round(80.0 * $dbu)}]

set regions [dict create]
foreach point $points {
  dict lappend regions [scan_enable::side {*}[lrange $point 0 1]] $point
}

set summary {}
dict for {region members} $regions {
  set cells {}
  set macro_pins {}
  foreach point $members {
    if {[[[[lindex $point 2] getInst] getMaster] isBlock]} {
      lappend macro_pins $point
    } else {
      lappend cells $point
    }
  }

  # Leaves
  set leaves {}
  foreach group [scan_enable::bisect $cells 24 $leaf_span] {
    lassign [scan_enable::centre $group] x y
    set output [scan_enable::add_buffer leaf $leaf_master $x $y]
    foreach pin $group {
      [lindex $pin 2] connect $output
    }
    lappend leaves [list $x $y $output]
  }

  # Stations along the region, every 80 um at most, on its middle line
  set along [expr {$region in {0 2} ? 1 : 0}]
  set across [expr {1 - $along}]
  set values [lmap point $members {lindex $point $along}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set stations [expr {max(1, int(ceil(double($high - $low) / $step)))}]
  set middle [lindex [lsort -integer [lmap point $members {lindex $point $across}]] [expr {[llength $members] / 2}]]
  set sites {}
  set entry 0
  set nearest 1e18
  for {set index 0} {$index < $stations} {incr index} {
    set position [expr {round($low + ($index + 0.5) * ($high - $low) / $stations)}]
    set site [expr {$along ? [list $middle $position] : [list $position $middle]}]
    set path [concat [list [list $root_x $root_y]] [scan_enable::corners [list $root_x $root_y] $site] [list $site]]
    if {[scan_enable::path_length $path] < $nearest} {
      set nearest [scan_enable::path_length $path]
      set entry $index
      set trunk $path
    }
    lappend sites $site
  }
  set loads [dict create]
  set beside [dict create]
  foreach leaf $leaves {
    dict lappend loads [scan_enable::station [lindex $leaf $along] $low $high $stations] $leaf
  }
  foreach pin $macro_pins {
    dict lappend beside [scan_enable::station [lindex $pin $along] $low $high $stations] [lindex $pin 2]
  }

  # Trunk from the root, with a repeater at each corner and at most 80 um apart
  set net $root
  set trunk_sites {}
  foreach from [lrange $trunk 0 end-1] to [lrange $trunk 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    if {$x0 == $x1 && $y0 == $y1} continue
    set pieces [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $step)))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
      lappend trunk_sites [list [expr {$x0 + ($x1 - $x0) * $piece / $pieces}] [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]]
    }
  }
  foreach site [lrange $trunk_sites 0 end-1] {
    set net [scan_enable::add_buffer trunk $spine_master {*}$site $net]
  }

  # Spine from the entry station both ways
  set spine [dict create]
  dict set spine $entry [scan_enable::add_buffer spine $spine_master {*}[lindex $sites $entry] $net]
  for {set index [expr {$entry + 1}]} {$index < $stations} {incr index} {
    dict set spine $index [scan_enable::add_buffer spine $spine_master {*}[lindex $sites $index] [dict get $spine [expr {$index - 1}]]]
  }
  for {set index [expr {$entry - 1}]} {$index >= 0} {incr index -1} {
    dict set spine $index [scan_enable::add_buffer spine $spine_master {*}[lindex $sites $index] [dict get $spine [expr {$index + 1}]]]
  }

  # Branches from each station's tap down to its leaves
  set branches 0
  dict for {index pins} $beside {
    foreach pin $pins {
      $pin connect [dict get $spine $index]
    }
  }
  dict for {index nodes} $loads {
    while {[llength $nodes] > 6} {
      set upper {}
      foreach group [scan_enable::bisect $nodes 6 [expr {8 * $step}]] {
        lassign [scan_enable::centre $group] x y
        set output [scan_enable::add_buffer branch $branch_master $x $y]
        scan_enable::drive $output $group
        lappend upper [list $x $y $output]
        incr branches
      }
      set nodes $upper
    }
    set tap [scan_enable::add_buffer tap $branch_master {*}[lindex $sites $index] [dict get $spine $index]]
    scan_enable::drive $tap $nodes
  }
  lappend summary "[lindex {west north east south} $region] [llength $members] pins, [expr {max(0, [llength $trunk_sites] - 1)}] trunk,\
    $stations spine and tap, $branches branch and [llength $leaves] leaf buffers"
}
global_connect

# The tree is dont_touch, so that repair and timing repair leave it as built.
# Supply pins are connected first, since global_connect skips dont_touch cells.
foreach net $scan_enable::nets {
  [[$net getFirstOutput] getInst] setDoNotTouch 1
  $net setDoNotTouch 1
}
$root setDoNotTouch 1

estimate_parasitics -placement
set worst 0
foreach point $points {
  set iterm [lindex $point 2]
  set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
  set worst [expr {max($worst, $slew)}]
}
foreach line $summary {
  puts "Scan enable: $line"
}
puts [format "Scan enable: %d buffers, worst slew at a sink %.0f ps (placement estimate)" $scan_enable::added $worst]
