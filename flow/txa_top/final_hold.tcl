# ============================================================================
# final_hold.tcl : hold into the partitions, with the margin that their
# timing views lack
# ============================================================================

# Sourced by final_rc.tcl after final_slew.tcl, on the same extracted
# parasitics, before the final database, DEF, netlist and SPEF are written.
#
# The top times the partitions through their timing views. On T24 (sign-off
# netlists and parasitics of both levels, FF, func), of the 334 top
# registers whose paths into the partitions read under 8 ps of hold flat,
# flat timing read 328 between 2.7 and 10.0 ps below the top's timing on
# the views (median 7.5 ps), 9.0 ps at the worst path: station 0's
# map_register[38] into u_subblock0's ru_map[38], +5.1 ps on the views and
# -3.9 ps flat. The other six, all write-data pins, read between 1.0 ps
# below and 6.7 ps above. The fast view's hold arc at ctl_ru_map[38]
# is 88.6 ps, where the partition alone, timed as sign-off times it (late
# capture clock, early data, 17 ps of slew at its clock port), gives about
# 101.5 ps. Written without the partition SDC's 5% derates, the view's arc
# equals the timer's own hold check; with them, write_timing_model raises
# it by 8.0 ps where the timer's check rises by 19.6 ps. The routed ECO
# repairs hold on the views, so it left those paths short.
#
# Each partition input pin whose hold slack on the views is below
# FINAL_BOUNDARY_HOLD ps gets the top's cells on its worst hold path, the
# start register first, in the next slower threshold flavour (SL, then L,
# then R). The flavours share footprint and pins, so no cell moves and no
# wire changes. A swap is undone when it takes the setup slack at any pin
# of the cell below ECO_SETUP_AFTER_HOLD ps (the margin that the routed
# ECO keeps after its hold cells), or the worst setup or hold slack of the
# design below both zero and its value before. A swap that a pin would need
# and that is not made, and every pin left below the margin, is written to
# the log; the final report and sign-off then show what is left.

set final_hold_margin [expr {double($::env(FINAL_BOUNDARY_HOLD))}]
set final_hold_setup  [expr {double($::env(ECO_SETUP_AFTER_HOLD))}]

proc final_hold_slower {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Input pins of the partition instances that take data: the clock pins
# and pins with no timing check are left out, since their slack is infinite.
proc final_hold_pins {margin} {
  set cells [get_cells -quiet -filter "ref_name==txa_subblock" *]
  if {![llength $cells]} {
    error "final hold: no txa_subblock instance in the design"
  }
  set short {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF" || $slack >= 1e20} continue
      if {$slack < $margin} {
        lappend short [list [get_full_name $pin] $slack]
      }
    }
  }
  return [lsort -real -index 1 $short]
}

# The top's cells on the worst hold path into a pin, start register first,
# as timer instances. Path objects live only until the next search, so the
# path is read whole.
proc final_hold_path_cells {name} {
  set cells {}
  foreach path [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      if {[get_property $pin direction] ne "output"} continue
      set cell [$pin instance]
      if {[lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

proc final_hold_cell_setup {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set db [ord::get_db]
set short [final_hold_pins $final_hold_margin]
puts [format "Final hold: %d partition input pins below %.1f ps of hold on the views; worst setup %.1f ps, worst hold %.1f ps" \
        [llength $short] $final_hold_margin [sta::worst_slack -max] [sta::worst_slack -min]]
set swapped 0
for {set pass 1} {$pass <= 2 && [llength $short]} {incr pass} {
  set changed 0
  foreach row $short {
    lassign $row name slack_before
    if {[get_property [get_pins $name] slack_min] >= $final_hold_margin} continue
    foreach cell [final_hold_path_cells $name] {
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      set slower [final_hold_slower $master]
      if {$slower eq "" || [$db findMaster $slower] eq "NULL"} continue
      set setup_before [sta::worst_slack -max]
      set hold_before  [sta::worst_slack -min]
      $inst swapMaster [$db findMaster $slower]
      set cell_setup [final_hold_cell_setup $cell]
      set setup_after [sta::worst_slack -max]
      set hold_after  [sta::worst_slack -min]
      if {($cell_setup ne "" && $cell_setup < $final_hold_setup)
          || ($setup_after < 0 && $setup_after < $setup_before)
          || ($hold_after < 0 && $hold_after < $hold_before)} {
        $inst swapMaster [$db findMaster $master]
        puts [format "Final hold: %s: %s stays %s (setup %.1f ps at the cell, worst setup %.1f ps, worst hold %.1f ps with %s)" \
                $name [get_full_name $cell] $master [expr {$cell_setup eq "" ? 0.0 : $cell_setup}] $setup_after $hold_after $slower]
        continue
      }
      incr swapped
      incr changed
      puts [format "Final hold: %s (%.1f ps): %s %s -> %s, now %.1f ps, setup %.1f ps at the cell" \
              $name $slack_before [get_full_name $cell] $master $slower [get_property [get_pins $name] slack_min] [expr {$cell_setup eq "" ? 0.0 : $cell_setup}]]
      if {[get_property [get_pins $name] slack_min] >= $final_hold_margin} break
    }
  }
  set short [final_hold_pins $final_hold_margin]
  puts [format "Final hold pass %d: %d swaps, %d pins still below %.1f ps" $pass $changed [llength $short] $final_hold_margin]
  if {!$changed} break
}
foreach row $short {
  puts [format "Final hold: %s left at %.1f ps on the views" {*}$row]
}
puts [format "Final hold: %d cells swapped; worst setup %.1f ps, worst hold %.1f ps" \
        $swapped [sta::worst_slack -max] [sta::worst_slack -min]]
