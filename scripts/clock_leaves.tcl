# ============================================================================
# clock_leaves.tcl : the top's register clock arrivals by driving buffer
# ============================================================================

# Flat session (scripts/flat.mk, make clock-leaves). The top's registers are
# grouped by the cell that drives their clock pin, and each group is listed
# with its count and earliest, mean and latest clock arrival, latest first.
# A report, not a check: it shows where in a gated tree the late registers
# hang (station 3's tree on T17, runs/closure_top.rst, section 12).

source [file join [file dirname [info script]] sta_session.tcl]
suppress_msg 1212 1010

set work [setting FLAT_WORK]
file mkdir $work
set instances [open_session $work flat]
report_worst_slack -max -digits 1

set groups [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[scope_of [get_full_name $pin]] ne "top"} continue
  set found [arrivals $pin]
  if {![dict exists $found clk]} {
    incr unclocked
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} {
    error "no driver on the clock net of [get_full_name $pin]"
  }
  dict lappend groups [get_full_name [$driver instance]] [dict get $found clk]
}
if {![dict size $groups]} {
  error "no top register has a clk arrival"
}
set rows {}
dict for {driver times} $groups {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend rows [list $driver [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
puts [format "%-70s %5s %7s %7s %7s" driver count min mean max]
foreach row [lsort -real -decreasing -index 4 $rows] {
  puts [format "leaf %-65s %5d %7.1f %7.1f %7.1f" {*}$row]
}
puts "clock-leaves: [llength $rows] drivers, $unclocked top registers without a clk arrival"
