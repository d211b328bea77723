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
