==========================================
Top level on the new partition: T7 and T8
==========================================

1 What changed from T5 and T6
=============================

The top's die is 482.184 by 260.28 um, from the partition's 110.448 um
outline. Its grid has M7 and M8 straps to the partition pins and over the
strip, and M9 straps of 2.0 um (runs/pictures/txa_top_t5_ir_*.png give the
drop maps of T5 that led to it). Its clock spine is built in the script
before the tree, and each partition clock pin is driven early by the
partition's mean late clock arrival at its port registers, read from the
side file beside the partition's timing view (203.6 ps at SS for P8,
204.2 ps for P7). Timing is repaired again after global routing.

2 Run T7
========

T7 was built on P7's final views, placed, routed in 42 minutes at 8 threads
with no violation, and finished. Its CTS stage balanced the partitions
against the top's latest tap group at 496.1 ps at SS:

==============  ========================  ==============  ===============
Partition       Pin arrival + latency     Delay buffers   Result (ps)
                before (ps)
==============  ========================  ==============  ===============
u_subblock0     476.0                     1               502.0
u_subblock1     413.1                     3               488.1
u_subblock2     350.7                     5               473.4
u_subblock3     275.0                     8               470.3
==============  ========================  ==============  ===============

Sign-off ran on T7 while the partition's views were replaced by P8's, so
its later checks read a mixture and it gives no verdict of its own. Of the
checks that had finished before the views changed:

=================  ==========================================================
Check              T7
=================  ==========================================================
slack              setup -52.1 ps at SS (34 endpoints, scan lockup latches
                   into ``u_subblock3/scan_in[4]`` in the ``func`` mode, the
                   partition's view keeping its scan arcs in every mode);
                   hold -9.3 ps at FF (109 endpoints, ingress to tagger)
electrical         279 pins over the slew limit at SS, worst 583.6 ps at
                   ``scan_lockup_5_0/D``
ir                 pass (2.2% share), against 4.47% in T5
routing            pass, no marker
clocks             port register skew 60.0 ps at SS against 44.6 ps (823 of
                   2,169), clock slew 102 ps at TT on 58 pins (tagger entry
                   gates) against 60 ps; T5 read 329 ps of skew
gatesim            the synthesized netlist's runs fail from random seed 3: the
                   bank queue's read-after-write assertion fires at 2 ns,
                   before the first reset has reached the partitions
=================  ==========================================================

The assertion is disabled only while ``rst_n`` is low, and from random flop
values the top's reset synchronizer starts with the partitions out of
reset, while the queues hold arbitrary state. The assertion must wait for
the first reset. The fix is a simulation-only flag in the bank queue, which
synthesis removes; it changes the RTL, so it follows the runs of this
record.

3 Run T8
========

T8 was built on P8's final views, with 25 ps of hold margin and 30% slew
and 20% capacitance margins in the repairs. The spine balanced the
partitions against the top's latest tap group at 495.0 ps at SS:

==============  ========================  ==============  ===============
Partition       Pin arrival + latency     Delay buffers   Result (ps)
                before (ps)
==============  ========================  ==============  ===============
u_subblock0     480.6                     0               480.6
u_subblock1     417.8                     3               494.1
u_subblock2     353.4                     5               477.6
u_subblock3     313.9                     6               462.3
==============  ========================  ==============  ===============

After the tree and its repair, setup was -22.4 ps and hold -25.7 ps on the
placement estimate. Global routing ended with no overflow (19.0% of the
resources used). Its repair left setup at -104.0 ps, on the ``flow``
mode's paths from the scan lockup latches into ``u_subblock3/scan_in``
(timed there at the functional period), and repaired hold to +16.5 ps at
2,254 endpoints with 2,201 buffers. Detailed routing took 44 minutes at 8
threads and ended with no violation. The scan shift simulation passed on
all nine chains, and the placement check passed every item (SLVT 5.6%,
outline 482.18 by 260.28 um, 1.85:1). The routing picture is
``runs/pictures/txa_top_t8_final.png``.

Sign-off of T8 (``signoff run signoff/txa_top.toml --record``) ends SIGNOFF
OPEN with 24 checks passing, among them ir (1.93% against 2.2%), drc on
265 of 1,323 sampled windows with the new grid, routing, LVS, equivalence
and the goals (die area 125,503 um2). The open checks:

=================  ==========================================================
Check              T8
=================  ==========================================================
slack              setup -104.7 ps at SS (215 endpoints; the worst run from
                   the scan lockup latches into ``u_subblock3/scan_in``);
                   hold -5.7 ps at FF (2 endpoints)
clocks             port register skew 54.7 ps at SS (420 of 2,168), clock
                   slew 106.8 ps at TT on 50 pins behind the tagger's entry
                   gates
electrical         15 pins over the slew limit, worst 742 ps at
                   ``scan_lockup_3_0/D``
gatesim            the seed-3 runs of the synthesized netlist, as in T7
levels             the partition (P8) ends OPEN
=================  ==========================================================

``make check-clock`` on the sign-off outputs of P8 and T8 (verdict lines in
runs/excerpts/check_clock_p8_t8.txt): the partition's insertion delay is
249.5 ps at SS and 189.6 ps at FF against 250 ps, flat 563.2 ps at SS
against 450 ps (422.9 ps at FF), and the skew between registers across a
boundary reaches 131.9 ps at SS and 106.6 ps at FF against 30 ps. The spine
evens out the mean arrival of each group, not each register pair, and the
top's own registers sit about 495 ps late at SS behind seven trunk
buffers from the north-east port. Flat timing was not run on P8 and T8.


4 Trial global routes for T10
=============================

The top was placed and given its clock tree in a scratch work folder on the
views of P10's placed database (synthesis, floorplan, placement and the
tree of the flow of commit a6f8fc8, six threads), and its clock-tree
database was routed globally in probe sessions of three threads. The
timing of these sessions is that of placed partition views and is not
judged; only the routes and the slews of the scan crossings are read.
Slews are on the global-route estimate at SS.

==============================  ==========  ======================  ===============
Global route                    M7 demand   Worst lockup D slew     Slew pins over
                                (of 759k)                           320 ps
==============================  ==========  ======================  ===============
As in T8                        1,857       697.7 ps (3_0), 654.8   118
                                (0.24%)     (4_0), 530.2 (2_0),
                                            392.9 (1_0)
Channels and slivers closed     7,655       684.5 ps (4_0), 492.5   112
on M2 to M6, at the partition   (1.01%)     (5_0), 336.7 (3_0)
edges
The same, two cells (1.2 um)    10,744      319.0 ps (3_0), 300.4   107
into the partitions             (1.41%)     (2_0), 270.7 (4_0)
==============================  ==========  ======================  ===============

As in T8, the crossing ``scan_cross_3_north_net`` ran 48 um west along the
band, 187 um up the west sliver on M3 and back east along the strip,
although its driver and the lockup latch stand at the same x (56.2 um):
the global router used the channels and slivers on M2 to M6 in preference
to M7 over the partitions, where M7 was almost unused. Closed exactly at
the partitions' edges, the regions left the column of global-routing cells
across each edge open, and the crossing into ``scan_lockup_4_0`` took it
on M3 (210 um of M3 in its guides). Reaching two cells into the
partitions, every crossing ran over the partitions on M7 and the worst
lockup slew fell to 319.0 ps, with no overflow in any of the three. The
last is in the flow (``flow/txa_top/grt_channels.tcl``, before the global
route and in the routed ECO). The crossings still carry up to 50 um of M2
and M4 in the strip and the band where an M7 track is not free above the
driver, so the margin to the limit is small; the routed ECO cannot repair
them, since the crossing nets are kept as stitched.

The trial tree's register clock pins read 51 to 58 ps of slew at SS on the
placement estimate behind the tagger's entry gates and the stations'
gates (12-sink leaves); T8 read 106.8 ps at TT on the routed leaves. T10
builds 8-sink leaves within 15 um.

5 Run T10
=========

T10 was built in the project's build on P10's final views (flow of commit
5ddb3b5 to the route, eight threads): channels closed below M7 in the
global route, 8-sink leaves within 15 um, a hold margin of 10 ps. The spine
balanced the partitions at 451 to 477 ps at SS (u_subblock0 476.8 ps with
no delay buffer, u_subblock3 470.1 ps with seven). After the tree's repair,
setup read +1.9 ps and hold +8.9 ps on the placement estimate. Global
routing ended with no overflow (M7 at 1.44%); its repair left 2,493 hold
endpoints to the hold stage, which ended at -24.4 ps on
``u_ingress.beat_match``. Detailed routing took 52:42 at eight threads and
ended with no violation. On the ECO's extraction of the routed database:
setup -32.4 ps at SS (TNS -923.9 ps), hold -41.4 ps at FF (TNS -2,240.5
ps, 894 endpoints), 8 pins over the slew limit.

The ECO broke setup (section 6 of routed_eco.rst) and T10 was finished
without it. The partition's views were then replaced by P13's, and a
finishing step in the build read them as new inputs and began to rebuild
the top from synthesis, so the build's clock-tree and placement results
are no longer T10's; the routed and final databases are. T10 was not given
a full sign-off. A partial run (``--only parasitics, corners, electrical,
slack, clocks, gatesim, routing``; verdict lines in
excerpts/signoff_txa_top_t10_partial.txt), on T10's final database merged
with P13's partition GDS and with P13's views, read:

=================  ==========================================================
Check              T10, partial run
=================  ==========================================================
slack              setup -32.4 ps at SS (198 endpoints, inside
                   ``u_alloc.u_map``); hold -28.8 ps at FF (344 endpoints,
                   worst ``map_tag[9]`` to ``u_ingress.beat_match``); the
                   scan path into ``scan_in`` is no longer among them
electrical         8 pins over the slew limit at SS, worst 579.5 ps at
                   ``scan_lockup_3_0/D`` (T8: 15 pins, 742 ps), then
                   ``u_return.sm_data[479]/SI`` at 415.9 ps
routing            pass
gatesim            every run passes, on the synthesized and the final
                   netlist; T8's seed-3 failure is gone with c15bd0a, and the
                   pending row is removed
=================  ==========================================================

The closed channels took the crossings' worst slew from 742 to 579.5 ps,
not under the limit: the detailed route still gives the crossing into
``scan_lockup_3_0`` more resistance than the trial's global-route estimate
(319.0 ps). Its routing picture is
``runs/pictures/txa_top_t10_routed.png``: the strip and the band routed,
the channels empty below M7.

6 Run T11
=========

T11 is the top on P18's views, with the flow of commit 6a8de28 (top
configuration of commit 4b4661f): the routed ECO on, routing every signal
net again in one round; a hold margin of 10 ps before routing, the ECO
mending the rest on extracted parasitics; and the gated trees' wide leaves
split after the tree (``cts_spine.tcl``).

Wide leaves. On T10's tree the builder had clustered 8 sinks to a leaf but
not within the 15 um asked for behind the clock gates: 62 of 1,140 leaf
nets spanned more than 30 um of half-perimeter, up to 109.5 um
(``clknet_leaf_43_u_tagger.g_entry[1].entry_clock``), all behind the
station, tagger-entry and ingress clocks, and the worst of T10's 15 clock
pins over 60 ps at TT sat under one of them
(``u_trunk.g_station[3].held_rotation[2]``, 81.8 ps, on a BUFx12 leaf with
8 sinks spread over 108 um in x). ``cts_spine.tcl`` now
splits such a leaf along its longer side into parts of at most 30 um, each
on a copy of the leaf buffer at the part's centre, before the spine is
balanced. On T10's tree database the split took 62 leaves and 65 buffers
and left no leaf wider than 30.0 um; on T11's own tree it split 57 leaves
with 59 buffers.

A first pass of T11 was built on P16's views. P18's views were installed
while its route ran, and the flow's finishing step, which ORFS dates
against its inputs, then rebuilt the top from synthesis on P18's views;
the first pass's route (no violation) was lost, and T11 is the second.

Scan crossings. The crossing into ``scan_lockup_3_0`` on T10 is one net of
about 302 um (``scan_cross_3_north_net``, a BUFx12f in the band at y =
18.1 um driving the lockup latch in the strip at y = 207.9 um): 189.1 um on
M7 over the partitions, but also 60.4 um on M2 and 30.5 um on M4 at its
ends. M2 has about 3.7 times M7's resistance per micron in the platform's
figures, so the short legs set much of the slew. The crossings are
``dont_touch`` (scan_stitch.tcl: no buffer can stand over a partition), so
neither the flow's repairs nor the ECO may buffer them. The fixes left are
a repeater in a channel between partitions, with the crossing routed down
that channel, or a wider rule and a layer range for these nets.

Hold at the input ports. T10's routed database timed with its extraction
and the SDC read again (as the ECO now does) reads hold -34.0 ps at FF
(worst ``u_subblock1/wr_data[253]``) and setup -32.4 ps at SS. At
``u_ingress.beat_match`` (hold -29.3 ps) the budgets count from
``u_tagger.entry_index[69]``, the register that sign-off's
``at_mean_arrival`` picks. Its clock comes through the tagger's entry gate
and one of the wide leaves above (``clkbuf_leaf_42``, 53.0 ps at FF,
76.0 ps at SS); ``beat_match``'s comes down the spine's north tap through
three delay buffers. ``beat_match`` is clocked 85.2 ps after the reference
at FF but 35 ps before it at SS, so its window is set by a skew that
changes sign between the corners: the map-tag path (68 ps at FF) misses
hold, while the vector path into the same flop (361 ps at SS from
``txv_valid``) keeps +89.3 ps of setup at SS, room for a delay cell of
30 ps at FF, which takes about twice that at SS. The spine
balances its taps at the slow corner only, and its long repeated wires
and the gated branches' cells scale apart between corners.

T11's route ended with no violation. Its ECO (flow of commit ca452bd)
read, on its extraction with the SDC read again, setup -99.2 ps at SS
(TNS -4,089.8 ps), hold -41.9 ps at FF (TNS -712.7 ps) and 10 pins over
the slew limit. Its repair sized or added 374 cells (2 hold delay cells),
touched 787 nets and estimated setup +25.6 ps at SS and hold -29.8 ps at
FF. The route with the untouched wires kept started this time: 1,424
violations after its first pass and 285 after its second, and then the
router stopped with DRT-1231 again, on the scan-enable pin of
``u_tagger.entry_data[964]`` (both stops so far on the ``SE`` pin of an
SDFHx1 flop), and the round fell back to routing all 53,531 signal nets
again.

Because that full reroute had not ended in time for a sign-off run, T11's routed database was finished without its ECO in a scratch
folder (``ROUTED_ECO=0``, the same commands as the flow's fallback) and
judged by a full ``signoff run --record`` from a copy of the repository at
commit ca452bd, with P18's views and sign-off outputs (verdict lines in
excerpts/signoff_txa_top_t11.txt, routing picture
pictures/txa_top_t11_routed.png):

=================  ==================================  ==========================
Check              T11, no ECO                         T10 (partial) and T8
=================  ==================================  ==========================
setup at SS        -99.2 ps, 118 endpoints inside      -32.4 ps (T10),
                   ``u_alloc.u_map``                   -104.7 ps (T8)
hold at FF         -41.6 ps, 103 endpoints,            -28.8 ps (T10),
                   ``map_tag`` to ``beat_match``       -5.7 ps (T8)
slew pins at SS    10; worst 736.2 ps at a gate clone  8, worst 579.5 ps (T10);
                   of the global-route repair;         15, worst 742 ps (T8)
                   ``scan_lockup_3_0/D``
                   435.8 ps
clock slew at TT   122.6 ps at 3 pins                  81.8 ps at 15 pins (T10),
                                                       106.8 ps at 50 (T8)
port skew at SS    51.1 ps, 7 of 2,168 registers       47.1 ps, 41 (T10);
                                                       54.7 ps, 420 (T8)
routing, lvs, ir,  pass                                routing, gatesim (T10);
gatesim                                                lvs, ir (T8)
=================  ==================================  ==========================

The wide-leaf split took the clock-slew misses from 15 pins to 3, but the
worst of them rose to 122.6 ps (``u_trunk.g_station[3].held_data[9]``),
and the port-register skew misses fell from 41 registers to 7. Setup at
SS is worse than T10's: the worst path runs through ``place9108``
(BUFx12f) into ``clone19266``, a gate clone of the global-route repair,
whose input net (75.6 fF) reads 736 ps of slew and whose delay is 438 ps;
``clone19264`` and ``clone19265`` read 730 and 736 ps at their inputs too. The ECO's
repair took setup to +25.6 ps on its estimate, slew repair first.

The build's own T11 ECO went on after these figures were taken: its
reroute of every net stalled at 260 violations from its fifth pass to
its 64th (206 metal-spacing markers, 154 of the markers' sources on VDD or
VSS, and the station clocks' first tree nets among the signal nets), so
the ECO stopped with its own error (more violations than the routed
database's none) and the flow finished the routed database without it
(reports/.../eco_status.txt). The build therefore holds the database that
was judged above. On T10 the same full reroute, started as the ECO's first
route, had converged to no violation; here it followed a route stopped by
DRT-1231 in the same session.

7 Run T12
=========

T12 is the top on P18's views (P19, the partition rebuilt by the flow of
commit 71b01a7, gave views byte-equal in LEF, Liberty and latency; only
its GDS differs in timestamps), with the top's flow of commit 9dd5f42:

- no gate cloning in the repair after the global route
  (``flow/txa_top/grt_repair.tcl``; T11's worst setup path and three of
  its slew pins were such clones);
- the tree's registers on wide leaves of the spine taps' trees (nets named
  ``clknet_N_M__leaf_...``, which T11's split missed) and on tree nets
  above the leaves split like the gated trees' leaves (``cts_spine.tcl``;
  T11's worst clock-slew pin, ``u_trunk.g_station[3].held_data[9]``, sat
  with eight buffers on ``clknet_3_1_0`` of its station clock, 142.6 um of
  half-perimeter, 138.0 ps of slew at SS in the flow's own timing of
  T11's final database).

Tree. The split took 94 leaves with 100 buffers (T11: 57 with 59) and one
register on a net above the leaves with one buffer. The spine balanced its
groups at SS to 458.8 to 510.1 ps on the placement estimate, with a delay
buffer of 38.1 ps. On the tree's database (placement parasitics, the
flow's M5 clock-wire setting, one corner a session) the mean clock arrival
at the top's registers is 453.5 ps at SS and 311.2 ps at FF; the groups'
mean arrivals spread from 459 to 510 ps at SS and from 303 to 371 ps at
FF, the south taps latest at FF (``spine_tap_south3`` 371 ps, 60 ps after
the mean at FF and 55 ps at SS): their branches are long repeated wires,
which keep their delay at FF while the gated branches' cells lose about a
third of theirs.

Trim trial (not kept). In a scratch copy of T12's placement the spine's
balance took a third and fourth pass with a smaller delay cell (BUFx2),
for the groups still more than half a step early. It read 25.5 to 27.7 ps
a cell at SS, little below the delay buffer's 38.1 ps, and the groups came
out at 478.2 to 530.2 ps (one map-gate group overshot by 41 ps), and the
partitions' pins, whose clock pin loads a BUFx2 heavily, at 516.0 to
527.2 ps against 469.6 to 476.1 ps before. The trial was judged at the
tree, three minutes a run, and dropped.

Global route. With no cloning, the setup repair ended at +5.8 ps on the
global-route parasitics (T11: -4.5 ps with 9 clones); hold repair added 9
buffers and left -21.7 ps at ``u_ingress.ready`` (FF, hold margin 10 ps),
an input-port window. The detailed route took 44.9 minutes at eight
threads and ended with no violation.

ECO. On its extraction with the SDC read again the routed database reads
setup -66.2 ps at SS (TNS -4,171.1 ps, 453 endpoints, the slot-class
registers of ``u_alloc.u_map``), hold -26.8 ps at FF (TNS -1,377.3 ps) and
3 pins over the slew limit. Its setup repair stopped after 20 iterations
(setup -9.3 ps on its estimate) with RSZ-0074: the global route of net
``_02053_``, from ``u_alloc.u_map.commit_segment_taken[0]/QN``, reached
one of its two pins. Three ways were tried in a scratch copy of the routed
database, each a full ECO run of about four minutes to that point, and
each stopped on the same net again: closing and reopening the incremental
global route; connecting the net's pins again, so that the incremental
route would take the net as changed, with its wires removed; and setting
the net's cells back to their masters from before the round and
dont_touch. None stays in the flow (commit d586685). The flow therefore
finished T12 without its ECO, like T11, and the kept-wire route's new
DRT-1231 handling and the ECO's new up-path hold cells (runs/routed_eco.rst,
section 8) did not run on T12.

Sign-off. T12's routed database, finished without the ECO in a scratch
folder, was judged by a full ``signoff run --record`` with P19's views and
sign-off outputs (verdict lines in excerpts/signoff_txa_top_t12.txt,
routing picture pictures/txa_top_t12_routed.png):

=================  ==================================  ==========================
Check              T12, no ECO                         T11, no ECO
=================  ==================================  ==========================
setup at SS        -66.2 ps, 147 endpoints, from       -99.2 ps, 118 endpoints
                   ``commit_segment_taken[0]`` into
                   ``u_alloc.u_map``'s slot classes
hold at FF         -26.9 ps, 268 endpoints,            -41.6 ps, 103 endpoints
                   ``map_valid`` to
                   ``u_ingress.ready``
slew pins at SS    3; ``scan_lockup_3_0/D`` 612.9 ps,  10; clones 736 ps,
                   ``u_return.sm_data[479]/SI``        ``scan_lockup_3_0/D``
                   366.6 ps                            435.8 ps
clock slew at TT   36.2 ps, pass                       122.6 ps at 3 pins
port skew at SS    57.6 ps at 118 of 2,168 registers   51.1 ps at 7 registers
                   (49.6 ps at TT, 45.8 ps at FF)
levels             pass (the partition's run says      fail (GDS timestamps)
                   PASS on the same GDS)
power              330.3 mW with the four partitions   42.1 mW, no partition
IR, VDD / VSS      1.92% / 1.85%                       1.84%
routing, lvs,      pass                                pass
drc, gatesim
=================  ==================================  ==========================

The verdict is SIGNOFF FAIL only through the pending row of levels, which
no longer fails and is removed; with it gone the run stands open in slack,
clocks and electrical. The register split removed every clock-slew miss,
and the views' GDS, now the file that both levels' sign-off read, closed
levels. No cloning took the setup miss from -99.2 to -66.2 ps: the worst
path now starts at ``commit_segment_taken[0]``, whose QN net is the one on
which the ECO stopped. Port skew grew: 118 port registers against 7, the
south taps and the latest gated groups about 55 to 60 ps after the mean at
SS (see the tree above). The scan crossing into ``scan_lockup_3_0/D`` read
612.9 ps against T11's 435.8 ps on a net of the same length, so its M2
legs moved with the route. Both latencies, 12 and 3 cycles, were read
again on T12's final netlist (four gate-level runs of the case
``latency``).

8 Runs T13 and T14: the routed ECO on T12
=========================================

T13 and T14 are T12's routed database (flow of commit 9dd5f42 to the
route, P18's views, which P19 reproduced) with the routed ECO of commit
6b29343 run in scratch folders (runs/routed_eco.rst, sections 9 and 10):
the port clock balance, setup repair without buffer removal, hold repair
and hold cells, and a route of every signal net. T14 differs from T13
only in wide wires (the second width of each layer's width table) on the
16 scan crossings. Both were judged by a full ``signoff run --record``
with P19's views and sign-off outputs; T14 is the one kept (verdict lines
in excerpts/signoff_txa_top_t14.txt, routing picture
pictures/txa_top_t14_routed.png):

=====================  ======================  ======================  ======================
Check                  T12, no ECO             T13                     T14
=====================  ======================  ======================  ======================
setup at SS            -66.2 ps                +10.4 ps                +11.7 ps
hold at FF             -26.9 ps                +2.4 ps                 +2.3 ps
port skew (SS/TT/FF)   57.6 / 49.6 / 45.8 ps   40.5 / 38.7 / 36.9 ps   41.5 / 39.6 / 37.8 ps
clock slew at TT       36.2 ps                 37.1 ps                 37.1 ps
slew pins at SS        3                       4 (and 6 at FF, three   3
                                               data pins 0.4 to 2.2
                                               ps over)
scan_lockup_3_0/D      612.9 ps                624.2 ps                430.2 ps
sm_data[479]/SI        366.6 ps                366.8 ps                417.7 ps
scan_lockup_4_0/D      360.0 ps                363.1 ps                339.0 ps
routing, drc, lvs,     pass                    pass                    pass
ir, gatesim, power     (1.92%, 330.3 mW)       (1.92%, 330.3 mW)       (1.92%, 330.3 mW)
=====================  ======================  ======================  ======================

Port skew is within 44.6 ps at every corner (worst
``u_trunk.g_station[0].held_data[42]``, a scan-chain end, +41.5 ps at SS
on T14 against the mean of all registers, 487.1 ps). Slack, clocks and
levels now pass; with their pending rows removed, T14 stands open in
electrical alone (``signoff run --only electrical,slack`` with this
commit's pending list: SIGNOFF PARTIAL, slack passes, electrical open).
The three slew pins are loads of the scan crossings, dont_touch nets of
200 to 300 um over the partition row with no site for a buffer. Wide
wires took ``scan_lockup_3_0/D`` from 624.2 to 430.2 ps (its route has
43 um of M2 in the band) and ``u_return.sm_data[479]/SI`` from 366.8 up to
417.7 ps (a 300 um crossing with 103 um of M6 in the band, where the wide
wire's capacitance outweighs its lower resistance). The crossing's
horizontal leg in the band could move onto a repairable net by placing
the south crossings above the first band flop, and the north crossings
off the strip and band's M7 supply pairs (x = 6 + 25k um, on which
crossing 3 north sits at x = 55.9 um); both change the stitch after
global placement and need a new top run, which was not made.

9 Runs P20 and T15: ``make signoff`` end to end
===============================================

P20 and T15 are one run of ``make signoff FLOW_THREADS=14 SO_JOBS=14`` in a
clean clone of commit 2f68538 with ``build/`` empty, in a scratch folder on
this machine: both levels from synthesis to GDS, the routed ECO of each,
``signoff run`` of each, then the project's own checks. The clone lay
where sign-off's lock check does not apply (its line reads N/A); the
partition's release run below was made from a checkout of the same commit
beside the locked limits, where it passes. Wall times:

=========================================  ===================  ===========
Step                                       Start to end (UTC)   Duration
=========================================  ===================  ===========
Partition, synthesis to views              21:45 to 23:19       1 h 34 min
  of which detailed route                                       42 min
  of which routed ECO                                           18 min
Partition, ``signoff run`` (-j 14)         23:19 to 23:33       14 min
Top, synthesis to global route             23:33 to 00:31       58 min
Top, detailed route                        00:31 to 01:45       1 h 14 min
Top, routed ECO (every net routed again)   01:45 to 02:56       1 h 10 min
Top, fill, GDS and final report            02:56 to 03:02       6 min
Top, ``signoff run`` (-j 14)               03:02 to 03:45       43 min
Own checks (until this record)             03:45 to 04:23       38 min, not ended
=========================================  ===================  ===========

Detailed routing at 14 threads took longer than the partition's earlier
routes at eight (26 minutes in the partition clock record), so the higher
thread count showed no gain here, and the flow's default of eight stays.

P20, the partition. Its routed ECO read setup -15.7 ps at SS and hold
-13.0 ps at FF on its extraction before, +5.5 ps and +2.3 ps after (35
cells new, moved or resized, 79 nets touched, no route violation). Its
sign-off is SIGNOFF PASS with 28 checks, with the figures of P18 and P19
(setup +5.5 ps at SS, hold +2.6 ps at FF, port-register skew 39.7 ps,
clock slew 28.2 ps, IR 0.66%, 72.0 mW, 24,470 cells at synthesis; verdict
lines in excerpts/signoff_txa_subblock_p20.txt). ``signoff run --release``
on P20's outputs, from the checkout beside the locked limits, is SIGNOFF
PASS with 29 checks, the lock included (27 minutes at -j 6;
excerpts/release_txa_subblock_p20.txt). The partition's side file gives
the mean late arrival at its 903 port registers as 195.7 ps at SS, from
162.5 to 235.7 ps.

T15, the top. The stitch of commit 2f68538 puts each south crossing above
the band's first flop and each north crossing and its lockup latch on a
column at least 1 um clear of any M7 supply strap. The north crossings and
latches stand at x = 14.5 to 111.5 um (crossing 3 at 55.9 um, as in T14:
the strip and band's M7 pairs lie at x = 7.9 + 25k um in die
coordinates, so that column was already clear of them; the record of T14
gave the pairs as 6 + 25k um, the grid's offset from the core). The spine
balanced the top's groups to 490.5 ps at SS and the partitions' pins at
469.6 to 476.3 ps with their latency (u_subblock0 with no delay buffer,
u_subblock3 with seven). After the tree's repair, setup read +2.1 ps and
hold -51.4 ps on the placement estimate; global routing with its repair
(537 setup and 1,576 hold endpoints) took 30 minutes, and detailed routing
ended with no violation. The routed ECO read setup -65.9 ps at SS and hold
-16.1 ps at FF on its extraction, changed 6 of 12 port-register groups
(delay buffers added in front of three south taps and the spare gate,
one taken from north tap 03 and from station 0's gate), repaired 1,251 cells and
routed 50,283 nets again with no violation: setup +3.3 ps at SS and hold
+1.6 ps at FF on its extraction.

T15's sign-off (verdict lines in excerpts/signoff_txa_top_t15.txt) passes
setup (+3.3 ps at SS) and hold (+1.6 ps at FF), routing, lvs, ir, gatesim,
power and the rest, and fails through one clock net and three scan
crossings:

=====================  ============================  ============================
Check                  T14                           T15
=====================  ============================  ============================
setup at SS            +11.7 ps                      +3.3 ps
hold at FF             +2.3 ps                       +1.6 ps
slew pins at SS        3                             16: 12 on one clock net,
                                                     ``scan_lockup_3_0/D`` 379.8,
                                                     ``scan_lockup_2_0/D`` 363.6,
                                                     ``scan_lockup_4_0/D`` 363.5,
                                                     and one data pin 321.6 ps
sm_data[479]/SI        417.7 ps                      under the limit (not listed)
clock slew at TT       37.1 ps                       537.8 ps at one register
pulse width            pass                          -118.8 ps at SS at that
                                                     register
port skew              41.5 ps at SS                 29.2 ps at SS (24.5 TT,
                                                     25.7 FF), pass
routing, drc, lvs,     pass                          pass
ir, gatesim, power     (1.92%, 330.3 mW)             (VDD 1.92%, VSS 1.85%,
                                                     330.3 mW)
=====================  ============================  ============================

The clock net. ``clock_tree_synthesis -repair_clock_nets`` put one
repeater (``wire12300``, BUFx16f) on the net below
``clkbuf_3_3_0_u_trunk.g_station[3].station_clock``, at x = 330.6 um,
driving 15 leaf buffers and the register
``u_trunk.g_station[3].held_data[501]`` spread from x = 162.7 to 313 um in
the strip. The routed net gives the far leaf buffers 0.44 to 0.63 ns of
slew at SS, and the register on it 0.54 ns at TT, whose clock pulse then
misses its minimum width. ``cts_spine.tcl`` splits wide leaves and
moves registers off wide tree nets only on nets named ``clknet_*``; the
repeater's output net is ``net12298``, so neither split saw it, and
neither spreads a net of leaf buffers. The routed ECO does not repair
clock nets. The fix belongs to the tree stage (a split that also takes
the repeaters' nets and their leaf buffers, or the tree built without
``-repair_clock_nets``) and needs a new top run; it was not made.

The scan crossings. The south crossings' loads are now all under the
limit: ``u_return.sm_data[479]/SI`` (417.7 ps in T14) is off the list. The
north crossings, each on a column clear of the straps, still read 363.5
to 379.8 ps at their lockup latches (T14: 430.2 and 339.0 ps for 3 and 4,
and crossing 2 under the limit). A straight crossing of the partition row
on the second M7 width thus reads about 360 ps, over the 320 ps limit, so
neither the column nor the band leg is the cause: the length is. What is
left is the wider M7 widths of the width table (0.288 to 0.544 um) in
the ECO's rule, or a repeater site in the channels between partitions,
which hold no rows now.

Own checks of the same ``make signoff`` on P20 and T15: the placement
check passes at both levels (13 of 13 each: partition utilization 53.5%,
SLVT 24.1% and 7.4%, outline 1.85:1), the four-state reset check passes,
and ``make check-clock`` passes 12 and fails 4 items: flat insertion
719.9 ps at SS and 550.7 ps at FF against 450 ps, and boundary skew
288.4 ps at SS and 253.0 ps at FF against 30 ps, the worst pair
``u_trunk.g_station[3].held_rotation[3]`` into
``u_subblock3/u_write_port.start_rotation[3]``, behind the tree repeater.
``make flat-timing`` at SS in ``func`` reads setup -207.3 ps across the
boundary, and hold +15.4 ps in all and +29.8 ps across it; in ``shift``
setup +507.1 ps; inside the
partition copies the slacks change by at most 0.4 ps from the partition
alone. At FF in ``func`` the flat
session reads setup +82.9 ps and hold +0.4 ps across the boundary (P19 and
T14: hold -1.3 ps). The FF ``shift`` session, ``make port-budgets`` and
the scan shift simulation of this ``make signoff`` were still running when
this record was written, and their results are not read here; nor is the
closing summary of ``make signoff``.

The worst ``func`` setup paths across the boundary in the flat session
start at the top's scan lockup latches and end at SI pins in the
partitions (``scan_lockup_0_3/Q`` to
``u_subblock3/u_write_port.lane_data[244]/SI``, -207.3 ps, and five more
of the worst seven). The top's SDC removes these paths in ``func`` with
``set_false_path -to [get_pins u_subblock*/scan_in*]``, on the
partitions' pins, which sign-off times as the ends of the partitions'
views; in the flat session those are hierarchical pins, where no path
ends, and the paths are reported, so the exception did not remove them
there (read from the report; OpenSTA's handling was not traced
further). The flat check therefore reports paths that the constraints exclude, and its ``func`` setup
figure is not the design's. The first functional path among them is
``u_trunk.g_station[3].held_rotation[7]`` into
``u_subblock3/u_write_port.start_rotation[7]`` (-134.8 ps), launched
behind the tree repeater. The flat session needs the exception as a
``-through`` of those pins; the change was not made or run.

Read again after this record: ``make scan-sim-txa_subblock`` on P20's
final database passes 8 of 8 chains (569 or 570 stages each, 48 s), and
with the flat sessions' exception change of commit 5821e43 the SS ``func``
flat run on P20's and T15's sign-off outputs takes the scan entry's
exception as ``-through`` (1 exception) and reads -134.8 ps across the
boundary, the functional path named above.


10 Run T16: the clock pin over the hub, far tree loads, crossings in the gaps
=============================================================================

T16 is the top of commit 9e1f029 on P20's views, built by ``make
flow-top-final FLOW_THREADS=8`` in the clone of section 9 brought to that
commit (the partition's stages kept by their stamps), from 04:57 to the
end of its global route at 06:28 UTC, and stopped early in detailed
routing once its global route had been read. Against T15 it changes
three things:

- ``clk`` stands within 4 um of the middle channel (flow/txa_top/pins.tcl),
  above the spine's hub; the pin placer had put it at x = 462.2 um, and the
  root reached the hub through two repeaters.
- The tree stage rebuilds each clock net below the spine whose estimated
  slew at a load exceeds 150 ps at SS with a load more than 80 um from its
  driver, on part buffers, a hub and repeaters (``CTS_FAR_*``,
  flow/txa_top/cts_spine.tcl). A trial of the tree stage on T15's
  placement took T15's ``net12298`` (433.5 ps of estimated slew) onto 3
  parts, a hub and 1 repeater, after which no register clock pin read over
  66.2 ps there; at a threshold of 120 ps it also took a net of station
  clock gates (120.9 ps), whose two added levels raised the spine target
  by 36 ps, so 150 ps was set.
- Each scan crossing stands in a gap of the partition row
  (flow/txa_top/global_place.tcl), both ends at one column, with a landing
  buffer at the foot of each south crossing, since T15's routes showed
  every crossing climbing a gap rather than crossing a partition on M7
  (crossing 3 north: 46 um of M2 and 35 um of M4 to M6 in its dont_touch
  net, beside crossing 2 on the next M7 track with 17.3 fF of coupling).

Stage figures:

=====================================  ===================  ===================
Figure                                 T15                  T16
=====================================  ===================  ===================
Spine hub arrival at SS                139.1 ps             39.1 ps
Spine target (latest group) at SS      490.5 ps             414.5 ps
Partition pins with their latency      469.6 to 476.3 ps    400.6 to 405.2 ps
Far tree nets rebuilt                  none                 2 (202.5 and
                                                            201.7 ps), 11
                                                            buffers
Tree stage after repair (estimate)     setup +2.1, hold     setup +7.4, hold
                                       -51.4 ps             +9.9 ps (1,019
                                                            hold buffers)
Global route                           30 min, no overflow  67 min, no
                                                            overflow (hold
                                                            repair on 4,507
                                                            endpoints)
Setup / hold after global route, SS    not recorded         +5.1 / -10.8 ps
=====================================  ===================  ===================

The global route, read with its own parasitics at SS (a session of its
own on the stage's database), showed two faults, each fixed in the next
commit:

- The crossings in the channel between the first two partitions read
  99.9 to 111.6 ps of slew at their loads, on M7. Those standing in the
  row's slivers read 266.6 to 294.0 ps: their guides ran 190 um up the
  die's outermost column of routing cells on M2 and M3 (x = 0 to 0.57 um
  in the west, up to 482.2 um in the east). Closing the slivers' routing
  regions out to the die's edges (commit db0cad4) left the same route and
  the same figures (270.3 to 294.0 ps), since the regions do not close
  that column, so the crossings now use the three channels only (commit
  5ac3e75).
- With the root driving the hub directly, no spine node stood east of the
  hub, and the hub drove ``u_subblock3``'s branch buffer 194 um away:
  346.0 ps of slew at its input against 320 ps. The trunk now runs east
  of the hub as well as west (commit db0cad4).

One register clock pin read over 60 ps at SS on the estimate (the station
3 gate's CLK, 89.7 ps), and 30 data pins read over 320 ps (worst 406.6 ps
at ``_34928_/B``, a net of 49 loads on a placement buffer), which the
routed ECO's ``repair_design`` takes.


11 Run T17: the top of commit 5ac3e75
=====================================

T17 is the top of commit 5ac3e75 on P20's views: T16's changes with the
trunk running east of the hub as well as west and every scan crossing in
one of the three channels between the partitions. It was built by ``make
flow-top-final FLOW_THREADS=8`` in the clone of section 9 brought to that
commit; the partition's stages were kept by their stamps, and the top ran
from its floorplan, since its stamp of the partition's views had read the
GDS's dates (commit b3ef098 reads the GDS without them).

The stitch's crossings moved as below (global placement's log):

============  ==================================  =========================
Crossings     Channel                             Columns (um)
============  ==================================  =========================
0 to 7 north  between ``u_subblock0`` and ``1``   119.97 to 125.27, from
                                                  14.53 to 111.46
0 to 7 south  between ``u_subblock2`` and ``3``   356.89 to 362.19, from
                                                  449.50 to 461.32
============  ==================================  =========================

Stage figures, against T16:

=====================================  ===================  ===================
Figure                                 T16                  T17
=====================================  ===================  ===================
Spine hub / trunk east arrival, SS     39.1 ps / none       39.1 / 140.9 ps
Spine target (latest group) at SS      414.5 ps             415.4 ps
Groups after delay buffers             392.3 to 447.3 ps    392.0 to 446.6 ps
Partition pins with their latency      400.6 to 405.2 ps    398.2 to 411.5 ps
Far tree nets rebuilt                  2, 11 buffers        2 (238.4 and
                                                            197.2 ps), 10
                                                            buffers
Tree stage after repair (estimate)     setup +7.4, hold     setup +9.9, hold
                                       +9.9 ps (1,019       +9.8 ps (2,734
                                       hold buffers)        hold buffers)
Global route                           67 min, no overflow  33 min, no overflow
Setup / hold after global route, SS    +5.1 / -10.8 ps      +5.2 / +10.0 ps
Crossing loads' slew, global route     99.9 to 294.0 ps     101.7 to 107.1 ps
Spine branch inputs over 320 ps        1 (346.0 ps)         none
Data pins over 320 ps, global route    30 (worst 406.6)     11 (worst 370.3)
=====================================  ===================  ===================

The slews are read with the global route's own parasitics at SS, in a
session of its own on the stage's database. Detailed routing started at
07:49 UTC.

T17 finished to GDS at 11:25 UTC (``make flow-top-final``; routed ECO with
every net routed again, 0 route violations). On the ECO's extraction:
setup +0.8 ps at SS and hold -29.6 ps at FF before, setup -16.8 ps
(TNS -49.0 ps) at SS and hold +3.0 ps at FF after
(excerpts/eco_txa_top_t17.txt; routing picture
pictures/txa_top_t17_routed.png, from the final report). Sign-off and the
project's own checks were not run on T17.
