# Clock balance after the tree is built

# The tree builder leaves the top's free branches up to 250 ps ahead of the
# gated ones, and with its own balancing on it chains delay buffers behind
# nested clock gates and against the banks' view insertion delay until the
# top's tree is 900 ps deep. We build the tree without that balancing and then
# delay the early subtrees here, as high in the tree as their latest sink
# allows, so that every sink lands within a window below the latest one.
# A bank counts as a sink whose latency is its pin's arrival plus the insertion
# delay of its view.

set ::block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_CELL)]
set ::window $::env(CLOCK_BALANCE_WINDOW)

# Pins that share a chain lie within one square of this size. A chain that
# ended in one BUFx4 for pins 80 um apart gave a 99 ps clock slew at TT
# (run top_route_01).
set ::cluster [expr {$::env(CLOCK_BALANCE_CLUSTER) * [$::block getDbUnitsPerMicron]}]
set ::bank_spread 0
if {[info exists ::env(CLOCK_BALANCE_BANK_SPREAD)]} {
  set ::bank_spread $::env(CLOCK_BALANCE_BANK_SPREAD)
}

# Bank insertion delay, from the slow view (the top only)
set ::bank_insertion 0
if {[info exists ::env(BANK_CLOCK_VIEW)]} {
  set view [open $::env(BANK_CLOCK_VIEW)]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> ::bank_insertion]} {
    error "no max_clock_tree_path in $::env(BANK_CLOCK_VIEW)"
  }
}
set ::skip_pattern ""
if {[info exists ::env(CLOCK_BALANCE_SKIP)]} {
  set ::skip_pattern $::env(CLOCK_BALANCE_SKIP)
}

# Tree from the clock port
# A node is an input pin on a clock net. Buffers, inverters, clock gates and
# the partition clock muxes pass the clock on; registers, SRAMs and banks end
# it.
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend children $iterm
  }
  return $children
}

proc passes_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|INV|HB)} $name]} {
    return 1
  }
  if {[string match ICG* $name] && $pin eq "CLK"} {
    return 1
  }
  if {[string match *u_mux [[$iterm getInst] getName]]} {
    return 1
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sink_latency {iterm} {
  set inst [$iterm getInst]
  if {$::skip_pattern ne "" && [string match $::skip_pattern [$inst getName]]} {
    return ""
  }
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  if {[[$inst getMaster] getName] eq "vce_bank"} {
    set arrival [expr {$arrival + $::bank_insertion}]
  }
  return $arrival
}

# Latest sink under each node, and the nodes in tree order
proc subtree_latest {iterm} {
  global latest children
  set key [$iterm getId]
  set children($key) {}
  if {[passes_clock $iterm]} {
    set net [output_net [$iterm getInst]]
    set best ""
    if {$net ne "NULL"} {
      foreach child [clock_children $net] {
        set value [subtree_latest $child]
        lappend children($key) $child
        if {$value ne "" && ($best eq "" || $value > $best)} {
          set best $value
        }
      }
    }
  } else {
    set best [sink_latency $iterm]
    if {$best ne ""} {
      lappend ::sink_list [list $best [[$iterm getInst] getName]]
    }
  }
  set latest($key) $best
  return $best
}

# A chain of delay cells from the net, with the pins moved to its end
# The cells are named like the tree's own buffers, because the SRAM rejoin
# after the tree finds leaves by following clkbuf* cells.
proc add_chain {net pins count} {
  global block delay_master balance_buffers
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px / double([llength $pins])}]
    set y [expr {$y + $py / double([llength $pins])}]
  }
  for {set index 0} {$index < $count} {incr index} {
    set name clkbuf_delay_[incr balance_buffers]
    set buffer [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

# Delays go in top down. A pin whose latest sink lies below the middle of the
# window takes the number of steps nearest to bringing it there, and a bank,
# whose own registers spread by CLOCK_BALANCE_BANK_SPREAD, is centred in the
# window the same way. The pins of a net that need the same number of steps
# and lie in one square share one chain. Chains come out slower than their
# steps when they drive many pins, so the target stays that of the first pass
# and later passes only lift what is still low.
proc balance_net {net added target step} {
  global latest window
  set groups [dict create]
  set below {}
  foreach iterm [clock_children $net] {
    set key [$iterm getId]
    if {![info exists latest($key)] || $latest($key) eq ""} continue
    set slack [expr {$target - $latest($key) - $added}]
    set aim [expr {$window / 2.0}]
    if {[[[$iterm getInst] getMaster] getName] eq "vce_bank"} {
      set aim [expr {($window - $::bank_spread) / 2.0}]
    }
    set count 0
    if {$slack > $aim} {
      set count [expr {int(($slack - $aim) / $step + 0.5)}]
    }
    # A delay ahead of a partition clock mux would act on clk only and
    # skew the shift clock's tree, so it goes below the mux.
    if {[string match *u_mux [[$iterm getInst] getName]]} {
      set count 0
    }
    if {$count > 0} {
      lassign [$iterm getAvgXY] found x y
      set region [list [expr {int($x / $::cluster)}] [expr {int($y / $::cluster)}]]
      dict lappend groups [list $count {*}$region] $iterm
    }
    lappend below $iterm $count
  }
  set total 0
  dict for {key pins} $groups {
    set count [lindex $key 0]
    add_chain $net $pins $count
    incr total $count
  }
  foreach {iterm count} $below {
    if {[passes_clock $iterm]} {
      set output [output_net [$iterm getInst]]
      if {$output ne "NULL"} {
        incr total [balance_net $output [expr {$added + $count * $step}] $target $step]
      }
    }
  }
  return $total
}

set root [$::block findNet $::env(CLOCK_BALANCE_ROOT)]
if {$root eq "NULL"} {
  error "no clock net $::env(CLOCK_BALANCE_ROOT)"
}
set ::balance_buffers 0
foreach pass {1 2 3 4 5 6} {
  estimate_parasitics -placement
  set latest_sink ""
  set ::sink_list {}
  foreach node [clock_children $root] {
    set value [subtree_latest $node]
    if {$value ne "" && ($latest_sink eq "" || $value > $latest_sink)} {
      set latest_sink $value
    }
  }
  if {$pass == 1} {
    set target $latest_sink
  }
  # Spread of the sinks before this pass
  set earliest $target
  foreach key [array names ::latest] {
    if {$::latest($key) ne "" && $::children($key) eq "" && $::latest($key) < $earliest} {
      set earliest $::latest($key)
    }
  }
  puts [format "Clock balance, pass %d: sinks from %.0f to %.0f ps" $pass $earliest $latest_sink]
  set ordered [lsort -real -index 0 $::sink_list]
  foreach sink [concat [lrange $ordered 0 2] [lrange $ordered end-2 end]] {
    puts [format "Clock balance, pass %d:   %.0f ps at %s" $pass {*}$sink]
  }
  if {$target - $earliest <= $::window} {
    break
  }

  set step $::env(CLOCK_BALANCE_STEP)
  set inserted [balance_net $root 0 $target $step]
  puts "Clock balance, pass $pass: $inserted delay cells"
  array unset ::latest
  array unset ::children
}
puts "Clock balance: $::balance_buffers delay cells in all"
