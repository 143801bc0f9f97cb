# ============================================================================
# cts_prepare.tcl : top clock spine and taps before CTS
# ============================================================================

source [file join [file dirname [info script]] .. common cts_prepare.tcl]

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

# ---------------------------------------------------------------- partition clocks
# The partitions hang on the spine, early by their own insertion delay. Their
# branches are tuned once the top's tree is built (cts_spine.tcl).
set ::partition_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txa_subblock"} continue
  lappend ::partition_clocks [$inst getName]
  [$inst findITerm clk] disconnect
}
puts "Partition clock pins taken off the tree: [llength $::partition_clocks]"

# ---------------------------------------------------------------- floorplan
set core [$block getCoreArea]
set core_west  [ord::dbu_to_microns [$core xMin]]
set core_east  [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

set partitions {}
foreach name $::partition_clocks {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  set pin  [[$inst findITerm clk] getBBox]
  lappend partitions [list $name \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] \
    [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
    [ord::dbu_to_microns [$pin yMax]]]
}
set partitions [lsort -real -index 1 $partitions]
set row_south [tcl::mathfunc::min {*}[lmap entry $partitions {lindex $entry 3}]]
set row_north [tcl::mathfunc::max {*}[lmap entry $partitions {lindex $entry 4}]]

# Middle channel, between the second and third partitions
set middle [expr {([lindex $partitions 1 2] + [lindex $partitions 2 1]) / 2.0}]

set trunk_y [expr {$row_north + 6.0}]
set strip_y [expr {($row_north + $core_north) / 2.0}]
set band_y  [expr {($core_south + $row_south) / 2.0}]

# ---------------------------------------------------------------- spine
# Buffers stand at computed points, with a repeater wherever a link is longer
# than the segment below, so that no spine wire is left to repair.
set ::spine_segment 100.0
set ::spine_nodes   [dict create]

proc spine_buffer {name x y input_net {depth 0} {master ""}} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [expr {$master eq "" ? $::spine_master : $master}] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  dict set ::spine_nodes $name [list $x $y $output $depth]
  return $output
}

# Link from a placed node to a new one, with the vertical leg first where
# the link runs down a channel
proc spine_link {name parent x y {vertical_first 0} {repeat 1} {master ""}} {
  lassign [dict get $::spine_nodes $parent] x0 y0 net depth
  set dx     [expr {$x - $x0}]
  set dy     [expr {$y - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set count  [expr {$repeat ? max(0, int(ceil($length / $::spine_segment)) - 1) : 0}]
  set first  [expr {$vertical_first ? abs($dy) : abs($dx)}]
  for {set index 1} {$index <= $count} {incr index} {
    set run    [expr {$length * $index / ($count + 1)}]
    set leg1   [expr {min($run, $first)}]
    set leg2   [expr {$run - $leg1}]
    if {$vertical_first} {
      set at_x [expr {$x0 + ($dx < 0 ? -$leg2 : $leg2)}]
      set at_y [expr {$y0 + ($dy < 0 ? -$leg1 : $leg1)}]
    } else {
      set at_x [expr {$x0 + ($dx < 0 ? -$leg1 : $leg1)}]
      set at_y [expr {$y0 + ($dy < 0 ? -$leg2 : $leg2)}]
    }
    set net [spine_buffer ${name}_repeater$index $at_x $at_y $net [incr depth]]
  }
  return [spine_buffer $name $x $y $net [incr depth] $master]
}

set ::spine_master $buffer
set port     [$block findBTerm clk]
set port_box [$port getBBox]
set port_x   [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
spine_buffer spine_root $port_x [expr {$core_north - 3.0}] [$port getNet]

# Trunk from the port down to the partitions' north edges and along them
# both ways, through the hub over the middle channel. With clk above the
# hub (pins.tcl) the root drives the hub directly, so the trunk runs east
# as well as west: on T16's tree, built with the west arm alone, the hub
# drove u_subblock3's branch buffer 194 um away, and its input read
# 346.0 ps of slew at SS on the global route against 320 ps.
spine_link spine_hub spine_root $middle $trunk_y 1
set west_end [tcl::mathfunc::min {*}[lmap entry $partitions {lindex $entry 5}]]
set east_end [tcl::mathfunc::max {*}[lmap entry $partitions {lindex $entry 5}]]
spine_link spine_trunk_west spine_hub $west_end $trunk_y
spine_link spine_trunk_east spine_hub $east_end $trunk_y

# Each partition branches from the trunk node nearest its pin
set ::spine_partition_nodes [dict create]
foreach entry $partitions {
  set best {}
  dict for {name node} $::spine_nodes {
    set distance [expr {abs([lindex $node 0] - [lindex $entry 5]) + abs([lindex $node 1] - $trunk_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  dict set ::spine_partition_nodes [lindex $entry 0] [lindex $best 0]
}

# Strip taps: two nodes from the hub, four taps each
set width [expr {$core_east - $core_west}]
set ::spine_taps {}
foreach half {0 1} {
  set half_x [expr {$core_west + $width * (0.25 + 0.5 * $half)}]
  spine_link spine_north$half spine_hub $half_x $strip_y
  foreach quarter {0 1 2 3} {
    set tap_x [expr {$half_x + $width * (-0.1875 + 0.125 * $quarter)}]
    spine_link spine_tap_north$half$quarter spine_north$half $tap_x $strip_y
    lappend ::spine_taps [list spine_tap_north$half$quarter north]
  }
}

# South band taps: down the middle channel, then four taps
# The channels hold no rows, so the drop is one wire from a strong driver
# at the channel's north mouth to a node in the band.
set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
spine_link spine_channel spine_hub $middle [expr {$row_north + 1.0}] 1 1 $strong
spine_link spine_south spine_channel $middle $band_y 1 0
foreach quarter {0 1 2 3} {
  set tap_x [expr {$core_west + $width * (0.125 + 0.25 * $quarter)}]
  spine_link spine_tap_south$quarter spine_south $tap_x $band_y
  lappend ::spine_taps [list spine_tap_south$quarter south]
}

# Clock gates: one tap at their centre, from the trunk node that reaches it
# in the fewest stages, because their trees are the deepest
set gates {}
foreach iterm [[$port getNet] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  }
}
if {[llength $gates]} {
  set gate_x [expr {[tcl::mathop::+ {*}[lmap iterm $gates {lindex [[$iterm getInst] getLocation] 0}]] / [llength $gates]}]
  set gate_y [expr {[tcl::mathop::+ {*}[lmap iterm $gates {lindex [[$iterm getInst] getLocation] 1}]] / [llength $gates]}]
  set gate_x [ord::dbu_to_microns $gate_x]
  set gate_y [ord::dbu_to_microns $gate_y]
  set best {}
  dict for {name node} $::spine_nodes {
    if {![string match spine_hub* $name] && $name ne "spine_root"} continue
    lassign $node x y net depth
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    set stages   [expr {$depth + max(1, int(ceil($distance / $::spine_segment)))}]
    if {$best eq "" || $stages < [lindex $best 1] || ($stages == [lindex $best 1] && $distance < [lindex $best 2])} {
      set best [list $name $stages $distance]
    }
  }
  spine_link spine_tap_gates [lindex $best 0] $gate_x $gate_y
}

# ---------------------------------------------------------------- sinks to taps
# Each register joins the nearest tap of its own band, and the clock gates
# join theirs. The SRAMs are hung on the tree afterwards (cts_repair.tcl).
set tap_nets [dict create]
foreach iterm [[$port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "spine_root"} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm disconnect
    $iterm connect [lindex [dict get $::spine_nodes spine_tap_gates] 2]
    continue
  }
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set band [expr {$y >= $row_north ? "north" : ($y < $row_south ? "south" : "")}]
  set best {}
  foreach tap $::spine_taps {
    lassign $tap name tap_band
    if {$band ne "" && $tap_band ne $band} continue
    lassign [dict get $::spine_nodes $name] tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  set net [lindex [dict get $::spine_nodes [lindex $best 0]] 2]
  $iterm disconnect
  $iterm connect $net
  dict incr tap_nets [$net getName]
}
dict for {net count} $tap_nets {
  puts [format "Spine tap %-28s %5d sinks" $net $count]
}

# ---------------------------------------------------------------- tree below the taps
# The tree builder grows a tree below each tap and each clock gate only,
# so that the spine is not buffered again. The cluster settings of the
# configuration are repeated, since CTS_ARGS replaces them.
set clock_nets [dict keys $tap_nets]
if {[llength $gates]} {
  lappend clock_nets spine_tap_gates_clk
  foreach iterm $gates {
    lappend clock_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getName] ne "clk"} {
      lappend clock_nets [[$bterm getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $clock_nets " "]]
puts "Spine: [dict size $::spine_nodes] buffers, trees below [llength $clock_nets] nets"
