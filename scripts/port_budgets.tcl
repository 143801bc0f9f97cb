# ============================================================================
# port_budgets.tcl : the outside's share of the period at each partition pin
# ============================================================================

# Flat session of the top with every partition copy (scripts/flat.mk). For
# each data pin of each copy, the worst setup path through the pin gives the
# time that the top takes outside the partition, counted as the partition's
# constraints count it: from the mean clock arrival at the copy's registers.
#   input pin:  arrival at the pin less the mean arrival
#   output pin: the mean arrival plus the period less the required time at
#               the pin
# Pins are grouped as the partition's SDC groups them, and each group's worst
# over all four copies is its budget. Test pins are left out: in func mode
# the scan path is held off, and it shifts at 10 ns.

source [file join [file dirname [info script]] sta_session.tcl]

set corner [setting FLAT_CORNER]
set mode   [setting TIMING_MODE]
set work   [setting FLAT_WORK]
file mkdir $work

if {$mode ne "func"} {
  error "TIMING_MODE must be func for port budgets, not $mode"
}

# The partition SDC's groups, by port name
set groups {
  write_port {wr_valid* wr_index* wr_data* ctl_* rst_n}
  lane       {out_valid out_first out_data* status_*}
}
set test_pins {scan_in* scan_out* scan_en test_mode}

proc group_of {port} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return ""
}

suppress_msg 1212 1010

# ---------------------------------------------------------------- session
set instances [open_session $work flat]
set period [get_property [get_clocks clk] period]
# Arrivals are searched once timing has been updated
report_worst_slack -max -digits 1

# ---------------------------------------------------------------- mean arrival per copy
set mean [dict create]
foreach pin [all_registers -clock_pins] {
  set owner [scope_of [get_full_name $pin]]
  if {$owner eq "top"} continue
  set found [arrivals $pin]
  if {[dict exists $found clk]} {
    dict lappend mean $owner [dict get $found clk]
  }
}
foreach instance $instances {
  if {![dict exists $mean $instance]} {
    error "$instance: no register with a clk arrival"
  }
  set times [dict get $mean $instance]
  dict set mean $instance [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%s: mean clk arrival at %d registers %.1f ps" $instance [llength $times] [dict get $mean $instance]]
}

# ---------------------------------------------------------------- pins
# Latest data arrival and earliest setup required time at a leaf pin, over
# both transitions, or {} where no data path reaches it
proc data_times {pin} {
  set arrival {}
  set required {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*(clock *" [$path tag]]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$arrival eq "" || $time > $arrival} {
          set arrival $time
        }
        set time [sta::time_sta_ui [$path required]]
        if {abs($time) < 1e6 && ($required eq "" || $time < $required)} {
          set required $time
        }
      }
      $paths finish
    }
  }
  return [list $arrival $required]
}

# Outside time at a data pin of a copy. An input is read at its loads inside
# the copy (latest arrival), an output at its loads outside it (earliest
# required time). The wire between the copy's edge and those loads counts
# outside for an input and inside for an output.
proc outside_time {pin instance} {
  set input [expr {[get_property $pin direction] eq "input"}]
  set worst ""
  foreach load [get_fanout -from $pin -flat -pin_levels 1] {
    if {![$load is_leaf] || [get_full_name $load] eq [get_full_name $pin]} continue
    set here [expr {[scope_of [get_full_name $load]] eq $instance}]
    if {$here != $input} continue
    lassign [data_times $load] arrival required
    if {$input && $arrival ne ""} {
      set time [expr {$arrival - [dict get $::mean $instance]}]
    } elseif {!$input && $required ne ""} {
      set time [expr {[dict get $::mean $instance] + $::period - $required}]
    } else {
      continue
    }
    if {$worst eq "" || $time > $worst} {
      set worst $time
    }
  }
  return $worst
}

set worst [dict create]
set unconstrained {}
set counted 0
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set skip 0
    foreach pattern $test_pins {
      if {[string match $pattern $port]} {
        set skip 1
      }
    }
    if {$skip || [fed_by_clock $pin]} continue
    set group [group_of $port]
    if {$group eq ""} {
      error "pin $port belongs to no port group"
    }
    set time [outside_time $pin $instance]
    if {$time eq ""} {
      lappend unconstrained [get_full_name $pin]
      continue
    }
    incr counted
    if {![dict exists $worst $group] || $time > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $time [get_full_name $pin]]
    }
  }
}

# ---------------------------------------------------------------- report
puts ""
puts "Outside time at the partition pins, $corner $mode, period $period ps"
puts [format "%-11s %10s %8s  %s" group outside share "worst pin"]
foreach {group patterns} $groups {
  if {![dict exists $worst $group]} {
    error "no timed pin in group $group"
  }
  lassign [dict get $worst $group] time pin
  set share [expr {100.0 * $time / $period}]
  puts [format "%-11s %10.1f %7.1f%%  %s" $group $time $share $pin]
  puts [format "port-budget %s %s %s outside=%.1f share=%.1f pin=%s" $corner $mode $group $time $share $pin]
}
puts ""
puts "$counted pins timed, [llength $unconstrained] data pins without a timed path"
foreach pin [lrange $unconstrained 0 9] {
  puts "  no path: $pin"
}
