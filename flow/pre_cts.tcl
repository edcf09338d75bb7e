# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the registers, so their
# clock pins leave the clock net here and join the register tree in post_cts.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 912 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net."
