First pass to GDS: runs P4 and T4
=================================

Both levels were taken from the trial netlist through the clock tree toward
routing and GDS. The partition (P4) was built on the RTL of commit a28d0b8
with 8 threads, the top (T4) on the same RTL with 6 threads and with the
partition's abstract and timing views written from the partition's
clock-tree stage (4_cts), whose pins and outline are those of the final
partition. Neither run had finished detailed routing when this record was
written, so no full ``signoff run`` was made.

Faults found on the way
-----------------------

Partition pins on supply straps. The partition's M5 straps run the full
height, and the pin placer does not see them: 26 pins (``clk`` among them)
lay on a strap. Each was a short, and the top's router found no access to
them (``DRT-0073 No access point for u_subblock0/clk``). Pin placement now
excludes each strap with its spacing (flow/txa_subblock/pin_straps.tcl), the
scan pins step past them, and ``check_placed`` has a ``pin_clearance`` item,
seen to fail on the old database (26 pins) and on a damaged copy.

Abstract over the edge. With the core equal to the die, rails and their via
stacks stood 0.022 um outside the outline, and the abstract's obstructions
with them, over the edge pins. The core now stops one row short of the north
and south edges.

SRAM pins off the grid. The core inset moved the SRAM rows to y = 0.27 um,
off the 0.048 um M4 track grid, and detailed routing stopped on the pins of
all four mirrored SRAMs (``DRT-0255 Maze Route cannot find path``, 45 nets).
The rows now start at the first M4 track above the core's edge (0.288 um).

Clock tree at global route. On the placement estimate the partition's tree
spread 228 to 366 ps at SS, and repair after the tree reached hold +4.2 ps.
On global-route parasitics the same tree read up to 700 ps, with clock nets
of 80 fF and 1.2 ns slews, and hold fell to -423 ps at 3,322 endpoints.
Smaller clusters (12 sinks, 20 um) and a buffer every 30 um cut the trial
figure to 378 ps, but the flow's run still read -423 ps. The repair after
global routing worked through that at a few endpoints a minute, so it is
skipped, and the routed ECO repairs on extracted parasitics instead.

Partition clocks at the top. The tree builder balanced the partitions,
whose views give about 220 ps of insertion at SS, against the top's
registers by a chain of 98 delay buffers in front of every register (1.3 ns
at FF). The partitions now hang on a spine of their own
(flow/txa_top/cts_spine.tcl). Without delay buffers on the spine the
partition pins were clocked at 260 ps and the top's registers up to 740 ps
at SS, and a scan path from a lockup latch into a partition missed setup by
126 ps. Six delay buffers a branch moved the partition pins to about 430 ps,
and the repair after the tree then reached -12.9 ps setup and -3.8 ps hold.
A buffer every 30 um, as in the partition, had made the top's tree 11
levels deep, and is left out at the top.

Logic far from its SRAMs. The placement picture of P4 after global routing
shows the partition's logic gathered in the north halves of both channels,
next to the write port, with the south halves nearly empty although the
south row's SRAMs have their pins there. The south banks' data and clock
nets then run the length of the channels, where global routing reported
vertical congestion (capacity 15 to 20, overflow 1) among gated-clock root
nets of the south banks.

.. image:: pictures/txa_subblock_p4_grt.png
   :width: 40%

Top congestion. T4's global route did not converge. At its fifth overflow
iteration 1,255 gcells were over capacity (890 horizontally), almost all in
the north strip between x = 200 and 300 um, above the boundary of
``u_subblock1`` and ``u_subblock2``. By the 25th iteration the router had
pushed 6,029 overflowing gcells down over the partition row, where the top
has only M7, a vertical layer. The strip's three horizontal layers (M2, M4,
M6) cannot carry the wiring from the stations and the tagger to the
partitions' north pins in that middle stretch, and the run was stopped
there. The strip's height and the placement of the stations over their own
partitions are the first things the next floorplan must change.

Results
-------

P4's detailed route started from 21,654 violations after its first pass,
fell to 4,957 and 3,983 in the next two (about 15 minutes each at 8
threads, 13 GB), to 216 and 7 in the two after, and stayed between 4
and 7 from the sixth iteration on, at about a minute an iteration. It was
stopped at the 43rd iteration, with 4 violations, so that this pass could
be recorded. The figures below were read from the flow's logs and from
``scripts/check_placed.tcl``. Timing is the worst of SS and FF in one
session with both corners, on the placement estimate.

=====================================  ===================  ===================
Figure                                 P4, partition        T4, top
=====================================  ===================  ===================
Cells after global route / the tree    25,821               48,361
Setup after the tree and its repair    -4.9 ps              -12.9 ps
Hold after the tree and its repair     +1.7 ps              -3.8 ps
Setup TNS after the tree               -8.9 ps              -85.4 ps
Global route overflow                  0 (42.3% used)       1,255 to 6,029 gcells
Detailed route, violations             4 to 7, from the     not started
                                       sixth iteration on
Utilization, plan's definition         47.2%                not measured
SLVT share                             5.9%                 4.0%
Scan chains, placement check           8 of 8 pass          9 of 9 pass
Scan shift simulation, after the tree  8 of 8 pass          9 of 9 pass (3,488
                                                            to 3,494 clocks)
=====================================  ===================  ===================

.. image:: pictures/txa_top_t4_cts.png
   :width: 90%

What was not done
-----------------

The first form of the routed ECO would have stopped on variables that the
fill stage erases (fill cells, placement padding, routing layers). The
flow now keeps them (``KEEP_VARS``), but the ECO has not run on a routed
database yet. Detailed routing to the end, the routed ECO, GDS, the timing
views of the routed
partition, the full ``signoff run`` of both levels, flat timing on sign-off
parasitics, the clock measurements of the final trees, IR drop, DRC and LVS
were not reached in this pass. The scan shift simulation ran on the
clock-tree databases of P4 and T4, not on routed ones. The partition's hold on
global-route parasitics (-423 ps) was read in an earlier P4 attempt with the
stock clustering; the run above skips the repair after global routing, so
its hold on routed parasitics is left to the ECO.
