# ============================================================================
# grt_channels.tcl : the partition row's channels closed below M7
# ============================================================================

# The global router took the nets between the north strip and the south
# band down the 8 um channels and the slivers at the ends of the partition
# row on M2 to M6, rather than over the partitions on M7: on the global
# route of run T10's trial placement, M7 carried 0.24% of its resources,
# and the scan crossing scan_cross_3_north ran 48 um west, 187 um down the
# west sliver on M3 and back, where T8 read 742 ps of slew at
# scan_lockup_3_0/D against 320 ps. With the channels and slivers closed on
# M2 to M6 the same route ended with no overflow and the crossings over the
# partitions on M7 (runs/closure_top.rst). The south band's clock drop down
# the middle channel then runs on M7 as well, as the plan has it.
set block [ord::get_db_block]
set row   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txa_subblock"} continue
  set box [$inst getBBox]
  lappend row [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}
if {[llength $row] != 4} {
  error "grt_channels.tcl: expected 4 partitions, found [llength $row]"
}
set row    [lsort -real -index 0 $row]
set south  [tcl::mathfunc::min {*}[lmap part $row {lindex $part 2}]]
set north  [tcl::mathfunc::max {*}[lmap part $row {lindex $part 3}]]
# The slivers are closed out to the die's edges: closed to the core's
# edges only, they left the 2.16 um outside the core open, and on T16's
# global route the scan crossings that stand in the slivers ran 190 um up
# it on M2 and M3 (x = 0.6 um in the west, to 482.2 um in the east), with
# 266.6 to 294.0 ps of slew at SS at their loads on the route's estimate,
# against 99.9 to 111.6 ps for those on M7 in the channel between the
# first two partitions.
set die    [$block getDieArea]
set edges  [list [ord::dbu_to_microns [$die xMin]]]
foreach part $row {
  lappend edges [lindex $part 0] [lindex $part 1]
}
lappend edges [ord::dbu_to_microns [$die xMax]]
# Each region reaches 1.2 um (two global-routing cells) into the partitions
# on both sides: a region that ends on a partition's edge left the column of
# cells across that edge open, and the trial route then took the crossing
# into scan_lockup_4_0 187 um down it on M3 (684.5 ps of slew).
set margin 1.2
set closed 0
foreach {west east} $edges {
  if {$east <= $west} continue
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment [list [expr {max([lindex $edges 0], $west - $margin)}] $south \
                                               [expr {min([lindex $edges end], $east + $margin)}] $north] \
      -layer $layer -adjustment 1.0
  }
  incr closed
}
puts "grt_channels: $closed channels and slivers of the partition row closed on M2 to M6"
