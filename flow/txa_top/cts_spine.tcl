# ============================================================================
# cts_spine.tcl : partition clock spine, then the common repair
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set delay  [$db findMaster BUFx12_ASAP7_75t_L]

proc spine_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# ---------------------------------------------------------------- pin positions
set pins {}
foreach name $::partition_clocks {
  set pin  [[$block findInst $name] findITerm clk]
  set box  [$pin getBBox]
  lappend pins [list $name [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                           [ord::dbu_to_microns [$box yMax]]]
}
set pins [lsort -real -index 1 $pins]

# ---------------------------------------------------------------- spine
# A root buffer at the clock port drives a middle buffer above the centre
# of the row, which drives one buffer beside each partition's clock pin.
# Each branch then takes the delay buffers that CTS_PARTITION_DELAY asks
# for, so that the partitions' registers meet the top's after their own
# insertion delay. Long spine wires are buffered afterwards.
set port     [$block findBTerm clk]
set port_box [$port getBBox]
set port_x   [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y   [ord::dbu_to_microns [$port_box yMin]]
set trunk    [spine_buffer spine_root $buffer $port_x [expr {$port_y - 3.0}] [$port getNet]]

set west   [lindex $pins 0 1]
set east   [lindex $pins end 1]
set north  [expr {[lindex $pins 0 2] + 1.0}]
set middle [spine_buffer spine_middle $buffer [expr {($west + $east) / 2}] $north $trunk]

set delay_count [expr {[info exists ::env(CTS_PARTITION_DELAY)] ? $::env(CTS_PARTITION_DELAY) : 0}]
foreach entry $pins {
  lassign $entry name x y
  set net [spine_buffer spine_$name $buffer $x [expr {$y + 1.0}] $middle]
  for {set index 0} {$index < $delay_count} {incr index} {
    set net [spine_buffer spine_${name}_delay$index $delay [expr {$x + 2.0 * ($index + 1)}] [expr {$y + 1.0}] $net]
  }
  [[$block findInst $name] findITerm clk] connect $net
}
puts "Partition clock spine: [llength $pins] branches, $delay_count delay buffers each"

estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
detailed_placement
source [file join [file dirname [info script]] .. common cts_repair.tcl]
