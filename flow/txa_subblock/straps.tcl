# ============================================================================
# straps.tcl : partition M5 supply strap geometry
# ============================================================================

# Read by pdn.tcl, which draws the straps, and by pins.tcl, which places
# the scan pins at floorplan, before the grid exists.
# M5 pairs every 2.7 um: at 5.4 um, single cells between the pairs near the
# SRAM halos dropped 10.3 mV (1.48%, run P7) against the 0.8% share.
set ::m5_strap_width   0.120
set ::m5_strap_spacing 0.072
set ::m5_strap_pitch   2.7
set ::m5_strap_offset  0.300
