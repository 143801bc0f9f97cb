# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

# Sourced twice: after global placement without the pins, so that the pin
# placer and the final placement see the chains, and after global placement.
# The top's chains through the partitions wait for the second pass, because
# the top's flops move far between the two placements.

set block [ord::get_db_block]

# ---------------------------------------------------------------- helpers
proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A pin not yet placed takes the given point
proc pin_point {bterm fallback} {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      return [center $bterm]
    }
  }
  return $fallback
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst  [$source getInst]
    set pin   [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $pin]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The RTL ties scan_out low. The tie and its buffer go, and the port joins
# the chain's last net, which the flow's port buffering then isolates.
proc drive_port {bterm net} {
  set port_net [$bterm getNet]
  $bterm disconnect
  set tied $port_net
  while {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
    set source [driver $tied]
    set cell   NULL
    if {$source ne "NULL"} {
      set cell   [$source getInst]
      set master [[$cell getMaster] getName]
      if {![regexp {^(TIE|BUF)} $master]} {
        error "[$bterm getName] is driven by [$cell getName] ($master), not a tie"
      }
    }
    set next NULL
    if {$cell ne "NULL" && [string match BUF* $master]} {
      set next [[$cell findITerm A] getNet]
    }
    if {$cell ne "NULL"} {
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $tied
    set tied $next
  }
  $bterm connect $net
}

# Cell locked on the free site of a row nearest the point, so that neither
# placement moves it off its side of the partition row
proc lock_cell {inst point} {
  set block [ord::get_db_block]
  lassign $point x y
  set width [[$inst getMaster] getWidth]
  set best  {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $row $distance]
    }
  }
  if {$best eq ""} {
    error "no row for [$inst getName]"
  }
  set row  [lindex $best 0]
  set box  [$row getBBox]
  set site [$row getSpacing]
  set taken {}
  foreach other [$block getInsts] {
    if {![$other isFixed] || $other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    lappend taken [list [$other_box xMin] [$other_box xMax]]
  }
  set column [expr {($x - [$box xMin]) / $site}]
  for {set step 0} {$step < 400} {incr step} {
    set left [expr {[$box xMin] + ($column + ($step % 2 ? ($step + 1) / 2 : -$step / 2)) * $site}]
    if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
    set free 1
    foreach span $taken {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no free site for [$inst getName]"
}

proc new_cell {master name point} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lock_cell $inst $point
  return $inst
}

# Strong driver for a chain's crossing of the partition row. Over the
# partitions no buffer can stand, so repair must leave the net alone.
# Output nets take the suffix _net: Verilog keeps nets and instances in one
# name space, and a net named as its driver stopped sign-off's Yosys on
# run T5's netlist.
proc crossing {from name point} {
  set buffer [new_cell BUFx12f_ASAP7_75t_L $name $point]
  set net    [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
  lappend ::scan_crossings $net
  return $net
}

# The nearest x to the given one whose column, widened by a margin, meets no
# M7 supply strap between the two heights. A crossing climbs to M7 above its
# driver and runs up the row on it; on a strap's column the router takes
# the crossing sideways on M2 to M6 instead (T14: crossing 3 north at
# x = 55.9 um, on the strip and band's strap pair at 6 + 25k um, read
# 430.2 ps at its lockup latch against 320 ps).
proc m7_clear_x {x bottom top} {
  set block  [ord::get_db_block]
  set margin [ord::microns_to_dbu 1.0]
  set spans  {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        if {[$box yMax] < $bottom || [$box yMin] > $top} continue
        lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
      }
    }
  }
  set step [ord::microns_to_dbu 0.216]
  for {set k 0} {$k < 200} {incr k} {
    set candidate [expr {$x + ($k % 2 ? ($k + 1) / 2 : -$k / 2) * $step}]
    set clear 1
    foreach span $spans {
      if {$candidate >= [lindex $span 0] && $candidate <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $candidate
    }
  }
  error "no column clear of the M7 straps near x = [ord::dbu_to_microns $x] um"
}

# Negative-level lockup latch in front of a partition's scan input
proc lockup {from into clock name point} {
  set latch [new_cell DLLx1_ASAP7_75t_R $name $point]
  set out   [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $into disconnect
  [$latch findITerm D]   connect $from
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q]   connect $out
  $into connect $out
}

# Serpentine in an even number of columns, so that a walk leaves and returns
# on the north side, where the scan pins are.
proc columns {flops west_first} {
  set count   [llength $flops]
  set xs      [lmap flop $flops {lindex $flop 1}]
  set ys      [lmap flop $flops {lindex $flop 2}]
  set width   [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height  [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(2, 2 * round(sqrt($count * double($width) / (2.0 * $height)) / 2.0))}]
  set columns [expr {min($columns, max(2, $count - $count % 2))}]

  set sorted [lsort -integer -index 1 [expr {$west_first ? "-increasing" : "-decreasing"}] $flops]
  set order  {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $sorted [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    set part [lsort -integer -index 2 [expr {$column % 2 ? "-increasing" : "-decreasing"}] $part]
    lappend order {*}[lmap flop $part {lindex $flop 0}]
  }
  return $order
}

# Balanced shares, split along one coordinate (1 for x, 2 for y)
proc shares {flops count index order} {
  set sorted [lsort -integer -index $index $order $flops]
  set total  [llength $sorted]
  set result {}
  for {set share 0} {$share < $count} {incr share} {
    lappend result [lrange $sorted [expr {$share * $total / $count}] [expr {($share + 1) * $total / $count - 1}]]
  }
  return $result
}

# A lane walked from x eastward. Its part west of x is walked first, out on
# its upper half and back on its lower half, so that the walk starts at x.
proc out_and_back {lane x} {
  set west [lmap flop $lane {if {[lindex $flop 1] <  $x} {set flop} else continue}]
  set east [lmap flop $lane {if {[lindex $flop 1] >= $x} {set flop} else continue}]
  lassign [shares $west 2 2 -decreasing] upper lower
  lmap flop [concat \
    [lsort -integer -index 1 -decreasing $upper] \
    [lsort -integer -index 1 -increasing $lower] \
    [lsort -integer -index 1 -increasing $east]] {lindex $flop 0}
}

# Buffers on the swap's placeholder are left without a load once SI moves
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads  0
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      } else {
        incr loads
      }
    }
    if {$loads || $source eq "NULL"} return
    set inst [$source getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# SI of each flop on the previous output; returns the chain's last net
proc stitch {head order} {
  set net $head
  foreach inst $order {
    set si  [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $net
    drop_unloaded $old
    set net [[$inst findITerm QN] getNet]
  }
  return $net
}

# ---------------------------------------------------------------- scan flops
# Synchronizer stages are plain flops, and their names are excluded too.
set main_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[regexp {(^|\.)\w*_sync\.} [$inst getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [center $inst] x y
  switch -- $port {
    clk      { lappend main_flops [list $inst $x $y] }
    ring_clk { lappend ring_flops [list $inst $x $y] }
    default  { error "scan flop [$inst getName] has no clock port behind it ($port)" }
  }
}

set partitions [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txa_subblock"} continue
  $inst getName
}]]
set die    [$block getDieArea]
set report [dict create]

# ---------------------------------------------------------------- partition chains
# Chain i takes the i-th share from the west, below its own pins.
set scan_in_net [[$block findBTerm "scan_in\[0\]"] getNet]
if {[llength $partitions] == 0 && [llength [$scan_in_net getITerms]] == 0} {
  set chain 0
  foreach share [shares $main_flops 8 1 -increasing] {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set start    [pin_point $scan_in [list [$die xMin] [$die yMax]]]
    set end      [pin_point $scan_out $start]
    set order    [columns $share [expr {[lindex $start 0] <= [lindex $end 0]}]]
    drive_port $scan_out [stitch [$scan_in getNet] $order]
    dict set report $chain $order
    incr chain
  }
}

# ---------------------------------------------------------------- top chains
# The top's flops lie in the strip north of the partitions and in the band
# south of them. Chain i runs east through the i-th lane of the strip,
# crosses the partition row at the east end, runs back west through the
# i-th lane of the band and crosses again below its pin on the first
# partition. The band lane ends at that pin's x, its part further west
# walked out and back.
set ::scan_crossings {}
set top_ready [expr {[llength $partitions] && [$block findInst scan_lockup_0_0] eq "NULL"
                     && [pin_point [$block findBTerm "scan_in\[0\]"] {}] ne ""}]
if {$top_ready} {
  set first [$block findInst [lindex $partitions 0]]
  set clock [[$first findITerm clk] getNet]
  set row   [$first getBBox]
  set gap   [ord::microns_to_dbu 2]

  set middle [expr {([$row yMin] + [$row yMax]) / 2}]
  set strip  {}
  set band   {}
  foreach flop $main_flops {
    if {[lindex $flop 2] >= $middle} {
      lappend strip $flop
    } else {
      lappend band $flop
    }
  }
  set strip_lanes [shares $strip 8 2 -decreasing]
  set band_lanes  [shares $band 8 2 -decreasing]
  set strip_south [expr {[$row yMax] + $gap}]
  set band_north  [expr {[$row yMin] - $gap}]

  for {set chain 0} {$chain < 8} {incr chain} {
    set entry [$first findITerm "scan_in\[$chain\]"]
    set head  [$entry getNet]
    set pin_x [lindex [center $entry] 0]
    $entry disconnect

    set start_x [lindex [pin_point [$block findBTerm "scan_in\[$chain\]"] {}] 0]
    set strip_order [out_and_back [lindex $strip_lanes $chain] $start_x]
    set last [stitch $head $strip_order]

    # The south crossing stands above the band's first flop, so that its
    # dont_touch net runs straight down and the leg along the strip is a
    # net that repair may buffer. T14's crossing into the band's first flop
    # carried 103 um of M6 along the band (u_return.sm_data[479]/SI, 417.7
    # ps against 320 ps).
    set band_order [lreverse [out_and_back [lindex $band_lanes $chain] $pin_x]]
    set first_x [lindex [center [lindex $band_order 0]] 0]
    set south_x [m7_clear_x $first_x [$die yMin] [$die yMax]]
    set down [crossing $last scan_cross_${chain}_south [list $south_x $strip_south]]
    set last [stitch $down $band_order]

    # The north crossing and its lockup latch share a column clear of the
    # straps; the latch's output reaches the partition pin beside it.
    set north_x [m7_clear_x $pin_x [$die yMin] [$die yMax]]
    set up   [crossing $last scan_cross_${chain}_north [list $north_x $band_north]]

    lockup $up $entry $clock scan_lockup_${chain}_0 [list $north_x [expr {[$row yMax] + $gap}]]
    dict set report $chain [concat $strip_order $band_order]
  }

  # Partition to partition, with a lockup latch midway between the pins
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set west_inst [$block findInst $west]
    set east_inst [$block findInst $east]
    set index     [lsearch $partitions $east]
    for {set chain 0} {$chain < 8} {incr chain} {
      set from [$west_inst findITerm "scan_out\[$chain\]"]
      set into [$east_inst findITerm "scan_in\[$chain\]"]
      lassign [center $from] x0 y0
      lassign [center $into] x1 y1
      lockup [$from getNet] $into $clock scan_lockup_${chain}_$index \
        [list [expr {($x0 + $x1) / 2}] [expr {max($y0, $y1) + $gap}]]
    }
  }
}

# Crossings stay as stitched, once their loads are on
foreach net $::scan_crossings {
  $net setDoNotTouch 1
}

# ---------------------------------------------------------------- ring domain
set ring_in_net [expr {[llength $ring_flops] ? [[$block findBTerm "scan_in\[8\]"] getNet] : "NULL"}]
if {$ring_in_net ne "NULL" && [llength [$ring_in_net getITerms]] == 0} {
  set scan_in  [$block findBTerm "scan_in\[8\]"]
  set scan_out [$block findBTerm "scan_out\[8\]"]
  set order    [columns $ring_flops 1]
  drive_port $scan_out [stitch [$scan_in getNet] $order]
  dict set report 8 $order
}

# ---------------------------------------------------------------- chain list
# Every SDFH stage inverts, so a chain of n flops inverts when n is odd. Each
# chain's list runs from scan_in to scan_out, for the shift simulation.
foreach chain [lsort -integer [dict keys $report]] {
  set order   [dict get $report $chain]
  set parity  [expr {[llength $order] % 2 ? "inverting" : "non-inverting"}]
  set through [expr {$chain < 8 && [llength $partitions] ? ", then [join $partitions {, }]" : ""}]
  puts "Scan chain $chain: [llength $order] flops, $parity$through"
  set stream [open $::env(RESULTS_DIR)/scan_chain_$chain.txt w]
  puts $stream "chain $chain [llength $order] $parity$through"
  foreach inst $order {
    puts $stream [$inst getName]
  }
  close $stream
}
