# ============================================================================
# eco_extract.tcl : parasitics of a routed database, in a process of its own
# ============================================================================

# Called by eco.tcl. extract_parasitics rewrites the routed wires of the
# session that runs it, so the ECO's own session never extracts: it writes
# its database, this process extracts it and writes the SPEF, and the ECO
# reads the SPEF back.
read_db $::env(ECO_EXTRACT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
