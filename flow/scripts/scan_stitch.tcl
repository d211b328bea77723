# Scan stitching by placement: POST_GLOBAL_PLACE_SKIP_IO_TCL (by region, POST_GLOBAL_PLACE_TCL), or openroad -exit scan_stitch.tcl with SCAN_STITCH_IN and SCAN_STITCH_OUT

if {[info exists ::env(SCAN_STITCH_IN)]} {
  read_db $::env(SCAN_STITCH_IN)
}

namespace eval scan_stitch {
  variable enable
  variable repeaters 0
  variable nets {}
}

proc scan_stitch::env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc scan_stitch::plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc scan_stitch::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_stitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers and inverters between a net and the cell or port that drives it
proc scan_stitch::source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 1} {
        return [list bterm [lindex $bterms 0] $inversions]
      }
      return [list none $net $inversions]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list iterm $iterm $inversions]
    }
    if {$net eq "NULL"} {
      return [list none NULL $inversions]
    }
  }
  error "buffer chain too deep at [$net getName]"
}

# Root of a flop's clock, through buffers, inverters and clock gates
proc scan_stitch::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        return "undriven [$net getName]"
      }
      set root [[lindex $bterms 0] getName]
      break
    }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set net [[$cell findITerm A] getNet]
      incr inversions
    } elseif {[regexp {^ICG} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      set root "[plain_name $cell]/[[$iterm getMTerm] getName]"
      break
    }
  }
  if {$inversions % 2} {
    return "$root falling"
  }
  return $root
}

proc scan_stitch::output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_qn"]
    $qn connect $net
  }
  return $net
}

proc scan_stitch::shift_from {inst net} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $net
}

# SE may already sit behind the enable's buffer tree
proc scan_stitch::check_enable {inst} {
  variable enable
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq "NULL"} {
    $se connect $enable
    return
  }
  set start $net
  for {set depth 0} {$depth < 64 && $net ne $enable} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      error "SE of [plain_name $inst] is on [$start getName], not on [$enable getName]"
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  if {$net ne $enable} {
    error "SE of [plain_name $inst] is on [$start getName], not on [$enable getName]"
  }
}

proc scan_stitch::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_stitch::port_position {bterm core edge} {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE" && [$bpin getPlacementStatus] ne "UNPLACED"} {
      set box [$bpin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set x [expr {([$core xMin] + [$core xMax]) / 2}]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  switch $edge {
    left { return [list [$core xMin] $y] }
    right { return [list [$core xMax] $y] }
    bottom { return [list $x [$core yMin]] }
    top { return [list $x [$core yMax]] }
  }
  error "SCAN_PORT_EDGE must be left, right, bottom or top"
}

# Serpentine through one stripe in an even number of lanes, starting and
# ending at the side that holds the chain's ends. Lanes of equal width, or
# with balanced set, of equal counts, which keeps a lane whose rows a macro
# halo cuts short from running empty along the macro.
proc scan_stitch::serpentine {items along across from_high reverse_lanes {balanced 0}} {
  set count [llength $items]
  if {$count == 0} {
    return {}
  }
  set low_along 1e18
  set high_along -1e18
  set low_across 1e18
  set high_across -1e18
  foreach item $items {
    set a [lindex $item $along]
    set c [lindex $item $across]
    set low_along [expr {min($low_along, $a)}]
    set high_along [expr {max($high_along, $a)}]
    set low_across [expr {min($low_across, $c)}]
    set high_across [expr {max($high_across, $c)}]
  }
  set length [expr {max(1.0, double($high_along - $low_along))}]
  set width [expr {max(1.0, double($high_across - $low_across))}]

  # Lane width sqrt(3 A / n) gives the shortest total hop length.
  set lane [expr {sqrt(3.0 * $length * $width / $count)}]
  set lanes [expr {max(2, int(round($width / $lane)))}]
  if {$lanes % 2} {
    incr lanes
  }

  set keyed {}
  if {$balanced} {
    set items [lsort -real -index $across $items]
  }
  set rank 0
  foreach item $items {
    set c [expr {[lindex $item $across] - $low_across}]
    set index [expr {min($lanes - 1, int($c * $lanes / ($width + 1)))}]
    if {$balanced} {
      set index [expr {$rank * $lanes / $count}]
    }
    incr rank
    if {$reverse_lanes} {
      set index [expr {$lanes - 1 - $index}]
    }
    set a [lindex $item $along]
    if {($index % 2 == 0) == $from_high} {
      set a [expr {-$a}]
    }
    lappend keyed [list $index $a $item]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Side of the macro column that holds a point: 0 west, 1 north, 2 east,
# 3 south. A point over the column takes the nearest side.
proc scan_stitch::side {x y column} {
  lassign $column left bottom right top
  if {$x < $left} {
    return 0
  }
  if {$x > $right} {
    return 2
  }
  if {$y > $top} {
    return 1
  }
  if {$y < $bottom} {
    return 3
  }
  set gaps [list [expr {$x - $left}] [expr {$top - $y}] [expr {$right - $x}] [expr {$y - $bottom}]]
  return [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
}

# Whether the box spanned by two points overlaps the column
proc scan_stitch::crosses {x0 y0 x1 y1 column} {
  lassign $column left bottom right top
  return [expr {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top}]
}

# Corners of the column, clearance beyond it, that a hop from a to b passes
# on its shorter way round: none where the hop's box misses the column.
# Corner i lies between side i and the next side.
proc scan_stitch::detour {a b column core clearance} {
  lassign $column left bottom right top
  lassign $a ax ay
  lassign $b bx by
  set from [side $ax $ay $column]
  set to [side $bx $by $column]
  if {$from == $to || ![crosses $ax $ay $bx $by $column]} {
    return {}
  }
  set west [expr {$left - $clearance}]
  set east [expr {$right + $clearance}]
  set north [expr {$top + $clearance}]
  set south [expr {$bottom - $clearance}]
  set corners [list [list $west $north] [list $east $north] [list $east $south] [list $west $south]]
  set best {}
  set shortest 1e18
  foreach way {1 -1} {
    set route {}
    set side $from
    while {$side != $to} {
      set corner [expr {$way == 1 ? $side : ($side + 3) % 4}]
      lappend route [lindex $corners $corner]
      set side [expr {($side + $way + 4) % 4}]
    }
    set length 0
    set inside 1
    foreach from_point [concat [list $a] $route] to_point [concat $route [list $b]] {
      set length [expr {$length + abs([lindex $to_point 0] - [lindex $from_point 0]) + abs([lindex $to_point 1] - [lindex $from_point 1])}]
    }
    foreach point $route {
      lassign $point x y
      if {$x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax]} {
        set inside 0
      }
    }
    if {$inside && $length < $shortest} {
      set shortest $length
      set best $route
    }
  }
  return $best
}

# Repeater sites: every corner, and no two sites further apart than span
proc scan_stitch::repeater_sites {corners span} {
  set sites [lrange $corners 0 0]
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set steps [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $span)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      lappend sites [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
    }
  }
  return $sites
}

# Repeaters from a net through the given sites; returns the last net
proc scan_stitch::repeat {net sites} {
  variable repeaters
  variable nets
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [env SCAN_JUNCTION_BUFFER BUFx4f_ASAP7_75t_R]]
  foreach site $sites {
    set name scan_junction_[incr repeaters]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation {*}$site
    $inst setPlacementStatus PLACED
    if {$site ne [lindex $sites end]} {
      lappend nets $output
    }
    set net $output
  }
  return $net
}

# Partition
set block [ord::get_db_block]
set scan_stitch::enable [$block findNet [scan_stitch::env SCAN_ENABLE_NET scan_en]]
if {$scan_stitch::enable eq "NULL"} {
  error "scan enable net [scan_stitch::env SCAN_ENABLE_NET scan_en] not found"
}

# The phase generator's flops and the scan enable retiming flop make or steer
# the shift clocks, so they stay off the chains.
set skip [scan_stitch::env SCAN_SKIP_INSTANCES {u_clock_ctrl.u_shift_phase.* u_scan_retime.scan_en_retimed*}]
set max_length [scan_stitch::env SCAN_MAX_LENGTH 800]
set max_spread [scan_stitch::env SCAN_MAX_SPREAD_PCT 10]

# Retiming flops
# Synthesis names them after the nets that they drive, so they are found by
# their connections: a head takes scan_in[k] on D, and a tail feeds the gate
# that drives scan_out[k].
set heads [dict create]
set tails [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[scan_stitch::matches [scan_stitch::plain_name $inst] $skip]} continue
  lappend scan_flops $inst
  set found [scan_stitch::source [[$inst findITerm D] getNet]]
  if {[lindex $found 0] eq "bterm" && [regexp {^scan_in\[(\d+)\]$} [[lindex $found 1] getName] -> k]} {
    dict set heads $k $inst
  }
}

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> k] || [$bterm getNet] eq "NULL"} continue
  set gate [scan_stitch::source [$bterm getNet]]
  if {[lindex $gate 0] ne "iterm"} continue
  set gate [lindex $gate 1]
  set found {}
  foreach iterm [[$gate getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set origin [scan_stitch::source [$iterm getNet]]
    if {[lindex $origin 0] eq "iterm" && [[lindex $origin 1] getInst] in $scan_flops} {
      lappend found [[lindex $origin 1] getInst]
    }
  }
  if {[llength $found] > 1} {
    error "scan_out\[$k\] is fed by [llength $found] scan flops"
  }
  if {[llength $found] == 1} {
    dict set tails $k [lindex $found 0]
  }
}

set body {}
set ends [concat [dict values $heads] [dict values $tails]]
foreach inst $scan_flops {
  if {$inst ni $ends} {
    lappend body $inst
  }
}
if {[dict size $heads] != [dict size $tails]} {
  error "[dict size $heads] retimed scan_in flops against [dict size $tails] retimed scan_out flops"
}

# One phase for the whole chain body
set roots [dict create]
foreach inst $body {
  dict lappend roots [scan_stitch::clock_root $inst] [scan_stitch::plain_name $inst]
}
if {[dict size $roots] != 1} {
  set found {}
  dict for {root members} $roots {
    lappend found "$root ([llength $members] flops, [lindex $members 0])"
  }
  error "scan flops on more than one clock: [join $found {; }]"
}
set clock [lindex [dict keys $roots] 0]

# Chain ends
set chains {}
if {[dict size $heads] == 0} {
  set mode ports
  set count 0
  while {[$block findBTerm "scan_in\[$count\]"] ne "NULL"} {
    if {[$block findBTerm "scan_out\[$count\]"] eq "NULL"} {
      error "scan_in\[$count\] has no scan_out\[$count\]"
    }
    incr count
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend chains $k
  }
} else {
  set mode flops
  # An own chain is a bit whose retimed scan_out still takes its retimed
  # scan_in, as the RTL leaves it. Every other bit passes through a bank.
  foreach k [lsort -integer [dict keys $heads]] {
    set found [scan_stitch::source [[[dict get $tails $k] findITerm D] getNet]]
    if {[lindex $found 0] eq "iterm" && [[lindex $found 1] getInst] eq [dict get $heads $k]} {
      lappend chains $k
    }
  }
}
set chain_count [llength $chains]
if {$chain_count == 0} {
  error "no scan chain ends found ($mode)"
}

# End positions, from placed ports or retiming flops. Unplaced ports are
# taken at the middle of the core edge named by SCAN_PORT_EDGE.
set core [$block getCoreArea]
set edge [scan_stitch::env SCAN_PORT_EDGE right]
set ends {}
foreach k $chains {
  if {$mode eq "ports"} {
    set start [scan_stitch::port_position [$block findBTerm "scan_in\[$k\]"] $core $edge]
    set finish [scan_stitch::port_position [$block findBTerm "scan_out\[$k\]"] $core $edge]
  } else {
    set start [scan_stitch::center [dict get $heads $k]]
    set finish [scan_stitch::center [dict get $tails $k]]
  }
  lappend ends [list $k $start $finish]
}

# Stripes run away from the core edge nearest the chain ends.
set sum_x 0.0
set sum_y 0.0
foreach end $ends {
  set sum_x [expr {$sum_x + [lindex $end 1 0] + [lindex $end 2 0]}]
  set sum_y [expr {$sum_y + [lindex $end 1 1] + [lindex $end 2 1]}]
}
set mean_x [expr {$sum_x / (2 * $chain_count)}]
set mean_y [expr {$sum_y / (2 * $chain_count)}]
set distances [list \
  [list west [expr {$mean_x - [$core xMin]}]] [list east [expr {[$core xMax] - $mean_x}]] \
  [list south [expr {$mean_y - [$core yMin]}]] [list north [expr {[$core yMax] - $mean_y}]]]
set side [lindex [lsort -real -index 1 $distances] 0 0]
if {$side in {east west}} {
  set along 0
  set across 1
} else {
  set along 1
  set across 0
}
set from_high [expr {$side in {east north}}]

# Synchronizers
# A synchronizer's first stage goes on together with its second stage, so
# that it feeds nothing else and never ends a chain. Each synchronizer
# instance holds two flops, and the first is the one that feeds the other.
set sync_pattern [scan_stitch::env SCAN_SYNCHRONIZERS {*_sync}]
set groups [dict create]
foreach inst $body {
  set path [join [lrange [split [scan_stitch::plain_name $inst] .] 0 end-1] .]
  if {[string match $sync_pattern $path]} {
    dict lappend groups $path $inst
  }
}
set first_stages {}
set paired {}
set items {}
dict for {path flops} $groups {
  if {[llength $flops] != 2} {
    error "synchronizer $path holds [llength $flops] scan flops, not 2"
  }
  lassign $flops first second
  set origin [scan_stitch::source [[$second findITerm D] getNet]]
  if {[lindex $origin 0] ne "iterm" || [[lindex $origin 1] getInst] ne $first} {
    lassign [list $second $first] first second
    set origin [scan_stitch::source [[$second findITerm D] getNet]]
    if {[lindex $origin 0] ne "iterm" || [[lindex $origin 1] getInst] ne $first} {
      error "synchronizer $path has no stage that feeds the other"
    }
  }
  lappend first_stages $first
  lappend paired $first $second
  lappend items [concat [scan_stitch::center $first] [list [list $first $second]]]
}
foreach inst $body {
  if {$inst ni $paired} {
    lappend items [concat [scan_stitch::center $inst] [list [list $inst]]]
  }
}

set total [llength $body]
set extra [expr {$mode eq "flops" ? 2 : 0}]
set order [dict create]
set junctions [dict create]
set region_macros [scan_stitch::env SCAN_REGION_MACROS ""]
if {$region_macros eq ""} {
  # Stripes of equal size, matched to the chains in order along the edge
  set items [lsort -real -index $across $items]
  set keyed {}
  foreach end $ends {
    lappend keyed [list [expr {[lindex $end 1 $across] + [lindex $end 2 $across]}] $end]
  }
  set ends {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend ends [lindex $entry 1]
  }

  set position 0
  set placed 0
  for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
    set goal [expr {round(double($total) * ($stripe + 1) / $chain_count)}]
    set members {}
    while {$position < [llength $items] && ($placed < $goal || $stripe == $chain_count - 1)} {
      set item [lindex $items $position]
      lappend members $item
      incr placed [llength [lindex $item 2]]
      incr position
    }
    set end [lindex $ends $stripe]
    set reverse [expr {[lindex $end 1 $across] > [lindex $end 2 $across]}]
    set flops {}
    foreach item [scan_stitch::serpentine $members $along $across $from_high $reverse] {
      lappend flops {*}[lindex $item 2]
    }
    dict set order [lindex $end 0] $flops
  }
} else {
  # Regions round the macro column
  # The chains run through the west strip, the north band, the east strip and
  # a south band in that order, and through each region in the order that
  # leads on to the next. A chain's part in one region is a serpentine of its
  # own from the north and back. This needs the cells where they will stay,
  # after global placement.
  set column {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $region_macros} continue
    set box [$inst getBBox]
    if {$column eq {}} {
      set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $column left bottom right top
    set column [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  }
  if {$column eq {}} {
    error "no instance of $region_macros to order the scan chains around"
  }
  set keyed {}
  foreach item $items {
    lassign $item x y
    set region [scan_stitch::side $x $y $column]
    lappend keyed [list $region [expr {$region == 3 ? -$x : $x}] $item]
  }
  set items {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend items [list [lindex $entry 0] [lindex $entry 2]]
  }

  # Chain ends in the same order, so that the first chains get the ends
  # nearest the west strip
  set keyed {}
  foreach end $ends {
    set x [expr {([lindex $end 1 0] + [lindex $end 2 0]) / 2}]
    set y [expr {([lindex $end 1 1] + [lindex $end 2 1]) / 2}]
    set region [scan_stitch::side $x $y $column]
    lappend keyed [list $region [expr {$region == 3 ? -$x : $x}] $end]
  }
  set ends {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ends [lindex $entry 2]
  }

  # A hop that would cross the column goes round it through repeaters at its
  # corners, 4 um out and clear of the 2.16 um halo without rows, and at most
  # 50 um apart between them.
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round(4.0 * $dbu)}]
  set span [expr {round(50.0 * $dbu)}]

  set position 0
  set placed 0
  set index 0
  foreach end $ends {
    lassign $end k start finish
    incr index
    set goal [expr {round(double($total) * $index / $chain_count)}]
    set parts {}
    while {$position < [llength $items] && ($placed < $goal || $index == $chain_count)} {
      lassign [lindex $items $position] region item
      if {![llength $parts] || [lindex $parts end 0] != $region} {
        lappend parts [list $region {}]
      }
      set members [lindex $parts end 1]
      lappend members $item
      lset parts end 1 $members
      incr placed [llength [lindex $item 2]]
      incr position
    }
    set flops {}
    set last $start
    foreach part $parts {
      lassign $part region members
      set route [scan_stitch::serpentine $members 1 0 1 [expr {$region == 3}] 1]
      set first [lindex $route 0]
      set corners [scan_stitch::detour $last [lrange $first 0 1] $column $core $clearance]
      if {[llength $corners]} {
        dict set junctions [lindex $first 2 0] [scan_stitch::repeater_sites $corners $span]
      }
      foreach item $route {
        lappend flops {*}[lindex $item 2]
      }
      set last [lrange [lindex $route end] 0 1]
    }
    set corners [scan_stitch::detour $last $finish $column $core $clearance]
    if {[llength $corners]} {
      dict set junctions end,$k [scan_stitch::repeater_sites $corners $span]
    }
    dict set order $k $flops
  }
}

# Lengths and balance, counting the retiming flops at both ends
set lengths {}
foreach k $chains {
  lappend lengths [expr {[llength [dict get $order $k]] + $extra}]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > $max_length} {
  error "a scan chain of $longest flops is over $max_length"
}
if {100.0 * ($longest - $shortest) / $longest > $max_spread} {
  error "scan chains of $shortest to $longest flops differ by more than $max_spread%"
}

# Retiming flops shift what they capture, so SI takes the D net.
if {$mode eq "flops"} {
  foreach k [dict keys $heads] {
    scan_stitch::check_enable [dict get $heads $k]
    scan_stitch::shift_from [dict get $heads $k] [[[dict get $heads $k] findITerm D] getNet]
    if {$k ni $chains} {
      scan_stitch::check_enable [dict get $tails $k]
      scan_stitch::shift_from [dict get $tails $k] [[[dict get $tails $k] findITerm D] getNet]
    }
  }
}

# Stitch
set buffer [[ord::get_db] findMaster [scan_stitch::env SCAN_OUT_BUFFER BUFx2_ASAP7_75t_R]]
set report {}
foreach k $chains {
  set flops [dict get $order $k]
  if {$mode eq "ports"} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$k\]"]
      $port connect $previous
    }
  } else {
    set previous [scan_stitch::output_net [dict get $heads $k]]
  }

  foreach inst $flops {
    if {[dict exists $junctions $inst]} {
      set previous [scan_stitch::repeat $previous [dict get $junctions $inst]]
    }
    scan_stitch::check_enable $inst
    scan_stitch::shift_from $inst $previous
    set previous [scan_stitch::output_net $inst]
  }
  if {[dict exists $junctions end,$k]} {
    set previous [scan_stitch::repeat $previous [dict get $junctions end,$k]]
  }
  set last [lindex $flops end]

  if {$mode eq "ports"} {
    # The tie cell that held scan_out low gives way to a buffer from the last flop.
    set port [$block findBTerm "scan_out\[$k\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_out\[$k\]"]
      $port connect $net
    }
    set old [scan_stitch::driver $net]
    if {$old ne "NULL"} {
      set tie [$old getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan_out\[$k\] is already driven by [scan_stitch::plain_name $tie]"
      }
      odb::dbInst_destroy $tie
    }
    set driver [odb::dbInst_create $block $buffer "scan_out_driver_$k"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $net
    set box [$last getBBox]
    $driver setLocation [$box xMin] [$box yMin]
    $driver setPlacementStatus PLACED
    set first_name [scan_stitch::plain_name [lindex $flops 0]]
    set last_name [scan_stitch::plain_name $last]
  } else {
    set tail [dict get $tails $k]
    scan_stitch::check_enable $tail
    scan_stitch::shift_from $tail $previous
    set first_name [scan_stitch::plain_name [dict get $heads $k]]
    set last_name [scan_stitch::plain_name $tail]
  }
  if {$last in $first_stages} {
    error "chain $k ends on synchronizer stage [scan_stitch::plain_name $last]"
  }

  # Each SDFH inverts from SI to QN. In the top the paths from the ports to
  # the retiming flops hold gates too, so their parity is left to the chain map.
  set length [expr {[llength $flops] + $extra}]
  set parity [expr {$mode eq "ports" ? $length % 2 : "-"}]
  lappend report [join [list $k "scan_in\[$k\]" "scan_out\[$k\]" $clock $length $parity $first_name $last_name] "\t"]
}

# The repeaters' nets are dont_touch, so that repair keeps the repeaters. The
# repeaters themselves are not: the resizer stops with an error where a net
# that it buffers has a dont_touch load.
foreach net $scan_stitch::nets {
  $net setDoNotTouch 1
}

# Report
if {$region_macros eq ""} {
  puts "Scan stitch: $chain_count chains on $clock, $shortest to $longest flops, from the $side edge"
} else {
  puts "Scan stitch: $chain_count chains on $clock, $shortest to $longest flops, by region round\
    $region_macros, [dict size $junctions] hops round it through $scan_stitch::repeaters repeaters"
}
if {[info exists ::env(REPORTS_DIR)] || [info exists ::env(SCAN_CHAIN_REPORT)]} {
  set path [scan_stitch::env SCAN_CHAIN_REPORT [file join [scan_stitch::env REPORTS_DIR .] scan_chains.tsv]]
  set stream [open $path w]
  puts $stream [join {chain scan_in scan_out clock length parity first last} "\t"]
  foreach line $report {
    puts $stream $line
  }
  close $stream
  puts "Scan stitch: chains listed in $path"
}
foreach line $report {
  puts "  [join [lrange [split $line "\t"] 0 5] { }]"
}

if {[info exists ::env(SCAN_STITCH_OUT)]} {
  write_db $::env(SCAN_STITCH_OUT)
}
