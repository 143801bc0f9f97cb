# ============================================================================
# global_place.tcl : the top's scan crossings in the partition row's gaps
# ============================================================================

# The late chains first (scan_stitch.tcl, through the shared hook), then
# each crossing of the partition row moves into one of the three channels
# between the partitions.
#
# The router does not take the crossings over the partitions on M7. On
# T15's routed database every crossing ran up a gap: crossings 2 and 3
# north on neighbouring M7 tracks at x = 7.70 and 7.76 um in the west
# sliver, with 17.3 fF of coupling between them, and crossing 3 north with
# 46 um of M2 along the band and 35 um of M4 to M6 along the strip, all in
# its dont_touch net (5.3 kohm and 46.8 fF in sign-off's SS extraction,
# 379.8 ps of slew at scan_lockup_3_0/D against 320 ps). With both ends of
# each crossing in a gap, the dont_touch net runs straight up the gap, and
# the legs along the strip and the band are ordinary nets that repair may
# buffer.
#
# North crossings (band to strip): the crossing buffer and the lockup latch
# stand at the crossing's column. South crossings (strip to band): the
# crossing buffer stands at the column, and a landing buffer at the foot of
# the column drives the band's first flop. Each crossing takes the gap
# nearest its old column; the crossings of one gap are spread evenly across
# it, in their old order from west to east.
source [file join [file dirname [file normalize [info script]]] .. common global_place.tcl]

set block [ord::get_db_block]
set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "txa_subblock"} {
    lappend row [$inst getBBox]
  }
}
set crossings {}
for {set chain 0} {$chain < 8} {incr chain} {
  foreach side {north south} {
    set inst [$block findInst scan_cross_${chain}_$side]
    if {$inst ne "NULL"} {
      lappend crossings [list $chain $side $inst]
    }
  }
}

if {[llength $crossings]} {
  if {[llength $row] != 4} {
    error "global_place.tcl: expected 4 partitions, found [llength $row]"
  }
  set row [lsort -integer -index 0 [lmap box $row {list [$box xMin] [$box xMax] [$box yMin] [$box yMax]}]]
  set row_south [lindex $row 0 2]
  set row_north [lindex $row 0 3]
  # The channels between the partitions, west to east, as {west east}.
  # The slivers at the row's ends take no crossing: on T16's global route
  # the crossings standing there ran up the die's outermost column of
  # routing cells on M2 and M3, which the routing regions of
  # grt_channels.tcl do not close (266.6 to 294.0 ps of slew at their loads
  # on the route's estimate, against 99.9 to 111.6 ps on M7 in a channel).
  set gaps {}
  foreach west_part [lrange $row 0 end-1] east_part [lrange $row 1 end] {
    lappend gaps [list [lindex $west_part 1] [lindex $east_part 0]]
  }

  # The nearest gap to each crossing's old column
  set members [dict create]
  foreach crossing $crossings {
    set x [lindex [[lindex $crossing 2] getLocation] 0]
    set best ""
    set index 0
    foreach gap $gaps {
      set distance [expr {$x < [lindex $gap 0] ? [lindex $gap 0] - $x :
                          ($x > [lindex $gap 1] ? $x - [lindex $gap 1] : 0)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $index $distance]
      }
      incr index
    }
    dict lappend members [lindex $best 0] [list $x {*}$crossing]
  }

  # The cells of one gap stand in rows of their own, each centred on its
  # column, so that the gap's columns stay apart however wide the cells
  set gap_cell 2000
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  proc left_edge {inst column} {
    set core  [[ord::get_db_block] getCoreArea]
    set width [[$inst getMaster] getWidth]
    return [expr {max([$core xMin], min([$core xMax] - $width, $column - $width / 2))}]
  }
  set buffer_master BUFx4f_ASAP7_75t_L
  # 0.6 um clear of the partitions' edges
  set edge 600
  dict for {index list} $members {
    lassign [lindex $gaps $index] west east
    set west [expr {$west + $edge}]
    set east [expr {$east - $edge}]
    set list  [lsort -integer -index 0 $list]
    set count [llength $list]
    set slot  0
    foreach member $list {
      lassign $member old chain side inst
      incr slot
      set column [expr {$west + ($east - $west) * $slot / ($count + 1)}]
      set step   [expr {($slot - 1) * $row_height}]
      if {$side eq "north"} {
        # The buffer in the band, the lockup latch in the strip
        set latch [$block findInst scan_lockup_${chain}_0]
        if {$latch eq "NULL"} {
          error "global_place.tcl: scan_cross_${chain}_north has no lockup latch"
        }
        $inst setPlacementStatus PLACED
        $latch setPlacementStatus PLACED
        lock_cell $inst  [list [left_edge $inst $column] [expr {$row_south - $gap_cell - $step}]]
        lock_cell $latch [list [left_edge $latch $column] [expr {$row_north + $gap_cell + $step}]]
      } else {
        # The buffer in the strip, a landing buffer in the band before the
        # band's first flop; the crossing net keeps only the landing buffer
        set net   [[$inst findITerm Y] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend loads $iterm
          }
        }
        if {[llength $loads] != 1} {
          error "global_place.tcl: [$net getName] has [llength $loads] loads, not one"
        }
        set landing [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_land_${chain}_south]
        set leg     [odb::dbNet_create $block scan_land_${chain}_south_net]
        set load    [lindex $loads 0]
        $net setDoNotTouch 0
        $load disconnect
        [$landing findITerm A] connect $net
        [$landing findITerm Y] connect $leg
        $load connect $leg
        $net setDoNotTouch 1
        $inst setPlacementStatus PLACED
        lock_cell $inst    [list [left_edge $inst $column] [expr {$row_north + $gap_cell + $step}]]
        lock_cell $landing [list [left_edge $landing $column] [expr {$row_south - $gap_cell - $step}]]
      }
      puts [format "Scan crossing %d %s: gap %d, column %.2f um (from %.2f um)" $chain $side $index \
              [ord::dbu_to_microns $column] [ord::dbu_to_microns $old]]
    }
  }
  # The landing buffers' supply pins
  global_connect
}
