# ============================================================================
# pins.tcl : partition pin edges
# ============================================================================

# Pins lie on the north and south edges only, on M5, so a mirrored
# placement of the partition changes only their order along an edge.

# scan chains, north
# Each chain's pins stand side by side over its own share of the flops, so
# that the chain leaves and returns within a short wire. Pairs in the order
# of the chains also keep the wires between partitions at the top short.
set block [ord::get_db_block]
set die   [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set north [ord::dbu_to_microns [$die yMax]]
for {set chain 0} {$chain < 8} {incr chain} {
  set x [expr {$width * ($chain + 0.5) / 8}]
  place_pin -pin_name "scan_in\[$chain\]"  -layer M5 -location [list [expr {$x - 0.5}] $north] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.5}] $north] -force_to_die_boundary
}

# write port, control, clock, reset and test enables
set_io_pin_constraint -region top:* \
  -pin_names {clk rst_n wr_* ctl_* scan_en test_mode}

# lane and status
set_io_pin_constraint -region bottom:* \
  -pin_names {out_valid out_first out_data[*] status_*}
