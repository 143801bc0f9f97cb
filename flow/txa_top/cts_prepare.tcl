# ============================================================================
# cts_prepare.tcl : top clock wire model, SRAM and partition clocks
# ============================================================================

source [file join [file dirname [info script]] .. common cts_prepare.tcl]

# Partition clock pins off the tree
# The tree builder balances a partition against the top's registers by a
# chain of delay buffers in front of every register, over a microsecond at
# FF. The partitions are driven from a spine of their own instead, early by
# their insertion delay, and the tree serves the top's own sinks.
set ::partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "txa_subblock"} continue
  lappend ::partition_clocks [$inst getName]
  [$inst findITerm clk] disconnect
}
puts "Partition clock pins taken off the tree: [llength $::partition_clocks]"
