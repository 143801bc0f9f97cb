# ============================================================================
# grt_repair.tcl : top hook before global routing
# ============================================================================

# The channels close below M7 before the route, and the repair after it
# runs as in the partition.
source $::env(GRT_CHANNELS_TCL)

# No gate cloning in the repair after the global route. On T11 it cloned
# gates of u_alloc.u_map (clone19264 to clone19266) behind a BUFx12f whose
# net then read 736 ps of slew at SS, after the slew repair had run: the
# worst setup path (-99.2 ps) and three of the ten slew pins at sign-off.
set ::env(SKIP_GATE_CLONING) 1
source [file join [file dirname [info script]] .. common grt_repair.tcl]
