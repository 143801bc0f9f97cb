# ============================================================================
# views.tcl : partition abstract and timing view, one corner
# ============================================================================

# CORNERS names one corner per session, because with both loaded the fast
# view would take the slow clock-to-output and hide hold misses at the top.
# The SDC is read afresh with TIMING_VIEW set, so that no driving cell
# enters the arcs, and with the test controls free, so that every arc
# is kept.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] port_clock.tcl]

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

# Register clock latency beside the view
# The view's clock-tree arcs give only the earliest and latest register. The
# top's clock spine balances against the mean late arrival at the registers
# that the ports reach, so that figure is written to a side file, in a
# session of its own (VIEW_LATENCY=1): measured in the views' session, its
# path queries moved their clock-to-output arcs by 5 to 12 ps.
if {[info exists ::env(VIEW_LATENCY)] && $::env(VIEW_LATENCY)} {
  if {[string index $stage 0] < 4} {
    error "VIEW_LATENCY needs a database with its clock tree, not $stage"
  }
  set test_ports {scan_in* scan_out* scan_en test_mode}
  set data_ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set test 0
    foreach pattern $test_ports {
      if {[string match $pattern [get_full_name $port]]} {
        set test 1
      }
    }
    if {!$test} {
      lappend data_ports $port
    }
  }
  set port_registers [port_registers $data_ports]
  set latency [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.latency w]
  puts $latency "# Written by flow/common/views.tcl: late clock arrival at the port registers (ps)"
  foreach clock [all_clocks] {
    set times {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend times [get_property $pin arrival_max_rise]
      }
    }
    if {![llength $times]} continue
    puts $latency [format "%s {registers %d min %.1f mean %.1f max %.1f}" [get_name $clock] [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
  close $latency
  exit
}

write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
