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

# The M5 straps of pdn.tcl run the full height, one pair a pitch, with
# the first strap centred on the offset. A pin that would fall on a pair,
# or within 0.1 um of it, moves east past it.
source [file join [file dirname [info script]] straps.tcl]

proc clear_of_straps {x} {
  set first [expr {$::m5_strap_offset - $::m5_strap_width / 2}]
  set span  [expr {2 * $::m5_strap_width + $::m5_strap_spacing}]
  set start [expr {$first + $::m5_strap_pitch * floor(($x - $first + 0.1) / $::m5_strap_pitch)}]
  if {$x > $start - 0.1 && $x < $start + $span + 0.1} {
    set x [expr {$start + $span + 0.15}]
  }
  return $x
}

for {set chain 0} {$chain < 8} {incr chain} {
  set x [expr {$width * ($chain + 0.5) / 8}]
  set in  [clear_of_straps [expr {$x - 0.5}]]
  set out [clear_of_straps [expr {$x + 0.5}]]
  place_pin -pin_name "scan_in\[$chain\]"  -layer M5 -location [list $in $north] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $out $north] -force_to_die_boundary
}

# write port, control, clock, reset and test enables
set_io_pin_constraint -region top:* \
  -pin_names {clk rst_n wr_* ctl_* scan_en}

# lane and status
set_io_pin_constraint -region bottom:* \
  -pin_names {out_valid out_first out_data[*] status_*}
