# ============================================================================
# txa_top.sdc : top-level constraints, func and shift modes
# ============================================================================

# ---------------------------------------------------------------- mode
# TIMING_MODE selects func or shift for sign-off. The implementation flow
# runs in mode flow, which times the func clocks with scan_en and test_mode
# left free, so that shift paths are repaired for hold as well.
if {[info exists ::env(TIMING_MODE)] && $::env(TIMING_MODE) ne ""} {
  set timing_mode $::env(TIMING_MODE)
} else {
  set timing_mode flow
}

switch -- $timing_mode {
  func    { set main_period   892.8 }
  flow    { set main_period   892.8 }
  shift   { set main_period 10000.0 }
  default { error "TIMING_MODE must be func, shift or flow, not $timing_mode" }
}
set ring_period 10000.0

# ---------------------------------------------------------------- clk
create_clock -name clk -period $main_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ---------------------------------------------------------------- ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold   8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The legacy-sequence and tone-run SRAMs have a typical view only, so they
# take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# ---------------------------------------------------------------- test controls
if {$timing_mode eq "func"} {
  # Functional mode holds scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode holds test mode off
  set_case_analysis 0 [get_ports test_mode]
} elseif {$timing_mode eq "shift"} {
  # Shift mode holds scan shift on
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode holds test mode on
  set_case_analysis 1 [get_ports test_mode]
} else {
  # In the flow both controls stay free so that shift paths get hold
  # repair. They change only between patterns, at the shift clock, so their
  # setup paths are not timed against the func clock.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ---------------------------------------------------------------- partition scan entry
# A partition's scan_in reaches only SI pins of flops whose SE is the
# partition's scan_en, which the scan_en port drives (item scan_entry of
# make check-placed, at both levels). With scan_en held at 0 no path
# through scan_in is real in func. In the flow, shift setup is left to the
# shift mode's period.
if {$timing_mode eq "func"} {
  set_false_path -to [get_pins u_subblock*/scan_in*]
} elseif {$timing_mode eq "flow"} {
  set_false_path -setup -to [get_pins u_subblock*/scan_in*]
}

# ---------------------------------------------------------------- drivers and loads
# Timing views are written with TIMING_VIEW=1 and no driving cell, because
# write_timing_model would add the clock port's driver to every arc.
if {!([info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ---------------------------------------------------------------- port budgets
# Budgets count from the mean clock arrival at the registers. In shift
# every port takes 40% of its clock's period.
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

if {$timing_mode eq "shift"} {
  set mapper_budget  4000.0
  set vector_budget  4000.0
  set lane_budget    4000.0
  set receive_budget 4000.0
} else {
  set mapper_budget   400.0
  set vector_budget   355.0
  set lane_budget     490.0
  set receive_budget  355.0
}
set ring_budget [expr {0.4 * $ring_period}]
set test_budget [expr {0.4 * $main_period}]

# mapper ingress, north
set mapper_inputs [get_ports {map_valid map_data[*] map_tag[*]}]
set_input_delay  {*}$main -max $mapper_budget $mapper_inputs
set_input_delay  {*}$main -min 0              $mapper_inputs
set_output_delay {*}$main -max $mapper_budget [get_ports map_ready]
set_output_delay {*}$main -min 0              [get_ports map_ready]

# TX vector, north
set vector_inputs [get_ports {txv_valid txv_data[*]}]
set_input_delay  {*}$main -max $vector_budget $vector_inputs
set_input_delay  {*}$main -min 0              $vector_inputs
set_output_delay {*}$main -max $vector_budget [get_ports txv_ready]
set_output_delay {*}$main -min 0              [get_ports txv_ready]

# register ring, north
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max $ring_budget $ring_inputs
set_input_delay  {*}$ring -min 0            $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0            $ring_outputs

# spatial mapper lanes, south
set lanes [get_ports {sm_valid[*] sm_first[*] sm_data[*]}]
set_output_delay {*}$main -max $lane_budget $lanes
set_output_delay {*}$main -min 0            $lanes

# receive FFT bus, west to east
set receive_inputs  [get_ports {rx_in_valid rx_in_data[*]}]
set receive_outputs [get_ports {rx_out_valid rx_out_data[*]}]
set_input_delay  {*}$main -max $receive_budget $receive_inputs
set_input_delay  {*}$main -min 0               $receive_inputs
set_output_delay {*}$main -max $receive_budget $receive_outputs
set_output_delay {*}$main -min 0               $receive_outputs

# test, north, with chain 8 on ring_clk
set main_test_inputs  [get_ports {
  scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
}]
set main_test_outputs [get_ports {
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}]
set_input_delay  {*}$main -max $test_budget $main_test_inputs
set_input_delay  {*}$main -min 0            $main_test_inputs
set_output_delay {*}$main -max $test_budget $main_test_outputs
set_output_delay {*}$main -min 0            $main_test_outputs
set_input_delay  {*}$ring -max $ring_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$ring -min 0            [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max $ring_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0            [get_ports {scan_out[8]}]

# ---------------------------------------------------------------- resets
# The two reset pins are asynchronous and feed only their own three-flop
# synchronizers. A bound of one main period from the pin replaces the port
# budget, and the hold check, which an asynchronous edge cannot meet, is
# dropped.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# Asynchronous main reset, bounded from its pin
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 892.8
# Asynchronous main reset, no hold check
set_false_path -hold -from [get_ports rst_n]
# Asynchronous ring reset, bounded from its pin
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 892.8
# Asynchronous ring reset, no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# ---------------------------------------------------------------- ring crossing
# The ring node and the register file exchange a held request and its
# acknowledge through two-flop synchronizers, and the fields beside them
# stay stable until the other side has seen the level. Every path between
# the clocks is bounded to one main period of data delay, and hold is not
# checked.
# Ring to main crossing, bounded
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 892.8
# Ring to main crossing, no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Main to ring crossing, bounded
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 892.8
# Main to ring crossing, no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
