# ============================================================================
# timing_report.tcl : timing of one stage and mode, one corner
# ============================================================================

# CORNERS names the corner and TIMING_MODE the mode. Before the clock tree
# the clocks are ideal, so hold is shown for completeness only.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(REPORT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "Timing of $stage in mode $::env(TIMING_MODE) at corner $::env(CORNERS)"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------- setup paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# ---------------------------------------------------------------- register to register
set registers [all_registers]
report_checks -path_delay max -from $registers -to $registers -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -from $registers -to $registers -group_path_count 3 -fields {slew cap fanout} -digits 1

# ---------------------------------------------------------------- hold paths
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# ---------------------------------------------------------------- electrical
puts "Electrical violators:"
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "Constraint checks:"
check_setup -verbose
