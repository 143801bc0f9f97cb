# ============================================================================
# final_rc.tcl : M8 and M9 resistance, then the last slew misses and the
# hold into the partitions, for the final report
# ============================================================================

# Resistance from the kit's extraction rules. The capacitance is that of
# M7, because the mesh carries supplies only.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

source [file join [file dirname [info script]] final_slew.tcl]
source [file join [file dirname [info script]] final_hold.tcl]
