# ============================================================================
# check_clock.tcl : clock insertion delay and boundary skew
# ============================================================================

source [file join [file dirname [info script]] sta_session.tcl]

set passed 0
set failed 0
set label check_clock

proc verdict {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $::label: $text"
  } else {
    incr ::failed
    puts "FAIL $::label: $text"
  }
}

proc test_pin {name} {
  foreach pattern $::test_pins {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

try {

  # -------------------------------------------------------------- inputs
  set corner [setting FLAT_CORNER]
  set scope  [setting FLAT_SCOPE]
  set mode   [setting TIMING_MODE]
  set work   [setting FLAT_WORK]
  set label  "$scope $corner $mode"

  if {$scope ni {partition flat}} {
    error "FLAT_SCOPE must be partition or flat, not $scope"
  }
  set main_clock clk
  if {$scope eq "partition"} {
    set insertion_limit [setting CLOCK_PARTITION_INSERTION]
  } else {
    set insertion_limit [setting CLOCK_FLAT_INSERTION]
  }
  set skew_limit [setting CLOCK_BOUNDARY_SKEW]

  # The scan chains cross the boundary through lockup latches and shift at
  # 10 ns, so their pins are left out of the boundary skew limit.
  set test_pins {scan_in* scan_out* scan_en test_mode}

  # Kit Liberty notices, and the clocks' lack of a common period
  suppress_msg 1212 1010

  # -------------------------------------------------------------- session
  set instances [open_session $work $scope]

  # -------------------------------------------------------------- timing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # -------------------------------------------------------------- sinks
  # Register clock pins (clock gates are no sinks) and SRAM clock pins
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach sram [get_cells -hierarchical -quiet -filter "ref_name=~fakeram*" *] {
    dict set sinks [get_full_name $sram]/clk [get_pins [get_full_name $sram]/clk]
  }

  set latency [dict create]
  set sink_of [dict create]
  set unclocked {}
  dict for {name pin} $sinks {
    set found [arrivals $pin]
    if {![dict size $found]} {
      lappend unclocked $name
      continue
    }
    dict set latency $name $found
    dict set sink_of [get_full_name [$pin instance]] $name
  }

  # -------------------------------------------------------------- insertion delay
  set rows [dict create]
  dict for {name found} $latency {
    dict for {clock time} $found {
      dict lappend rows [list $clock all] $time
      if {$scope eq "flat"} {
        dict lappend rows [list $clock [scope_of $name]] $time
      }
    }
  }

  puts ""
  puts "Clock arrival at register and SRAM clock pins, $scope, $corner (ps)"
  puts [format "%-10s %-13s %7s %8s %8s %8s %8s" Clock Sinks Count Min Mean Max Skew]
  set insertion [dict create]
  foreach key [lsort [dict keys $rows]] {
    lassign $key clock group
    set times [dict get $rows $key]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-10s %-13s %7d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $times] $low $mean $high [expr {$high - $low}]]
    if {$group eq "all"} {
      dict set insertion $clock $high
    }
  }
  puts ""

  # -------------------------------------------------------------- checks
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[$clock is_virtual]} continue
    set count 0
    if {[dict exists $rows [list $name all]]} {
      set count [llength [dict get $rows [list $name all]]]
    }
    verdict [expr {$count > 0}] "$name reaches $count register and SRAM clock pins"
  }
  if {[llength $unclocked]} {
    verdict 0 "[llength $unclocked] register and SRAM clock pins without a clock arrival, such as [lindex $unclocked 0]"
  } else {
    verdict 1 "every one of [dict size $sinks] register and SRAM clock pins has a clock arrival"
  }
  if {[dict exists $insertion $main_clock]} {
    set high [dict get $insertion $main_clock]
    verdict [expr {$high <= $insertion_limit}] [format "%s insertion delay %.1f ps, limit %s ps" $main_clock $high $insertion_limit]
  } else {
    verdict 0 "$main_clock has no insertion delay: no clock arrival at any sink"
  }

  # -------------------------------------------------------------- boundary pairs
  # Each register that drives a partition pin, with each register that the
  # pin reaches on the other side, as one pair. The skew is the capturing
  # register's arrival less the launching one's.
  if {$scope eq "flat"} {
    set pairs [dict create]
    foreach instance $instances {
      foreach pin [get_pins $instance/*] {
        set port [string range [get_full_name $pin] [string length $instance/] end]
        if {[test_pin $port] || [fed_by_clock $pin]} continue
        set launches {}
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
          set name [get_full_name $start]
          if {[dict exists $latency $name]} {
            lappend launches $name
          }
        }
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
          if {![$end is_leaf]} continue
          set owner [get_full_name [$end instance]]
          if {![dict exists $sink_of $owner]} continue
          set capture [dict get $sink_of $owner]
          foreach launch $launches {
            dict set pairs [list $launch $capture] 1
          }
        }
      }
    }

    set skews {}
    foreach pair [dict keys $pairs] {
      lassign $pair launch capture
      set from [dict get $latency $launch]
      set to   [dict get $latency $capture]
      dict for {clock time} $to {
        if {[dict exists $from $clock]} {
          set skew [expr {$time - [dict get $from $clock]}]
          lappend skews [list [expr {abs($skew)}] $skew $launch $capture]
        }
      }
    }
    set over 0
    foreach row $skews {
      if {[lindex $row 0] > $skew_limit} {
        incr over
      }
    }
    set ranked [lsort -real -decreasing -index 0 $skews]

    puts ""
    puts "Worst skew between registers joined across a partition boundary (ps)"
    puts [format "%8s  %-64s %s" skew launch capture]
    foreach row [lrange $ranked 0 19] {
      lassign $row size skew launch capture
      puts [format "%8.1f  %-64s %s" $skew $launch $capture]
    }
    puts ""
    if {![llength $skews]} {
      verdict 0 "no register pair found across a partition boundary"
    } else {
      lassign [lindex $ranked 0] size skew launch capture
      verdict [expr {$over == 0}] [format "%d register pairs across a boundary, worst skew %.1f ps (%s to %s), %d above %s ps" \
                                     [llength $skews] $skew $launch $capture $over $skew_limit]
    }
  }

} on error {message} {
  verdict 0 "the check could not run: $message"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
