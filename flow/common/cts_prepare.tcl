# ============================================================================
# cts_prepare.tcl : clock wire model and SRAM clocks before CTS
# ============================================================================

# The platform models clock wires at 51 ohm/um, while the tree runs on M5
# with 19.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# Left on, the tree builder gives the SRAMs a macro tree of their own that
# clocks them well ahead of the flops. They are hung on the register tree
# once it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clocks]"
