# SRAM clock pins off the tree

# The tree builder would balance the SRAMs to the registers on a macro tree of their own. They go back on the
# register tree once it is built, at a point where the clock reaches them earlier than the registers.

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 941 "SRAM [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "Clock pins of [llength $::sram_clock_pins] SRAMs detached for the tree"
