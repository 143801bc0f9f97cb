# ============================================================================
# cts_spine.tcl : spine balance and partition branches, then repair
# ============================================================================

set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] .. common port_clock.tcl]

# ---------------------------------------------------------------- partition latency
# The mean late arrival at the partition's port registers, from the side file
# written with its slow view. Without one, the midpoint of the view's
# earliest and latest clock-tree arcs stands in.
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) */txa_subblock_slow.lib]
set side [file rootname $view].latency
if {[file exists $side]} {
  set stream [open $side]
  set figures [dict create]
  foreach line [split [read $stream] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    dict set figures [lindex $line 0] [lindex $line 1]
  }
  close $stream
  set partition_latency [dict get $figures clk mean]
  set source "port registers' mean in [file tail $side]"
} else {
  set stream [open $view]
  set text [read $stream]
  close $stream
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.eE+-]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "no ${kind}_clock_tree_path arc for clk in $view"
    }
    set arc($kind) $value
  }
  set partition_latency [expr {($arc(min) + $arc(max)) / 2.0}]
  set source [format "midpoint of the clock-tree arcs %.1f and %.1f ps in %s" $arc(min) $arc(max) [file tail $view]]
  if {$arc(max) - $arc(min) > 60.0} {
    puts "WARNING: the partition's registers spread [format %.0f [expr {$arc(max) - $arc(min)}]] ps by its view"
  }
}
puts [format "Partition clock latency %.1f ps (%s)" $partition_latency $source]

# ---------------------------------------------------------------- partition branches
# One buffer beside each partition pin, from the trunk node above it
foreach name $::partition_clocks {
  set pin   [[$block findInst $name] findITerm clk]
  set box   [$pin getBBox]
  set x     [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y     [ord::dbu_to_microns [$box yMax]]
  set trunk [lindex [dict get $::spine_nodes [dict get $::spine_partition_nodes $name]] 2]
  set inst  [odb::dbInst_create $block $::spine_master spine_branch_$name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y + 2.0}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $trunk
  set output [odb::dbNet_create $block spine_branch_${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $pin connect $output
}

# ---------------------------------------------------------------- wide leaves
# The tree builder clustered the gated trees' registers (station, tagger
# entry and ingress clocks) into 8-sink leaves spread over up to 109 um of
# half-perimeter on T10, whatever CTS_CLUSTER_DIAMETER asked: 62 of 1,140
# leaves spanned more than 30 um, and 15 clock pins under them read up to
# 81.8 ps of slew at TT against 60 ps. Such a leaf is split along its longer
# side into parts of at most CTS_LEAF_SPAN um, each on a copy of the leaf's
# buffer at the part's centre, driven from the leaf buffer's input.
proc leaf_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A load as {iterm x y}
proc load_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $iterm $x $y]
}

# Loads in parts of at most limit, along the longer side of their box
proc span_parts {points limit} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set parts {}
  set part {}
  foreach point [lsort -integer -index $axis $points] {
    if {[llength $part] && [leaf_span [concat $part [list $point]]] > $limit} {
      lappend parts $part
      set part {}
    }
    lappend part $point
  }
  lappend parts $part
  return $parts
}

proc part_centre {part} {
  set count [expr {double([llength $part])}]
  return [list [expr {round([tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / $count)}] \
               [expr {round([tcl::mathop::+ {*}[lmap point $part {lindex $point 2}]] / $count)}]]
}

# A copy of the driver at the part's centre, driven from the driver's
# input, takes the part's loads onto a net of the given name
proc hang_part {driver part name} {
  set block [ord::get_db_block]
  lassign [part_centre $part] x y
  set inst [odb::dbInst_create $block [$driver getMaster] clkbuf_$name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [[$driver findITerm A] getNet]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  foreach point $part {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $output
  }
}

proc split_leaf {net limit {part_limit ""} {suffix split}} {
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend points [load_point $iterm]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $points] < 2} {
    return 0
  }
  if {[leaf_span $points] <= $limit} {
    return 0
  }
  set parts [span_parts $points [expr {$part_limit eq "" ? $limit : $part_limit}]]
  $driver setLocation {*}[part_centre [lindex $parts 0]]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    hang_part $driver $part [regsub -all {[^A-Za-z0-9_]} [$net getName]_$suffix$index _]
  }
  return $index
}

# A register that the builder hung on a net of the tree above the leaves, or
# on a leaf of a spine tap's tree (named clknet_N_M__leaf_...), escaped the
# split on T11: u_trunk.g_station[3].held_data[9] sat with eight buffers on
# clknet_3_1_0 of the station clock, 142.6 um of half-perimeter, and read
# 122.6 ps of clock slew at TT (138.0 ps at SS); u_return.sm_first[3] sat on
# a south tap's leaf of 83.3 um. On such a mixed net the buffers stay, the
# driver stays, and the registers are split into parts of at most
# CTS_LEAF_SPAN um, with the driver's point, each part on a copy of the
# driver at its centre, driven from the driver's input.
proc register_load {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^(BUF|INV|ICG|CKINV)} [$master getName]]}]
}

proc split_mixed {net limit} {
  set driver ""
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[register_load $iterm]} {
      lappend registers [load_point $iterm]
    } else {
      incr others
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || !$others || ![llength $registers]} {
    return 0
  }
  if {[leaf_span [concat $registers [list [list {} {*}[$driver getLocation]]]]] <= $limit} {
    return 0
  }
  set index 0
  foreach part [span_parts $registers $limit] {
    incr index
    hang_part $driver $part [regsub -all {[^A-Za-z0-9_]} [$net getName]_regs$index _]
  }
  return $index
}

set leaf_limit [ord::microns_to_dbu [expr {[info exists ::env(CTS_LEAF_SPAN)] ? $::env(CTS_LEAF_SPAN) : 30}]]
set split_leaves 0
set split_buffers 0
set split_mixed 0
set mixed_buffers 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  if {[string match clknet_leaf* [$net getName]] || [string match clknet_*__leaf_* [$net getName]]} {
    set added [split_leaf $net $leaf_limit]
    if {$added} {
      incr split_leaves
      incr split_buffers $added
      continue
    }
  }
  set added [split_mixed $net $leaf_limit]
  if {$added} {
    incr split_mixed
    incr mixed_buffers $added
  }
}
puts "Wide leaves: $split_leaves split with $split_buffers more buffers"
puts "Registers on wide tree nets: $split_mixed nets split with $mixed_buffers more buffers"

# ---------------------------------------------------------------- wide branches
# The tree builder clusters leaf buffers into branches by its own topology,
# not by place: on T23 station 3's registers lay in two clusters, 330 to
# 440 um and 149 to 260 um, with the gate at 296 um, and three branch nets
# of its tree (below clkbuf_2_1_0, clkbuf_3_2_0 and clkbuf_3_3_0, 112 to
# 130 um of half-perimeter, 170 to 200 um once routed) carried leaf buffers
# of both clusters from buffers beside the east one. Routed, the west
# leaves read 188 to 200 ps of slew at SS and clocked their registers up to
# 185 ps after the east ones (flat insertion 559.6 ps at SS, boundary skew
# 137.5 ps), while the placement estimate read 91 to 127 ps there, under
# the far-load limit below. A branch net below a tree's root buffer whose
# loads are all clock buffers (or the builder's dummy load inverters) and
# span more than CTS_BRANCH_SPAN um is split like a wide leaf, into parts
# of at most CTS_BRANCH_PART um, each on a copy of its driver at the part's
# centre, fed from the driver's input; the deepest nets first, so that the
# parts' copies are split again one level up where they spread. Each
# cluster then has a branch of its own from the level where the clusters
# part, with no added level. The root buffer's own net is left whole: split
# there, the copies would hang on the gate's weak output.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock buffers from the net up to its tree's root: a gate, a spine tap or
# a port
proc tree_depth {net} {
  set depth 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match spine_* [$inst getName]]} break
    incr depth
    set net [[$inst findITerm A] getNet]
  }
  return $depth
}

proc branch_net {net} {
  if {[$net getSigType] ne "CLOCK" || [string match spine_* [$net getName]]} {
    return 0
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 1}]
}

set branch_span [ord::microns_to_dbu [expr {[info exists ::env(CTS_BRANCH_SPAN)] ? $::env(CTS_BRANCH_SPAN) : 80}]]
set branch_part [ord::microns_to_dbu [expr {[info exists ::env(CTS_BRANCH_PART)] ? $::env(CTS_BRANCH_PART) : 50}]]
set branch_nets {}
foreach net [$block getNets] {
  if {[branch_net $net]} {
    set depth [tree_depth $net]
    if {$depth >= 2} {
      lappend branch_nets [list $net $depth]
    }
  }
}
set split_branches 0
set branch_buffers 0
foreach entry [lsort -integer -decreasing -index 1 $branch_nets] {
  set net [lindex $entry 0]
  # A copy hung one level down may have made this net's loads mixed
  if {![branch_net $net]} continue
  set added [split_leaf $net $branch_span $branch_part branch]
  if {$added} {
    puts [format "Wide branch: %s split in %d parts" [$net getName] [expr {$added + 1}]]
    incr split_branches
    incr branch_buffers $added
  }
}
puts "Wide branches: $split_branches split with $branch_buffers more buffers"

# ---------------------------------------------------------------- far loads
# On T15, clock_tree_synthesis -repair_clock_nets put one repeater
# (wire12300, BUFx16f, x = 329.7 um) on station 3's gated tree, below
# clkbuf_3_3_0 at x = 407.8 um, and it drove 15 leaf buffers and one
# register from x = 162.7 to 312.7 um on net12298. The placement estimate
# of the tree stage read up to 415.5 ps of slew at the far leaf buffers at
# SS, and the routed net 0.44 to 0.63 ns; the register's clock pulse then
# missed its minimum width. Neither split above sees such a net, since it
# is not named clknet_*, and splitting it would hang more loads on the
# same long wire. Any clock net below the spine whose estimated slew at a
# load exceeds CTS_FAR_SLEW ps at the slow corner, and whose driver lies
# more than CTS_FAR_REACH um from a load, is rebuilt here: its loads in
# parts of at most CTS_FAR_PART um of half-perimeter, each on a buffer at
# the part's centre; those buffers on a hub buffer at their mean point;
# and repeaters at most CTS_FAR_REACH um apart from the driver to the hub.
# The added levels delay the loads below such a net inside their gated
# tree; the far balance below hangs the new chain higher up that tree.
proc far_point {iterm} {
  lassign [load_point $iterm] iterm x y
  return [list $x $y]
}

proc far_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master clkbuf_$name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc repair_far {net reach_limit part_limit master} {
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend points [load_point $iterm]
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![llength $points]} {
    return 0
  }
  lassign [far_point $driver] dx dy
  set reach 0
  foreach point $points {
    set reach [expr {max($reach, abs([lindex $point 1] - $dx) + abs([lindex $point 2] - $dy))}]
  }
  if {$reach <= $reach_limit} {
    return 0
  }
  set base [regsub -all {[^A-Za-z0-9_]} far_[$net getName] _]
  # Loads onto part buffers, whose inputs join on the hub's net
  set parts [span_parts $points $part_limit]
  set hub_net [odb::dbNet_create [ord::get_db_block] ${base}_hub]
  $hub_net setSigType CLOCK
  set centres {}
  set index 0
  foreach part $parts {
    incr index
    lassign [part_centre $part] x y
    lappend centres [list $x $y]
    set output [far_buffer $master ${base}_part$index $x $y $hub_net]
    foreach point $part {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $output
    }
  }
  # The hub at the parts' mean point, driven through repeaters from the
  # driver's net, which keeps no other load
  set hx [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / double([llength $centres])}]
  set hy [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / double([llength $centres])}]
  set distance [expr {abs($hx - $dx) + abs($hy - $dy)}]
  set repeaters [expr {max(0, int(ceil($distance / double($reach_limit))) - 1)}]
  set input $net
  for {set step 1} {$step <= $repeaters} {incr step} {
    set share [expr {double($step) / ($repeaters + 1)}]
    set input [far_buffer $master ${base}_repeater$step \
                 [expr {$dx + $share * ($hx - $dx)}] [expr {$dy + $share * ($hy - $dy)}] $input]
  }
  set hub [odb::dbInst_create [ord::get_db_block] $master clkbuf_${base}_hub]
  $hub setLocation [expr {round($hx)}] [expr {round($hy)}]
  $hub setPlacementStatus PLACED
  [$hub findITerm A] connect $input
  [$hub findITerm Y] connect $hub_net
  puts [format "Far loads: %s, %d loads within %.1f um of its driver, in %d parts behind a hub and %d repeaters" \
          [$net getName] [llength $points] [ord::dbu_to_microns $reach] [llength $parts] $repeaters]
  # The first cell of the new chain, whose input the balance below may hang
  # higher up the tree
  set first [expr {$repeaters > 0 ? [[ord::get_db_block] findInst clkbuf_${base}_repeater1] : $hub}]
  lappend ::far_chains [list $net [$first findITerm A] $hub_net]
  return [expr {[llength $parts] + 1 + $repeaters}]
}

set far_slew  [expr {[info exists ::env(CTS_FAR_SLEW)] ? $::env(CTS_FAR_SLEW) : 150}]
set far_reach [ord::microns_to_dbu [expr {[info exists ::env(CTS_FAR_REACH)] ? $::env(CTS_FAR_REACH) : 80}]]
set far_part  [ord::microns_to_dbu [expr {[info exists ::env(CTS_FAR_PART)] ? $::env(CTS_FAR_PART) : 50}]]
set far_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set far_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match spine_* [$net getName]]} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      error "far loads: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $far_slew} {
    puts [format "Far loads: %s reads %.1f ps of slew at a load" [$net getName] $worst]
    lappend far_nets $net
  }
}
set far_buffers 0
set ::far_chains {}
foreach net $far_nets {
  incr far_buffers [repair_far $net $far_reach $far_part $far_master]
}
puts "Far loads: [llength $far_nets] nets over $far_slew ps, $far_buffers buffers added"

# ---------------------------------------------------------------- groups
# A group is the set of registers behind one spine tap, one clock gate or
# one partition, with the pin in front of which delay buffers go.
proc registers_below {net} {
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set inst   [$pin instance]
    set master [get_property $inst ref_name]
    if {[string match BUF* $master]} {
      set output [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
      if {$output ne ""} {
        set found [concat $found [registers_below $output]]
      }
    } elseif {![string match ICG* $master]} {
      lappend found $pin
    }
  }
  return $found
}

proc gates_below {net} {
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set inst [$pin instance]
    if {[string match ICG* [get_property $inst ref_name]]} {
      lappend found $pin
    } elseif {[string match BUF* [get_property $inst ref_name]]} {
      set output [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
      if {$output ne ""} {
        set found [concat $found [gates_below $output]]
      }
    }
  }
  return $found
}

# ---------------------------------------------------------------- far balance
# A rebuilt far net's chain (repeaters, hub, part buffers) adds levels below
# the net's driver, deep in its gated tree. On T17 the 81 registers behind
# the two rebuilt nets of station 3's tree were clocked 505 to 553 ps at SS
# once routed, and the gate's other 582 registers 364 to 400 ps: flat
# insertion 552.5 ps, boundary skew -114.2 ps, and the scan shift paths
# between both parts took most of the tree stage's 2,734 hold buffers. The
# chain's input is hung on the net, from the rebuilt one up through the
# clock buffers to the gate or tap, whose registers' mean arrival the far
# registers meet best; buffers left without a load are removed.
proc mean_arrival {pins} {
  if {![llength $pins]} {
    return 0.0
  }
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
foreach chain $::far_chains {
  lassign $chain net input hub_net
  set candidates [list $net]
  set above $net
  while 1 {
    set driver [net_driver $above]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set upper [[$inst findITerm A] getNet]
    if {$upper eq "NULL" || [string match spine_* [$upper getName]]} break
    lappend candidates $upper
    set above $upper
  }
  # The registers behind the chain and the tree's others stay the same
  # wherever the chain hangs, since every candidate lies below the root
  set root [lindex $candidates end]
  set far_pins [registers_below [get_nets [$hub_net getName]]]
  set far_names [dict create]
  foreach pin $far_pins {
    dict set far_names [get_full_name $pin] 1
  }
  set others {}
  foreach pin [registers_below [get_nets [$root getName]]] {
    if {![dict exists $far_names [get_full_name $pin]]} {
      lappend others $pin
    }
  }
  set best ""
  set best_gap 0
  foreach candidate $candidates {
    $input disconnect
    $input connect $candidate
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $far_pins] - [mean_arrival $others]}]
    puts [format "Far balance: %s on %s: far registers %.1f ps, the tree's others %.1f ps, gap %+.1f ps" \
            [$hub_net getName] [$candidate getName] [mean_arrival $far_pins] [mean_arrival $others] $gap]
    if {$best eq "" || abs($gap) < abs($best_gap)} {
      set best $candidate
      set best_gap $gap
    }
  }
  $input disconnect
  $input connect $best
  # Buffers between the rebuilt net and the chosen one that now drive nothing
  set removed 0
  foreach candidate $candidates {
    if {$candidate eq $best} break
    set loads [expr {[llength [$candidate getITerms]] - 1}]
    set driver [net_driver $candidate]
    if {$loads > 0 || $driver eq ""} break
    set inst [$driver getInst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $candidate
    incr removed
  }
  puts [format "Far balance: %s hangs on %s, gap %+.1f ps, %d buffers removed" \
          [$hub_net getName] [$best getName] $best_gap $removed]
}
estimate_parasitics -placement

set groups {}
foreach tap $::spine_taps {
  set name  [lindex $tap 0]
  set inst  [$block findInst $name]
  set registers [registers_below [get_nets ${name}_clk]]
  if {[llength $registers]} {
    lappend groups [list $name [$inst findITerm A] $registers]
  }
}
set gate_tap [expr {[$block findNet spine_tap_gates_clk] eq "NULL" ? {} : [gates_below [get_nets spine_tap_gates_clk]]}]
foreach pin $gate_tap {
  set inst  [$pin instance]
  set gated [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
  set registers [registers_below $gated]
  if {[llength $registers]} {
    lappend groups [list [get_full_name $inst] [sta::sta_to_db_pin $pin] $registers]
  }
}

proc group_arrival {group} {
  set times [lmap pin [lindex $group 2] {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc partition_arrival {name} {
  set pin [get_pins $name/clk]
  return [expr {[get_property $pin arrival_max_rise] + $::partition_latency}]
}
set ::partition_latency $partition_latency

# ---------------------------------------------------------------- delay buffers
# Delay buffers go in front of a load pin (add_pads, port_clock.tcl)

# ---------------------------------------------------------------- balance
# Every group is brought to the latest group of the top's own registers at
# the slow corner, the partitions by their pin arrival plus their latency.
# A first pass takes a rough delay for each buffer, the second the measured
# one. A partition that cannot be early enough is left on its branch alone.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set start [dict create]
foreach group $groups {
  dict set start [lindex $group 0] [group_arrival $group]
}
foreach name $::partition_clocks {
  dict set start $name [partition_arrival $name]
}
dict for {name node} $::spine_nodes {
  puts [format "Spine node %-36s %7.1f ps" $name [get_property [get_pins $name/A] arrival_max_rise]]
}
set target [tcl::mathfunc::max {*}[lmap group $groups {dict get $start [lindex $group 0]}]]
puts [format "Spine target: %.1f ps late at the slow corner" $target]

set pad_delay 35.0
foreach pass {1 2} {
  set before [dict create]
  foreach group $groups {
    set name [lindex $group 0]
    set gap  [expr {$target - [group_arrival $group]}]
    dict set before $name $gap
    set count [expr {$pass == 1 ? int(floor($gap / $pad_delay)) : int(round($gap / $pad_delay))}]
    if {$count > 0} {
      add_pads $name [lindex $group 1] $count
    }
  }
  foreach name $::partition_clocks {
    set gap [expr {$target - [partition_arrival $name]}]
    dict set before $name $gap
    set count [expr {$pass == 1 ? int(floor($gap / $pad_delay)) : int(round($gap / $pad_delay))}]
    if {$count > 0} {
      add_pads $name [[$block findInst $name] findITerm clk] $count
    }
  }
  estimate_parasitics -placement

  # Delay of one buffer, from the groups that took some in this pass
  set delays {}
  foreach group $groups {
    set name [lindex $group 0]
    set added [expr {[dict exists $::pad_count $name] ? [dict get $::pad_count $name] : 0}]
    if {$pass == 1 && $added > 0} {
      lappend delays [expr {([dict get $before $name] - ($target - [group_arrival $group])) / $added}]
    }
  }
  if {[llength $delays]} {
    set pad_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    puts [format "Delay buffer: %.1f ps at the slow corner" $pad_delay]
  }
}

puts [format "%-36s %9s %7s %9s" Group Start Buffers Arrival]
foreach group $groups {
  set name [lindex $group 0]
  set added [expr {[dict exists $::pad_count $name] ? [dict get $::pad_count $name] : 0}]
  puts [format "%-36s %9.1f %7d %9.1f" $name [dict get $start $name] $added [group_arrival $group]]
}
foreach name $::partition_clocks {
  set added [expr {[dict exists $::pad_count $name] ? [dict get $::pad_count $name] : 0}]
  set arrival [partition_arrival $name]
  puts [format "%-36s %9.1f %7d %9.1f" "$name (pin + latency)" [dict get $start $name] $added $arrival]
  if {$arrival > $target + $pad_delay} {
    puts [format "WARNING: %s clocked %.0f ps after the top's registers, with no delay buffer" $name [expr {$arrival - $target}]]
  }
}

detailed_placement
source [file join [file dirname [info script]] .. common cts_repair.tcl]
