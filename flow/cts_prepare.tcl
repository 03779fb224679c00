# Clock wires on M5
set_wire_rc -clock -layer M5

# SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers, so they join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins set aside"
