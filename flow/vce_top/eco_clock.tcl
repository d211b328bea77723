# Shift phase generator clock

# The generator's flops hung on a trunk net of clk, 38 um from its buffer and
# beside the partition clock muxes, and their clock pins read 69.6 ps of slew
# at TT in top_route_02, against 60. On each clock net that they share with
# other loads they get a buffer of their own beside them. Their outputs are
# the shift clocks, which all move by its delay, and no data path joins them
# to other registers of clk (see the clock skew check).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shared {}
foreach inst [$block getInsts] {
  if {![string match u_clock_ctrl.u_shift_phase.* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
      dict lappend shared [[$iterm getNet] getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set buffers 0
dict for {net pins} $shared {
  set loads [expr {[llength [[$block findNet $net] getITerms]] - 1}]
  if {$loads == [llength $pins]} continue
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[$block findInst [file dirname $pin]] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set x [expr {$x / [llength $pins] / $dbu}]
  set y [expr {$y / [llength $pins] / $dbu}]
  insert_buffer -net $net -load_pins [get_pins $pins] -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list $x $y] -buffer_name clkbuf_shift_phase_$buffers -net_name clknet_shift_phase_$buffers
  puts "ECO clock: clkbuf_shift_phase_$buffers at $x $y for [llength $pins] phase generator flops on $net"
  incr buffers
}

# Selects of cloned partition clock muxes
# The tree builder may clone a partition clock mux (clone_N_...) to drive a
# far group of its registers. In run top_route_04 it cloned u_mux_top for 870
# lane and crossbar registers of the west strip, and the clone's A2 pin
# stayed on the select_n net of the mux's inverter in the east strip: 659 ps
# of slew at global route, against 320, which the repairs there left as it
# was (the select is held constant in the flow's constraints). Each clone
# therefore gets a select inverter of its own beside it
# (clone_N_...u_select_inv, which the constraints' patterns for the muxes'
# select pins match), fed from the clone's B2 pin, whose net repair has
# already carried to it. The B2 net and the select that the mux's inverter
# reads are traced back through buffers to a net that they share, so the
# clone's function stays the mux's.
set clone_inverters 0
# The repair session's incremental global route starts after these edits, so
# the new select nets are routed globally here (without it run top_route_04's
# ECO stopped before its route, a net without a guide).
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# A net and the nets that feed it through buffers, up to the first other driver
proc buffered_from {net} {
  set nets [list $net]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $nets
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
}

foreach clone [$block getInsts] {
  set name [$clone getName]
  if {![regexp {^(clone_[0-9]+_)(.*u_clock_ctrl\.u_mux_[a-z0-9]+)\.u_mux$} $name -> prefix mux]} continue
  set inverter [$block findInst $mux.u_select_inv]
  if {$inverter eq "NULL"} {
    error "ECO clock: no select inverter $mux.u_select_inv for $name"
  }
  set select [[$inverter findITerm A] getNet]
  set select_n [[$inverter findITerm Y] getNet]
  if {[[$clone findITerm A2] getNet] ne $select_n} continue
  set chain [buffered_from $select]
  set reached 0
  foreach net [buffered_from [[$clone findITerm B2] getNet]] {
    if {$net in $chain} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    error "ECO clock: the B2 pin of $name and $mux's select meet at no net through buffers"
  }
  set own [odb::dbInst_create $block [$inverter getMaster] $prefix$mux.u_select_inv]
  set own_net [odb::dbNet_create $block $prefix$mux.select_n]
  [$own findITerm A] connect [[$clone findITerm B2] getNet]
  [$own findITerm Y] connect $own_net
  [$clone findITerm A2] disconnect
  [$clone findITerm A2] connect $own_net
  lassign [$clone getLocation] x y
  $own setLocation $x $y
  $own setPlacementStatus PLACED
  puts [format "ECO clock: %s at %.3f %.3f for the select of %s" [$own getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $name]
  incr clone_inverters
}

# Shift clock inputs of cloned partition clock muxes
# A clone's A1 pin takes clk through the delay buffers that the tree builder
# put ahead of it to balance the clone's registers with the mux's, but its B1
# pin takes the shift clock through repair buffers only. On the top of run
# top_eco_05 the clone of u_mux_top received clk 224.6 ps after the mux at SS
# and its shift clock 169.8 ps after, so the clone's output, and its 870
# registers, came 46 ps less late on shift_top than on clk, and shift_top's
# skew read 130 ps at SS against 88 ps for clk. Each
# clone's B1 pin therefore gets buffers of the tree's delay cell beside it,
# one at a time, until its lag behind the mux on B1 comes within half a
# buffer of its lag on A1. Both pins carry arrivals of clk (B1 through the
# shift phase generator's flop), so the lags are read in this session, as the
# latest rising arrivals at the slow corner. A clone takes at most 16
# buffers: in run clean_02, with the PUB macros in pairs, the clone of
# u_mux_top stood at the west strip's north end and its A1 lag had grown to
# 307.8 ps; B1 still lagged only 273.3 ps after 8 buffers, the limit then.
proc latest_rise {pin} {
  sta::redirect_string_begin
  sta::report_arrival -scene slow [get_pins $pin]
  set text [sta::redirect_string_end]
  set latest ""
  foreach line [split $text "\n"] {
    if {[regexp {\(\S+ [v^]\) r \S+:([-0-9.]+)} $line -> late]} {
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
    }
  }
  if {$latest eq ""} {
    error "ECO clock: no rising arrival at $pin in: $text"
  }
  return $latest
}

set shift_buffers 0
foreach clone [$block getInsts] {
  set name [$clone getName]
  if {![regexp {^(clone_[0-9]+_)(.*u_clock_ctrl\.u_mux_[a-z0-9]+)\.u_mux$} $name -> prefix mux]} continue
  set lag_clk [expr {[latest_rise $name/A1] - [latest_rise $mux.u_mux/A1]}]
  set lag_shift [expr {[latest_rise $name/B1] - [latest_rise $mux.u_mux/B1]}]
  set start $lag_shift
  lassign [$clone getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set step 0.0
  set count 0
  while {$lag_clk - $lag_shift > $step / 2} {
    if {$count == 16} {
      error [format "ECO clock: %s still lags %.1f ps on B1 against %.1f ps on A1 after %d buffers" $name $lag_shift $lag_clk $count]
    }
    set net [[[$block findInst $name] findITerm B1] getNet]
    insert_buffer -net [$net getName] -load_pins [get_pins $name/B1] -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list $x $y] -buffer_name ${prefix}shift_delay_$count -net_name ${prefix}shift_delay_net_$count
    set lag [expr {[latest_rise $name/B1] - [latest_rise $mux.u_mux/B1]}]
    set step [expr {$lag - $lag_shift}]
    set lag_shift $lag
    incr count
    incr shift_buffers
  }
  puts [format "ECO clock: %s lags the mux by %.1f ps on A1 and %.1f ps on B1, %.1f ps before its %d shift clock buffers" \
    $name $lag_clk $lag_shift $start $count]
}
global_connect
global_route -end_incremental
