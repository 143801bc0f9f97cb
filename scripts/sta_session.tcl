# ============================================================================
# sta_session.tcl : OpenSTA session of one level or both, flat
# ============================================================================

# Shared by flat_timing.tcl, check_clock.tcl and port_budgets.tcl. Every input comes from the
# environment that scripts/flat.mk sets, and a missing one is an error.

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    error "$name: no file $path"
  }
  puts "$name: $path"
  return $path
}

# ---------------------------------------------------------------- liberty
# A clock gate held open by SE passes no rising edge in OpenSTA, because the
# condition on its falling arc disables the default arc. The condition is
# taken out of a copy of each plain-text library, as sign-off does. Returns
# the number of arcs mended.
proc read_session_liberty {work} {
  set mended 0
  file mkdir $work/liberty
  foreach lib [setting FLAT_LIBS] {
    if {![file isfile $lib]} {
      error "FLAT_LIBS: no file $lib"
    }
    if {[file extension $lib] eq ".lib"} {
      set stream [open $lib]
      set text [read $stream]
      close $stream
      set found [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$found} {
        set lib $work/liberty/[file tail $lib]
        set stream [open $lib w]
        puts -nonewline $stream $text
        close $stream
        incr mended $found
      }
    }
    read_liberty $lib
  }
  return $mended
}

# ---------------------------------------------------------------- netlists
# The partition alone, or the top with each instance linked to the
# partition's netlist. Returns the instances that hold a partition.
proc link_session_design {scope} {
  set partition [setting FLAT_PARTITION_MODULE]
  set instances [setting FLAT_INSTANCES]
  read_verilog [input_file FLAT_PARTITION_NETLIST]
  if {$scope eq "partition"} {
    link_design $partition
    return {}
  }
  read_verilog [input_file FLAT_TOP_NETLIST]
  link_design [setting FLAT_TOP_MODULE]
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $partition} {
      error "$instance is not an instance of $partition"
    }
    if {![llength [get_cells -quiet $instance/*]]} {
      error "$instance is empty: the partition netlist was not linked into it"
    }
  }
  return $instances
}

# ---------------------------------------------------------------- parasitics
# The divider is the file's own, which is not '/' where names hold slashes.
proc read_spef_file {file path} {
  set divider /
  set stream [open $file]
  while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $stream
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  sta::set_path_divider /
}

# The partition's SPEF alone, or the top's and the partition's at each copy
proc read_session_parasitics {scope instances} {
  if {$scope eq "partition"} {
    read_spef_file [input_file FLAT_PARTITION_SPEF] ""
    return
  }
  read_spef_file [input_file FLAT_TOP_SPEF] ""
  foreach instance $instances {
    read_spef_file [input_file FLAT_PARTITION_SPEF] $instance
  }
}

# Drivers with loads and no parasitics, and drivers only partly annotated.
# A net left out is timed as an ideal wire, which would flatter a report
# without a word.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set loaded 0
  set partial 0
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section full
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set section partial
    } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [$pin net]
      } else {
        set net [get_nets -quiet $name]
      }
      if {$net eq "" || $net eq "NULL"} continue
      if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        incr loaded
        if {$loaded <= 10} {
          puts "  unannotated: $name"
        }
      }
    }
  }
  return [list $loaded $partial]
}

# ---------------------------------------------------------------- boundary exceptions
# The top's SDC names the partitions' pins as path ends (set_false_path -to
# u_subblock*/scan_in*), which sign-off reads against the partitions'
# timing views, where those pins end and start paths. Flat, they are
# hierarchical pins, where no path ends or starts, and OpenSTA applies no
# such exception: on T15 the flat func session reported the scan lockup
# latches' paths into the partitions' SI pins (-207.3 ps) that the SDC
# removes. While the top's SDC is read, an exception whose -from or -to
# names only partition pins takes them as -through, which is the same set
# of paths flat. A list that mixes partition pins with other objects is an
# error.
set ::boundary_exceptions 0

proc boundary_objects {objects} {
  set partition 0
  set other 0
  foreach object $objects {
    if {![catch {$object is_hierarchical} hierarchical] && $hierarchical
        && [lindex [split [get_full_name $object] /] 0] in $::instances} {
      incr partition
    } else {
      incr other
    }
  }
  if {$partition && $other} {
    error "an exception names partition pins together with other objects: [llength $objects] objects"
  }
  return [expr {$partition > 0}]
}

proc boundary_exception {command args} {
  set rewritten {}
  set changed 0
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-from -to} && $index + 1 < [llength $args]
        && [boundary_objects [lindex $args [expr {$index + 1}]]]} {
      lappend rewritten -through [lindex $args [expr {$index + 1}]]
      incr index
      set changed 1
    } else {
      lappend rewritten $word
    }
  }
  incr ::boundary_exceptions $changed
  return [::boundary_original_$command {*}$rewritten]
}

set ::boundary_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}

proc boundary_exceptions_begin {} {
  foreach command $::boundary_commands {
    rename ::$command ::boundary_original_$command
    proc ::$command {args} "boundary_exception $command {*}\$args"
  }
}

proc boundary_exceptions_end {} {
  foreach command $::boundary_commands {
    rename ::$command {}
    rename ::boundary_original_$command ::$command
  }
}

# ---------------------------------------------------------------- constraints
# The level's SDC with propagated clocks and on-chip variation, as in
# sign-off
proc read_session_constraints {scope} {
  set ::clock_tree_built 1
  if {$scope eq "partition"} {
    read_sdc [input_file FLAT_PARTITION_SDC]
  } else {
    boundary_exceptions_begin
    set failed [catch {read_sdc [input_file FLAT_TOP_SDC]} message]
    boundary_exceptions_end
    if {$failed} {
      error $message
    }
    puts "exceptions on partition pins taken as -through: $::boundary_exceptions"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
}

# Liberty, the scope's linked design, its parasitics, with every driver that
# has loads annotated, and its constraints; returns the partition instances,
# which the constraints' boundary exceptions read as ::instances
proc open_session {work scope} {
  read_session_liberty $work
  set instances [link_session_design $scope]
  set ::instances $instances
  read_session_parasitics $scope $instances
  set loaded [lindex [unannotated_drivers] 0]
  if {$loaded} {
    error "$loaded drivers with loads have no parasitics"
  }
  read_session_constraints $scope
  return $instances
}

# ---------------------------------------------------------------- pins
# top, or the partition copy that holds the pin
proc scope_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::instances && [string first / $name] > 0} {
    return $head
  }
  return top
}

proc fed_by_clock {pin} {
  foreach source [get_fanin -to $pin -startpoints_only -flat] {
    if {[sta::is_clock_src $source]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- clock arrivals
# {clock latency} of each clock's rising edge at the pin, midway between its
# early and late arrival, in ps
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        if {$side eq "min"} {
          dict set early $clock [expr {[dict exists $early $clock] ? min($time, [dict get $early $clock]) : $time}]
        } else {
          dict set late $clock [expr {[dict exists $late $clock] ? max($time, [dict get $late $clock]) : $time}]
        }
      }
      $paths finish
    }
  }
  set found {}
  dict for {clock time} $late {
    if {[dict exists $early $clock]} {
      dict set found $clock [expr {([dict get $early $clock] + $time) / 2.0}]
    }
  }
  return $found
}
