# ============================================================================
# grt_repair.tcl : delay cells and buffer share for repair after routing
# ============================================================================

# The repair after global routing goes through the flow's helper, which
# bars the kit's delay cells again and keeps the default fifth of the design
# as the buffer limit. The helper is wrapped to free the delay cells and to
# allow half the design, as in the repair after the clock tree.
if {[info commands ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    ::orfs_repair_timing_helper -max_buffer_percent 50 {*}$args
  }
}
