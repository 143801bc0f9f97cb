# ============================================================================
# views.tcl : partition abstract and timing view, one corner
# ============================================================================

# CORNERS names one corner per session, because with both loaded the fast
# view would take the slow clock-to-output and hide hold misses at the top.
# The SDC is read afresh with TIMING_VIEW set, so that no driving cell
# enters the arcs, and with scan_en and test_mode free, so that every arc
# is kept.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
set stage  $::env(VIEW_SOURCE)

read_db $::env(RESULTS_DIR)/$stage.odb

set ::env(TIMING_VIEW) 1
set ::env(TIMING_MODE) flow
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# write_timing_model adds the source latency to every arc
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
