# ============================================================================
# place_repair.tcl : setup repair after global placement
# ============================================================================

# Runs after repair_design, so that the detailed placement that follows
# legalizes the resized and added cells. Hold waits for the clock tree.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose

report_worst_slack -max -digits 1
report_tns -digits 1

# supply pins of repaired cells
global_connect
