# ============================================================================
# final_slew.tcl : last slew misses mended by a faster flavour of the driver
# ============================================================================

# Sourced by final_rc.tcl at the start of the final report, before the final
# database, DEF, netlist and SPEF are written. T24's routed ECO ended with
# one pin over the slew limit at SS that its closing repair left: _31889_, an
# INVx2 in RVT driving station_wr_data[1601] for 125 um into u_subblock3,
# which sign-off read at 321.4 ps against 320 ps, as the flow's extraction
# does. The design is extracted as the routed ECO extracts it (in a process
# of its own, flow/common/eco_extract.tcl, since extraction rewrites the
# routed wires of its session), its SPEF read at each corner, and the
# driver of each pin over its slew limit takes the next faster threshold
# flavour of the same cell (R, then L, then SL). The flavours share
# footprint and pins, so no cell moves and no wire changes. A swap that
# would take hold at any corner below zero is undone, and a miss left
# stands in the final report and at sign-off.

set spef $::env(RESULTS_DIR)/6_final_slew.spef
set odb  [file rootname $spef].odb
write_db $odb
exec env ECO_EXTRACT_ODB=$odb ECO_EXTRACT_SPEF=$spef \
  openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [file normalize [info script]]] .. common eco_extract.tcl] \
  >@ stdout 2>@ stderr
file delete $odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
file delete $spef
set_propagated_clock [all_clocks]

# Pins over their slew limit, from OpenSTA's violator report. Every line
# that reports a violation must give its pin.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)} $line -> name]} {
      error "final slew: no pin in the violator line '$line'"
    }
    if {[get_pins -quiet $name] eq ""} {
      error "final slew: no pin in the violator line '$line'"
    }
    if {[lsearch -exact $pins $name] < 0} {
      lappend pins $name
    }
  }
  return $pins
}

proc faster_flavour {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

set db [ord::get_db]
for {set pass 1} {$pass <= 2} {incr pass} {
  set violators [slew_violators]
  if {[llength $violators] != [sta::max_slew_violation_count]} {
    error "final slew: [llength $violators] violator pins read, [sta::max_slew_violation_count] counted"
  }
  puts "Final slew pass $pass: [llength $violators] pins over their slew limit"
  if {![llength $violators]} break
  set swapped 0
  foreach name $violators {
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    if {$driver eq ""} {
      puts "Final slew: $name has no driving cell pin; left"
      continue
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    set faster [faster_flavour $master]
    if {$faster eq "" || [$db findMaster $faster] eq "NULL"} {
      puts "Final slew: $name: [$inst getName] ($master) has no faster flavour; left"
      continue
    }
    set hold_before [sta::worst_slack -min]
    set slew_before [get_property $pin slew_max]
    $inst swapMaster [$db findMaster $faster]
    set hold_after [sta::worst_slack -min]
    if {$hold_after < 0 && $hold_after < $hold_before} {
      $inst swapMaster [$db findMaster $master]
      puts [format "Final slew: %s: %s back to %s, since hold would read %.1f ps" $name [$inst getName] $master $hold_after]
      continue
    }
    puts [format "Final slew: %s (%.1f ps): %s %s -> %s, now %.1f ps, hold %.1f ps" \
            $name $slew_before [$inst getName] $master $faster [get_property $pin slew_max] $hold_after]
    incr swapped
  }
  if {!$swapped} break
}
