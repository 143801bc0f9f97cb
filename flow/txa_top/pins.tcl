# ============================================================================
# pins.tcl : top-level pin edges by interface
# ============================================================================

# Sourced after the partitions are placed, because each spatial-mapper
# lane leaves the south edge right below its own partition.

set block [ord::get_db_block]
set core  [$block getCoreArea]

# mapper, TX vector, ring, clocks, resets and test, north
set_io_pin_constraint -region top:* -pin_names {
  rst_n ring_clk ring_rst_n map_* txv_* ring_in_* ring_out_*
  scan_en test_mode scan_in[*] scan_out[*]
}

# clk above the middle channel, where the clock spine's hub stands
# (cts_prepare.tcl), so that the root reaches the hub without a repeater.
# Left to the pin placer, clk stood at x = 462.2 um on T15, 221 um east of
# the hub; the root reached the hub through two repeaters at 139.1 ps at SS,
# and every register and partition pin of the top came that much later
# (check-clock: 474.6 ps of mean register arrival against 450 ps flat).
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txa_subblock"} continue
  set box [$inst getBBox]
  lappend partitions [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
if {[llength $partitions] != 4} {
  error "pins.tcl: expected 4 partitions, found [llength $partitions]"
}
set partitions [lsort -real -index 0 $partitions]
set middle [expr {([lindex $partitions 1 1] + [lindex $partitions 2 0]) / 2.0}]
set_io_pin_constraint -region top:[expr {$middle - 4.0}]-[expr {$middle + 4.0}] -pin_names clk

# spatial-mapper lanes, south
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txa_subblock"} continue
  regexp {(\d+)$} [$inst getName] -> lane
  set names [list "sm_valid\[$lane\]" "sm_first\[$lane\]"]
  for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
    lappend names "sm_data\[$bit\]"
  }
  set box [$inst getBBox]
  set band_north [ord::dbu_to_microns [$box yMin]]
  set west [ord::dbu_to_microns [$box xMin]]
  set east [ord::dbu_to_microns [$box xMax]]
  set_io_pin_constraint -region bottom:$west-$east -pin_names $names
}

# receive bus, west in and east out, within the south band
set band_south [ord::dbu_to_microns [$core yMin]]
set_io_pin_constraint -region left:$band_south-$band_north  -pin_names {rx_in_valid rx_in_data[*]}
set_io_pin_constraint -region right:$band_south-$band_north -pin_names {rx_out_valid rx_out_data[*]}
