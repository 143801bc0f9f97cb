# ============================================================================
# grt_repair.tcl : top hook before global routing
# ============================================================================

# The channels close below M7 before the route, and the repair after it
# runs as in the partition.
source $::env(GRT_CHANNELS_TCL)
source [file join [file dirname [info script]] .. common grt_repair.tcl]
