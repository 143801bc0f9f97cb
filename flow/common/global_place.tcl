# ============================================================================
# global_place.tcl : late scan chains and supply pins after placement
# ============================================================================

# Chains that wait for the final placement
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers, the buffers of timing-driven placement and the scan lockup
# latches come without supply connections, which the flow itself makes only
# at the final report.
global_connect
