# SRAM clock pins off the tree

# The tree builder gives macros a tree of their own and clocks them well ahead
# of the flops, which costs hold buffers on every SRAM input. The SRAM clock
# pins leave their net here and join the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "Clock tree: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins held off the tree"
