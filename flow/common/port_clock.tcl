# ============================================================================
# port_clock.tcl : port registers and spine delay buffers
# ============================================================================

# Shared by the top's clock spine (cts_spine.tcl), the routed ECO's port
# clock balance (eco.tcl) and the partition's latency side file (views.tcl).

# Registers that start or end a path from or to one of the ports: a dict
# whose keys are their instance names. One path is read for each endpoint,
# so an output port reached through logic from several registers counts
# only its worst one; every output port of both levels is driven by a
# register.
proc port_registers {ports} {
  set registers [dict create]
  foreach direction {-from -to} {
    foreach path [find_timing_paths $direction $ports -group_path_count 1000000 -endpoint_path_count 1] {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {![$pin is_top_level_port]} {
          dict set registers [get_full_name [$pin instance]] 1
        }
      }
    }
  }
  return $registers
}

# Delay buffers in front of a load pin, one after another beside it, named
# spine_pad_LABEL_TAGn, n counted for each label in the session
set ::pad_count [dict create]
proc add_pads {label iterm count {tag ""}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set net    [$iterm getNet]
  set box    [$iterm getBBox]
  set x      [$box xMin]
  set y      [$box yMin]
  for {set index 0} {$index < $count} {incr index} {
    dict incr ::pad_count $label
    set number [dict get $::pad_count $label]
    set name   [regsub -all {[^A-Za-z0-9_]} spine_pad_${label}_$tag$number _]
    set inst   [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x + 1600 * $number}] [expr {$y + 1080}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  $iterm disconnect
  $iterm connect $net
}
