# ============================================================================
# pins.tcl : partition pin edges
# ============================================================================

# Pins lie on the north and south edges only, on M5, so a mirrored
# placement of the partition changes only their order along an edge.

# write port, control, clock, reset and test
set_io_pin_constraint -region top:* \
  -pin_names {clk rst_n wr_* ctl_* scan_en test_mode scan_in[*] scan_out[*]}

# lane and status
set_io_pin_constraint -region bottom:* \
  -pin_names {out_valid out_first out_data[*] status_*}
