# Fill broadcast repeaters beside the banks' fill pins, ahead of repair

# Each bank fill pin hangs on a repeater 3 um off the bank's edge, clear of
# the 2.16 um halo, and each pair of neighbouring banks' repeaters on a
# trunk buffer between them. A feed buffer beside the bit's driver reaches
# the trunk buffers through repeaters at most 60 um apart, along the
# driver's own column first, so that the bits spread over the strip. The
# broadcast runs as some 260 parallel wires along the east strip, which
# extraction read up to 51% slower than global routing (run top_route_01),
# and one trunk of 200 um read 336 ps at global routing, so every leg is
# kept short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set trunk_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set offset [expr {round(3.0 * $dbu)}]
set step [expr {round(60.0 * $dbu)}]

proc fill_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Broadcast roots
# Each fill pin is traced back through buffers to the cell or port buffer
# that drives it. The buffers that placement's repair put on the way go, and
# their other loads return to the root.
set roots [dict create]
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} continue
  foreach iterm [$bank getITerms] {
    if {![$iterm isInputSignal] || ![string match fill_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [$net isDoNotTouch]} break
      set input [[[$driver getInst] findITerm A] getNet]
      if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} break
      set net $input
    }
    dict lappend roots $net $iterm
  }
}

set repeaters 0
set trunks 0
set legs 0
set feeds 0
set removed 0
set designed {}
dict for {root pins} $roots {
  set loads {}
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output NULL
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
      }
      if {$output ne "NULL" && ![llength [$output getBTerms]] && ![$output isDoNotTouch]} {
        lappend buffers $inst
        lappend nets $output
      } elseif {$iterm ni $pins} {
        lappend loads $iterm
      }
    }
  }
  foreach iterm [concat $loads $pins] {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  foreach iterm $loads {
    $iterm connect $root
  }

  # Feed beside the driver
  if {[$root getFirstOutput] eq "NULL"} {
    error "fill broadcast net [$root getName] has no driving cell"
  }
  lassign [[$root getFirstOutput] getAvgXY] found root_x root_y
  set name fill_feed_[incr feeds]
  set feed [odb::dbNet_create $block ${name}_net]
  fill_buffer $trunk_master $name $root_x $root_y $root $feed
  lappend designed [list {} $feed]

  # Repeater sites, each off the bank edge nearest its pin
  set sites {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box yMax] - $y}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$box xMin] - $offset - [$repeater_master getWidth]}] }
      1 { set y [expr {[$box yMax] + $offset}] }
      2 { set x [expr {[$box xMax] + $offset}] }
      3 { set y [expr {[$box yMin] - $offset - [$repeater_master getHeight]}] }
    }
    lappend sites [list $x $y $iterm]
  }

  # Trunk buffers between neighbouring banks, each reached along a leg of
  # repeaters from the feed
  set sites [lsort -integer -index 1 $sites]
  for {set index 0} {$index < [llength $sites]} {incr index 2} {
    set pair [lrange $sites $index [expr {$index + 1}]]
    set x [expr {round([tcl::mathfunc::min {*}[lmap site $pair {lindex $site 0}]])}]
    set y [expr {round(([lindex $pair 0 1] + [lindex $pair end 1]) / 2.0)}]
    set net $feed
    set rise [expr {$y - $root_y}]
    set run [expr {$x - $root_x}]
    set length [expr {abs($rise) + abs($run)}]
    set pieces [expr {int(ceil(double($length) / $step))}]
    for {set piece 1} {$piece < $pieces} {incr piece} {
      set along [expr {$length * $piece / $pieces}]
      if {$along <= abs($rise)} {
        set leg_x $root_x
        set leg_y [expr {$root_y + ($rise < 0 ? -$along : $along)}]
      } else {
        set leg_x [expr {$root_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
        set leg_y $y
      }
      set name fill_leg_[incr legs]
      set output [odb::dbNet_create $block ${name}_net]
      lappend designed [list [fill_buffer $trunk_master $name $leg_x $leg_y $net $output] $output]
      set net $output
    }
    if {[llength $pair] > 1} {
      set name fill_trunk_[incr trunks]
      set trunk [odb::dbNet_create $block ${name}_net]
      lappend designed [list [fill_buffer $trunk_master $name $x $y $net $trunk] $trunk]
      set net $trunk
    }

    foreach site $pair {
      lassign $site x y iterm
      set name fill_repeater_[incr repeaters]
      set output [odb::dbNet_create $block ${name}_net]
      $iterm connect $output
      lappend designed [list [fill_buffer $repeater_master $name $x $y $net $output] $output]
    }
  }
}
global_connect

# The designed nets are dont_touch, so that repair keeps them as built, and
# so are the buffers that they drive. A feed buffer is not: the resizer
# stops with an error where a net that it buffers has a dont_touch load.
foreach entry $designed {
  lassign $entry inst net
  if {$inst ne {}} {
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
}
puts "Fill repeaters: [dict size $roots] broadcast bits on $feeds feed, $legs leg, $trunks trunk and\
  $repeaters repeater buffers, $removed buffers of placement's repair removed"
