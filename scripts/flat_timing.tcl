# ============================================================================
# flat_timing.tcl : flat setup and hold across the partition boundary
# ============================================================================

source [file join [file dirname [info script]] sta_session.tcl]

# ---------------------------------------------------------------- inputs
set corner [setting FLAT_CORNER]
set mode   [setting TIMING_MODE]
set scope  [setting FLAT_SCOPE]
set work   [setting FLAT_WORK]
set listed 20
file mkdir $work

if {$scope ni {partition flat}} {
  error "FLAT_SCOPE must be partition or flat, not $scope"
}
if {$mode ni {func shift}} {
  error "TIMING_MODE must be func or shift, not $mode"
}

# Kit Liberty notices, and the clocks' lack of a common period
suppress_msg 1212 1010

# ---------------------------------------------------------------- session
puts "clock gate arcs mended: [read_session_liberty $work]"
set instances [link_session_design $scope]

proc read_parasitics {} {
  read_session_parasitics $::scope $::instances
}

read_parasitics
lassign [unannotated_drivers] loaded partial
puts "parasitics: $loaded loaded drivers unannotated, $partial partly annotated"
if {$loaded} {
  error "$loaded drivers with loads have no parasitics"
}

# ---------------------------------------------------------------- constraints
# As in sign-off: propagated clocks, on-chip variation, recovery, removal
# and gating checks. Once the SDC has asked for clock arrivals, the timer
# keeps each net's reduced model, which its later set_load does not reach,
# so the parasitics are read once more.
read_session_constraints $scope
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# ---------------------------------------------------------------- path helpers
proc slack_of {path_end} {
  return [get_property $path_end slack]
}

proc point_name {path_end which} {
  return [get_full_name [get_property $path_end $which]]
}

# Path ends live only until the next search, so each is read at once.
proc group_figures {group side} {
  set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} {
    return {}
  }
  set wns [slack_of [lindex $worst 0]]
  set total 0.0
  foreach path_end [find_timing_paths -path_group [list $group] -path_delay $side -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [slack_of $path_end]}]
  }
  return [list $wns $total]
}

# {endpoint slack} of the worst path to each endpoint, from and to the cells given
proc endpoint_slacks {cells side prefix} {
  set found {}
  foreach path_end [find_timing_paths -from $cells -to $cells -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set name [point_name $path_end endpoint]
    dict set found [string range $name [string length $prefix] end] [slack_of $path_end]
  }
  return $found
}

# ---------------------------------------------------------------- groups
set figures [dict create]
puts ""
puts "Path group            setup WNS    setup TNS     hold WNS     hold TNS"
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  set setup [group_figures $group max]
  set hold  [group_figures $group min]
  if {![llength $setup] && ![llength $hold]} continue
  set row [format "%-18s" $group]
  foreach values [list $setup $hold] {
    if {[llength $values]} {
      append row [format " %12.1f %12.1f" {*}$values]
    } else {
      append row [format " %12s %12s" - -]
    }
  }
  puts $row
  foreach side {setup hold} values [list $setup $hold] {
    if {![llength $values]} continue
    lassign $values wns tns
    dict set figures ${side}_wns [expr {[dict exists $figures ${side}_wns] ? min($wns, [dict get $figures ${side}_wns]) : $wns}]
    dict set figures ${side}_tns [expr {[dict exists $figures ${side}_tns] ? $tns + [dict get $figures ${side}_tns] : $tns}]
  }
}
foreach key {setup_wns setup_tns hold_wns hold_tns} {
  if {![dict exists $figures $key]} {
    error "no constrained path: the clocks reach no register"
  }
}

# ---------------------------------------------------------------- partition alone
# The partition's own session keeps its register-to-register slacks for the
# flat session to compare against.
set internal_file $work/partition_internal.tcl
if {$scope eq "partition"} {
  set cells [get_cells *]
  set stream [open $internal_file w]
  puts $stream [list set internal_setup [endpoint_slacks $cells max ""]]
  puts $stream [list set internal_hold  [endpoint_slacks $cells min ""]]
  close $stream
  puts ""
  puts [format "flat-timing %s %s partition setup_wns=%.1f setup_tns=%.1f hold_wns=%.1f hold_tns=%.1f" \
          $corner $mode [dict get $figures setup_wns] [dict get $figures setup_tns] \
          [dict get $figures hold_wns] [dict get $figures hold_tns]]
  exit 0
}

# ---------------------------------------------------------------- boundary crossings
set boundary {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    if {![fed_by_clock $pin]} {
      lappend boundary $pin
    }
  }
}

foreach side {max min} title {setup hold} {
  set crossing {}
  foreach path_end [find_timing_paths -through $boundary -path_delay $side -sort_by_slack \
                      -group_path_count [expr {10 * $listed}] -endpoint_path_count 1] {
    set start [point_name $path_end startpoint]
    set end   [point_name $path_end endpoint]
    if {[scope_of $start] ne [scope_of $end]} {
      lappend crossing [list [slack_of $path_end] $start $end]
    }
  }
  dict set figures cross_$title [expr {[llength $crossing] ? [format %.1f [lindex $crossing 0 0]] : "none"}]
  puts ""
  puts "Worst $listed $title paths across a partition boundary"
  puts [format "%9s  %-64s %s" slack startpoint endpoint]
  foreach row [lrange $crossing 0 [expr {$listed - 1}]] {
    puts [format "%9.1f  %-64s %s" {*}$row]
  }
}

# ---------------------------------------------------------------- inside each copy
# Register-to-register paths inside a copy, flat against the partition
# alone, endpoint by endpoint. A negative change is slack lost flat.
if {![file isfile $internal_file]} {
  error "no partition-alone slacks in $internal_file: run the partition session first"
}
source $internal_file

puts ""
puts "Inside each copy, flat against the partition alone (ps)"
puts "Copy          side   alone WNS  flat WNS  worst change  endpoints  changed by 1 ps or more"
set worst_change [dict create setup 0.0 hold 0.0]
set changes {}
foreach instance $instances {
  set cells [get_cells $instance/*]
  foreach side {max min} title {setup hold} {
    set alone [set internal_$title]
    set flat  [endpoint_slacks $cells $side $instance/]
    set changed 0
    set lowest ""
    foreach {endpoint slack} $flat {
      if {![dict exists $alone $endpoint]} continue
      set change [expr {$slack - [dict get $alone $endpoint]}]
      if {abs($change) >= 1.0} {
        incr changed
      }
      if {$lowest eq "" || $change < $lowest} {
        set lowest $change
      }
      lappend changes [list $change $title $instance/$endpoint [dict get $alone $endpoint] $slack]
    }
    set alone_wns [tcl::mathfunc::min {*}[dict values $alone]]
    set flat_wns  [tcl::mathfunc::min {*}[dict values $flat]]
    if {$lowest eq ""} {
      error "$instance: no $title endpoint in common with the partition alone"
    }
    dict set worst_change $title [expr {min([dict get $worst_change $title], $lowest)}]
    puts [format "%-13s %-5s %10.1f %9.1f %13.1f %10d %10d" \
            $instance $title $alone_wns $flat_wns $lowest [dict size $flat] $changed]
  }
}

puts ""
puts "Endpoints that lose most slack flat (ps)"
puts [format "%8s  %-5s %8s %8s  %s" change side alone flat endpoint]
foreach row [lrange [lsort -real -index 0 $changes] 0 [expr {$listed - 1}]] {
  lassign $row change title endpoint alone flat
  puts [format "%8.1f  %-5s %8.1f %8.1f  %s" $change $title $alone $flat $endpoint]
}

# ---------------------------------------------------------------- summary
puts ""
puts [format "flat-timing %s %s flat setup_wns=%.1f setup_tns=%.1f hold_wns=%.1f hold_tns=%.1f cross_setup=%s cross_hold=%s inside_setup_change=%.1f inside_hold_change=%.1f" \
        $corner $mode \
        [dict get $figures setup_wns] [dict get $figures setup_tns] \
        [dict get $figures hold_wns] [dict get $figures hold_tns] \
        [dict get $figures cross_setup] [dict get $figures cross_hold] \
        [dict get $worst_change setup] [dict get $worst_change hold]]
