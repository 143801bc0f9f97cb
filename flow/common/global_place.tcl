# ============================================================================
# global_place.tcl : supply pins of cells added in global placement
# ============================================================================

# Port buffers and the buffers of timing-driven placement come without
# supply connections, which the flow itself makes only at the final report.
global_connect
