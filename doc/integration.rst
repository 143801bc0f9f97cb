=============================
Hamster-TXA integration notes
=============================

1 Design
========

Hamster-TXA is the transmit tone assembler of the 6 GHz radio. It is one
hard block, ``txa_top``, which holds four placements of the hardened
partition ``txa_subblock``. The constellation mapper feeds it from the
north, and it drives the spatial mapper on the south. The receive FFT bus to
the channel estimator crosses it from west to east through three register
stages. Its function and ports are given in the Hamster-TXA specification
and the Hamster-TXA interface specification.

The block is 482.184 by 260.28 um, and the partition 110.448 by 185.76 um
(specification, sections 12.1 and 12.2). Figures in these notes come from
runs P24 (partition, commit 433f54b) and T25 (top) unless a section says
otherwise; both are layouts of the present RTL, with bank queues six deep
(specification, section 15.3). T25 is run T24's routed database (commit
1b392dd, whose clock tree splits the top's branches by place) with its
final report made again at commit 071d6e3, which gives the paths into the
partitions a hold margin by slower threshold flavours (run record "Station
3's clock tree"). P24 and T25 are each SIGNOFF PASS with ``signoff run
--release``. Flat timing passes at both corners; the skew between
registers across a partition boundary is not met (section 2).

2 Clocks
========

The block has two clocks, each entering at its own pin on the north edge,
as listed below. Both are supplied by the chip, and neither is divided or
generated inside the block.

==============  ===========  ===========  ==================================================
Clock           ``func``     ``shift``    Domain
==============  ===========  ===========  ==================================================
``clk``         892.8 ps     10 ns        Everything but the ring node, and scan chains 0 to 7
``ring_clk``    10 ns        10 ns        The ring node and its reset synchronizer, and scan chain 8
==============  ===========  ===========  ==================================================

The two clocks are asynchronous at any phase. Each is constrained with 27 ps
of setup uncertainty and 8 ps of hold uncertainty. The only crossings are
between the ring domain and the main domain, through two-flop synchronizers
(specification, section 10).

The top's ``clk`` tree starts at its pin and feeds its own registers, and
the four partitions' clock pins hang on a spine of their own (specification,
section 13.1). The flat ``clk`` insertion delay at SS is limited to 450 ps,
and the partition's own to 250 ps. On the sign-off outputs of P24 and
T25, ``make check-clock`` measured the partition's own insertion at 238.6
ps, the top's registers at 336.0 to 433.0 ps and the four copies' at 330.8
to 432.1 ps at SS (328.5 ps flat at FF); both targets are met. The skew
between registers that talk across a partition boundary reads 79.6 ps at
SS and 100.4 ps at FF against a target of 30 ps, worst from station 3's
``held_data[75]`` into ``u_subblock3``. Sign-off's own clock checks pass
at both levels: port-register skew 18.4 ps in the partition and 29.4 ps in
the top against 44.6 ps, clock slew 27.4 and 32.7 ps against 60 ps.

3 Resets
========

The block has one reset per clock domain, as listed below.

==============  =================================================================
Input           Requirement
==============  =================================================================
``rst_n``       Low active, asynchronous at the pin. Low for at least three ``clk`` cycles (2.68 ns) with ``clk`` running
``ring_rst_n``  Low active, asynchronous at the pin. Low for at least three ``ring_clk`` cycles (30 ns) with ``ring_clk`` running
==============  =================================================================

Each reset pin feeds only its own three-flop synchronizer, which
synchronizes both assertion and release and sets the minimum pulse. The
second stage drives the ready outputs low one cycle before the third asserts
the domain's synchronous reset, and the partitions take the main reset
registered once more (specification, section 10).

The chip brings the block out of reset in the sequence below.

1. Start ``clk`` and ``ring_clk``, with ``scan_en`` and ``test_mode`` at 0.
2. Hold ``rst_n`` and ``ring_rst_n`` low for at least three cycles of their
   clocks. The two can be released in either order.
3. Offer the first ring flit no earlier than the fourth ``ring_clk`` edge
   after ``ring_rst_n`` rises. The flit on ``ring_in_`` at that edge is the
   first one taken (interface specification, section 2.4).
4. Write the legacy-sequence SRAMs over the ring before the first PPDU.
   They hold the L-STF and L-LTF values and the signal-field maps
   (specification, section 8), and no reset writes them (interface
   specification, section 2.5).
5. Offer the first TX vector. ``map_ready`` may be 1 in the first cycle
   after the main reset ends, and a mapper beat then is dropped unless a
   vector has been taken (interface specification, section 2.3).

Either domain can be reset alone while the other runs. A main-domain reset
aborts the PPDU in flight and clears the registers, and the outcome of a
ring access around either reset is given in the interface specification,
section 2.4.

4 Mapper requirements
=====================

The mapper must keep the rules below, from the interface specification,
section 2.3, and the specification, sections 4.2 and 5.1.

===================  ==========================================================
Subject              Rule
===================  ==========================================================
Point order          EHT data points in ascending tone order within each run of
                     the allocation, runs in allocation order, with LDPC tone
                     mapping and segment deparsing done upstream. The runs of
                     one RU follow in ascending tone order. Valid lanes packed
                     from lane 0
Signal fields        One point a beat in lane 0, in ascending legacy tone order
                     of the field's data tones. Every field ends with a beat
                     that carries the last flag, also a field without data tones
Symbol order         Beats of a PPDU in symbol order, each symbol ended by a
                     beat with the last flag
PPDU identifier      ``map_tag[10:7]`` equal to ``ppdu_id`` in bits 3:0 of the
                     PPDU's TX vector header
First beat           No earlier than the cycle in which the PPDU's TX vector
                     header is taken, because a beat is matched to its PPDU
                     when it is accepted
===================  ==========================================================

A rejected TX vector is still taken whole. It sets bit 0 of STATUS and
counts once in REJECT_COUNT, and no PPDU is opened for it. The mapper's
beats of that PPDU are then accepted, dropped and counted in DROP_COUNT, one
for each valid lane, so the mapper can flush them. The same holds for the
beats of a PPDU aborted by a main-domain reset. ``txv_ready`` is low in the
cycle after the rejected vector is decoded, and the next vector can be
offered at once (interface specification, section 2.2).

5 Port timing
=============

The top's budgets are the delays that the neighbouring blocks may take
outside this block, counted from the mean arrival of the clock at this
block's registers, with a minimum of 0 at every port. The chip's clock tree
must therefore give the neighbours' registers that same mean arrival. The
budgets in ``func`` are listed below.

=================  =====  ============  ==========  ==========================
Interface          Edge   Clock         Input       Output
=================  =====  ============  ==========  ==========================
Mapper ingress     North  ``clk``       400 ps      400 ps (``map_ready``)
TX vector          North  ``clk``       355 ps      355 ps (``txv_ready``)
Register ring      North  ``ring_clk``  4.0 ns      4.0 ns
Spatial mapper     South  ``clk``       None        490 ps
Receive FFT in     West   ``clk``       355 ps      None
Receive FFT out    East   ``clk``       None        355 ps
Test               North  See below     40%         40%
=================  =====  ============  ==========  ==========================

The test ports take 40% of their clock's period, with scan chain 8 on
``ring_clk`` and chains 0 to 7 on ``clk``. In ``shift`` every port takes 40%
of its 10 ns clock, 4.0 ns. The resets are bounded to 892.8 ps from their
pins with no hold check. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving
every input and a load of 4 fF on every output.

The budgets use ``at_mean_arrival`` from the sign-off tool's ``sdc.tcl``, so
the source SDC reads only where that tool is installed. The SDCs of the
hand-off (section 10) have the reference register of each budget written
out and need no such file.

6 Power
=======

6.1 Supplies and IR drop
------------------------

The top's supply pins are its M9 straps of ``VDD`` and ``VSS``, 2.0 um wide,
which follow the chip's bump grid. The partition's supply pins are its M6
straps (section 9). Static IR drop must stay within 3% per rail, shared
between the levels as listed below (specification, section 15.7).

=========  =====  ==================================  ===================
Level      Share  Path                                Measured
=========  =====  ==================================  ===================
Top        2.2%   Bumps to partition pins and to the  1.89% (T25)
                  top's own cells
Partition  0.8%   Partition pins to its cells         0.61% (P24)
Total      3.0%   Per rail
=========  =====  ==================================  ===================

Both levels meet their share in sign-off's static analysis.

6.2 Bump plan
-------------

The drop analysis feeds each net from bumps on a 50 um grid, the two nets
25 um apart west to east, and models each bump by the M9 strap segment under
its 16 um pad (specification, section 13.2). ``make power-sources`` writes
the feed points to signoff/txa_top.power.toml with scripts/power_sources.tcl,
from the top's floorplan. The file in the repository was written from a
floorplan of the 482.184 um die: 9 ``VDD`` straps at x = 39.66 to
439.66 um and 10 ``VSS`` straps at x = 14.66 to 464.66 um, five bump rows,
each bump as five points 3.2 um apart on its strap, 225 points for
``VDD`` and 250 for ``VSS``.

7 Scan and test
===============

Every flop except the synchronizer stages is a scan flop, stitched into
chains by placed location (flow/common/scan_swap.tcl, flow/common/scan_stitch.tcl).
The chains are listed below, with their lengths in P24 and T25 as ``make
scan-sim`` reads them from the final netlists.

=========  =====  ========  ==============================================  =========================
Level      Chain  Clock     Path                                            Flops
=========  =====  ========  ==============================================  =========================
Partition  0-7    clk       ``scan_in[i]`` through the partition's flops    639 or 640
                            to ``scan_out[i]``
Top        0-7    clk       ``scan_in[i]``, the top's own flops, then       1,208 to 1,210 of the
                            chain i of ``u_subblock0`` to ``u_subblock3``   top's own, then the
                            in turn, to ``scan_out[i]``                     partitions' chains
Top        8      ring_clk  ``scan_in[8]``, the ring domain's flops, to     161
                            ``scan_out[8]``
=========  =====  ========  ==============================================  =========================

The test modes are set by two pins, as listed below.

==========  ===========  =============  ====================================
Mode        ``scan_en``  ``test_mode``  Clocks
==========  ===========  =============  ====================================
``func``    0            0              ``clk`` 892.8 ps, ``ring_clk`` 10 ns
``shift``   1            1              Both 10 ns
==========  ===========  =============  ====================================

Every clock gate takes ``scan_en`` or ``test_mode`` on its test enable, so
every gated register shifts. A lockup latch stands wherever a chain crosses
a level boundary, and adds no stage. The constraints define no capture
mode, and shift timing is checked by static timing in ``shift``. ``make scan-sim`` shifts a
pattern through every chain of the gate-level netlist and checks each
chain's length and polarity (tests/scan). On the final databases it passed
8 of 8 chains in P24 and 9 of 9 in T25. In the RTL the chains are open, so
pattern generation and simulation must use the stitched netlists of the
hand-off.

8 Pins
======

8.1 Edges and layers
--------------------

The flow's pin scripts (flow/txa_top/pins.tcl) fix the edge, the span and
the layer of every pin. The order within a span is set by the pin placer in
each run. The top's pins are listed below by edge, with spans and positions
in die coordinates from T12 (die 482.184 by 260.28 um).

=====  ====================================================  ======  ======================  ==========================
Edge   Pins                                                  Layer   Span                    Pin centres in T12 (um)
=====  ====================================================  ======  ======================  ==========================
North  ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,     M5      Whole edge              x 14.604 to 481.356
       ``map_*``, ``txv_*``, ``ring_in_*``, ``ring_out_*``,
       ``scan_en``, ``test_mode``, ``scan_in[8:0]``,
       ``scan_out[8:0]`` (745 pins)
South  Lane n: ``sm_valid[n]``, ``sm_first[n]``,             M5      Below partition n       x 44.364 to 113.100,
       ``sm_data[128n+127:128n]`` (4 x 130 pins)                                             161.676 to 231.180,
                                                                                             267.468 to 349.260,
                                                                                             363.564 to 468.108
West   ``rx_in_valid``, ``rx_in_data[255:0]`` (257 pins)     M4, M6  South band, y 2.16      y 2.192 to 20.240
                                                                     to 20.25
East   ``rx_out_valid``, ``rx_out_data[255:0]`` (257 pins)   M4, M6  South band, y 2.16      y 2.192 to 20.240
                                                                     to 20.25
=====  ====================================================  ======  ======================  ==========================

Each lane's pins are held to the span of the partition above it, lane 0 on
the west. In T12 the partitions' west edges lie at x = 8.160, 126.624,
245.088 and 363.552 um (specification, section 12.1); in T5, on its wider
die, they lay at 8.160, 131.088, 254.016 and 376.944 um. The receive buses lie at the
west and east ends of the south band, level with the three receive stages.

8.2 Edge pin orders
-------------------

The order of the pins along each edge is written from the final database by
scripts/pin_order.tcl (``make pin-orders``) into the files listed below, one
for each edge and team. Each file gives every pin's order, name, direction,
layer and centre along the edge, and its header names the run and database
it was written from. The present files are from runs T24 (commit
6ca19b0) and P24 (commit 433f54b), with every pin where T23 had it; T25
keeps T24's pins, since its final report changes only cell flavours.
``clk`` stands within 4 um of the top's middle channel,
over the clock spine's hub; the other pins keep the places that the pin
scripts fix. The order within a span changes from run to run, and the
files will be written again from the run that is released.

==================================  ====================  ========================================
File                                Team                  Content
==================================  ====================  ========================================
doc/pins/txa_top_north.csv          Mapper                North edge of the top, west to east
doc/pins/txa_top_south.csv          Spatial mapper        South edge of the top, west to east
doc/pins/txa_top_west.csv           Receive               West edge of the top, south to north
doc/pins/txa_top_east.csv           Receive               East edge of the top, south to north
doc/pins/txa_subblock_north_R0.csv  Top level             North edge of the partition placed R0
doc/pins/txa_subblock_north_MY.csv  Top level             North edge of the partition placed MY
doc/pins/txa_subblock_south_R0.csv  Top level             South edge of the partition placed R0
doc/pins/txa_subblock_south_MY.csv  Top level             South edge of the partition placed MY
==================================  ====================  ========================================

All four partitions are placed R0. The MY files give the order that a
mirrored placement would see, with x taken from the mirrored west edge
(width minus x).

9 Partition abstract
====================

The partition's abstract is written by OpenROAD from its final database
(section 10). Its outline is 110.448 by 185.76 um. Its pins and supplies
are listed below, with their counts in P24 (flow/txa_subblock/pins.tcl,
flow/txa_subblock/pdn.tcl, doc/pins/).

================  ======  ===================================================================
Edge or net       Layer   Content
================  ======  ===================================================================
North             M5      ``clk``, ``rst_n``, ``wr_valid``, ``wr_index``, ``wr_data``, ``ctl_*``,
                          ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (706 pins)
South             M5      ``out_valid``, ``out_first``, ``out_data[127:0]``, ``status_*``
                          (132 pins)
West, east        None    No pins
``VDD``, ``VSS``  M6      Straps 0.288 um tall across the whole width, on a 5.4 um pitch
                          from y = 1.023 um (``VDD``) and 0.639 um (``VSS``), 35 a net
================  ======  ===================================================================

Builds up to P5 had 711 north pins, among them ``wr_last[3:0]`` and
``test_mode``, which the partition no longer has (interface specification,
section 3.1). The pair of each scan chain stands at the centre of its eighth
of the north edge, 1 um apart. No pin stands on an M5 supply strap or within the layer's
spacing of one (flow/txa_subblock/pin_straps.tcl). The abstract also lists
the ends of the M1 and M2 rails at the west and east edges as supply
shapes. It obstructs the whole outline on M1 to M6, so the
top routes over a partition on M7 alone. The core stops 0.27 um short of
the north and south edges, so that no rail, via or strap of the partition
stands in the way of the edge pins.

The partition has one set of port budgets for all four placements, from
the mean clock arrival at its registers, as listed below
(signoff/txa_subblock.toml and flow/sdc/txa_subblock.sdc). Its boundary is
registered on both sides, with a station or return register within 20 um of
every pin.

==============================================================  ==========  ===============
Ports                                                           Direction   Outside's share
==============================================================  ==========  ===============
Write port and controls (``wr_*``, ``ctl_*``, ``rst_n``)        In          62% (553.5 ps)
Lane and status (``out_*``, ``status_*``)                       Out         60% (535.7 ps)
Test (``scan_en``, ``scan_in``, ``scan_out``)                   In, out     60% (535.7 ps)
==============================================================  ==========  ===============

The minimum is 0 at every port, with a ``BUFx4_ASAP7_75t_R`` driving every
input and 4 fF on every output. The first budgets gave the outside 60% of
the period at every port. Flat timing of runs P5 and T5 at SS (``make
port-budgets``) then read 62.0% on the write port, which that group now
takes, and 192.7% on the lane, a figure of the clock skew that no budget can
hold, so the lane keeps 60%. On the sign-off outputs of P24 and T25 it
reads 71.0% on the write port and 146.5% on the lane, both at
``u_subblock3`` (P24 and T23: 91.0% and 146.3%, figures of station 3's
late clock branch then). A share above the period shows that the script
counts an output's required time from a path it does not name, which was
not read, so the budgets were not set again from these figures. They stay
open until a top meets its clock targets.

10 Hand-off views
=================

10.1 Views
----------

``make handoff`` writes the views below into build/handoff from the final
databases of both levels. Its prerequisites are ``flow-subblock-final`` and
``flow-top-final``. ``HANDOFF_FLOW=`` leaves them out and takes the
databases as they stand. The views are never committed.

===============  ====================================  ===============================================
View             Files                                 Written by
===============  ====================================  ===============================================
GDS              ``txa_top.gds``,                      The top's final GDS with the partition's final
                 ``txa_subblock.gds``                  GDS read over its cell, in KLayout
LEF abstract     ``txa_top.lef``,                      ``write_abstract_lef`` from the final database
                 ``txa_subblock.lef``
Liberty          ``LEVEL_SS.lib``, ``LEVEL_TT.lib``,   ``write_timing_model`` by flow/common/views.tcl,
                 ``LEVEL_FF.lib``                      one corner a session, from the extracted SPEF
Netlist          ``txa_top.v``, ``txa_subblock.v``     The final netlists, without physical-only cells
SPEF             ``LEVEL_SS.spef``,                    ``extract_parasitics`` with the kit's rules
                 ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
SDC              ``LEVEL_func.sdc``,                   ``write_sdc`` after reading the level's SDC with
                 ``LEVEL_shift.sdc``                   ``TIMING_MODE`` set, on the routed clock tree
Checksums        ``SOURCES``                           The commit and the checksums of the source
                                                       databases and of every view
===============  ====================================  ===============================================

The timing views are written with one corner loaded, because with several
loaded the fast view would take the slow clock-to-output. Their SDC sets no
driving cell, because ``write_timing_model`` would add the clock port's
driver to every arc. The partition's SDC leaves its driving cells out when
``TIMING_VIEW`` is set, and the top's view reads a copy of the top's SDC
without its ``set_driving_cell`` line. The top's views time each partition
by the partition's views of the same hand-off.

The kit's extraction rules hold one process corner, so the three SPEF files
of a level are the same extraction. They equal the flow's final report
extraction and the sign-off outputs' parasitics, apart from the date. The
SDCs of each mode are written as read, with driving cells and loads, and
each port budget is written against the register that ``at_mean_arrival``
chose with the slow and fast corners loaded. The tone-grid and top SRAMs
have no layout in the kit, so the GDS holds them as empty cells.

The present views were built from the final databases of P24 and T25
(``make handoff HANDOFF_FLOW=`` in the sign-off checkout of commit 1354246,
over those databases), at 2 threads; the checksums of that build are in
the run records' excerpt handoff_sources_p24_t25.txt. Each is SIGNOFF PASS
with ``signoff run --release`` (section 1). An earlier build from P24 and
T23 has its checksums in handoff_sources_p24_t23.txt. Builds from
P20 and T18 and from P20 and T15, of the depth-5 design, took 12.3 and 12.8 minutes. The notes below on P5's pins describe
an earlier build of the views from the
final databases of P5 and T5, in 5 to 6 minutes at 2 threads. The partition's SDCs therefore leave P5's ``wr_last`` and
``test_mode`` pins, which the partition no longer has, unconstrained. The
top's GDS already held the partition's cell with its layout, and the
assembly holds exactly P5's final GDS in it. Read back in OpenSTA with the
partition's netlist and SPEF at SS, the partition's ``func`` SDC gives P5's
sign-off slacks, -602.7 ps setup and -804.3 ps hold.

10.2 Flat timing excerpts
-------------------------

``make handoff-flat`` writes build/handoff/flat/summary.txt, a table of the
closing lines of ``make flat-timing`` and the worst setup and hold path of
each group at each corner and mode, with the full paths beside it
(``CORNER-MODE.paths``). The groups are the paths inside the partitions,
inside the top, from the top into a partition and from a partition into the
top. Its prerequisite is ``make flat-timing``, which reads the sign-off
outputs of both levels (specification, section 13.3), and
``HANDOFF_FLAT_TIMING=`` takes its logs as they stand.

The present excerpts were built from the sign-off outputs of P24 and T25
in the sign-off checkout of commit 1354246, with scripts/handoff.mk of
commit 53427ee. ``make flat-timing`` passes in
all four runs: at SS setup +8.2 ps and hold +5.5 ps (``func``), at FF hold
+2.9 ps in both modes, from station 0's ``map_register[74]`` into
``u_subblock0``'s write port. At SS in ``func`` the worst setup path of
each group reads +25.5 ps inside the partitions, +13.8 ps inside the top
(into the tagger's entry 1 clock gate), +155.3 ps from the top into a
partition and +32.0 ps from a partition into the top; the flat design's
worst, +8.2 ps, is an input path (``txv_data[27]`` into
``u_alloc.ready``), which no register group holds. Inside each copy the
flat slacks equal the partition's alone within 0.1 ps (run record
"Station 3's clock tree"). Up to commit 53427ee the summary took the first
path group's worst path of each group, not the worst of all groups, and
read +424.1 ps inside the top at SS, a max-delay path.
