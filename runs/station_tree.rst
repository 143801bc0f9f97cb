=====================================
Run record: station 3's clock tree
=====================================

1 The miss
==========

T23 (the top of commit 433f54b on P24's views) passed ``signoff run
--release``, but the project's flat checks on it were worse than on T22
(T22 on P23, commit c67e014), although the scripts of the station trees
had not changed:

=====================================  ==========================  ==========================
Figure                                 T22                         T23
=====================================  ==========================  ==========================
Flat timing, SS ``func``               passes, setup +6.6 ps       fails, setup -22.6 ps
Flat ``clk`` insertion at SS           510.4 ps                    559.6 ps
Boundary skew at SS / FF               98.2 / 115.0 ps             137.5 / 87.6 ps
Flat hold at FF                        -3.7 ps                     -3.0 ps
=====================================  ==========================  ==========================

The failing path and the worst skew pair both run from station 3's
``held_rotation`` registers into ``u_subblock3``'s write port.

2 Cause
=======

T23's routed database was read in a scratch OpenROAD session at SS with the
flow's extraction (6_final.spef), its tree stage database (4_cts.odb) with
the tree step's placement estimate, and its global-route database
(5_1_grt.odb) with global-route parasitics (excerpts/tree_trials_t23.txt).

The 528 registers on station 3's gate lie in two clusters in the north
strip, counted by the place of their leaf buffers: 449 east of x = 300 um
(leaves from 311 to 442 um, above ``u_subblock3``) and 79 west of it
(leaves from 149 to 284 um, above ``u_subblock1`` and ``u_subblock2``);
the station gate stands at x = 296 um. The tree builder's branches follow its own topology, not
the place of the leaves: the west leaves hang on ``clkbuf_3_2_0`` and
``clkbuf_3_3_0`` (x = 322 to 325 um), below ``clkbuf_2_1_0`` (x = 357.6 um),
whose nets span 112 to 130 um of half-perimeter and carry east and west
leaf buffers together. The builder's repeater ``wire12263`` (x = 270 um)
takes four of the west leaves, one of them (``clkbuf_leaf_3``, eight
registers) at x = 149 um. Routed, these nets are 170 to 204 um long, mostly
on M4; the west leaf buffers read 188 to 200 ps of slew at their inputs at
SS, and their registers are clocked up to 185 ps after the east cluster
(595.8 ps for ``held_rotation[4]`` on the flow's extraction, 559.6 ps at
sign-off).

On the tree step's placement estimate the same leaves read 91 to 127 ps
of slew and 491.6 ps of arrival, against a station mean of 398.1 ps: the
far-load repair (CTS_FAR_SLEW, 150 ps) did not take the nets, and the spine
balanced the station gate on its mean. Global-route parasitics read the
tree close to routed: 617.4 ps at the latest register (routed 595.8 ps).

T22's own checks list the same leaves as station 3's latest (486.6 to
510.4 ps against 450.9 to 455.4 ps for its other leaves;
excerpts/own_checks_t22.txt), so the west cluster stood on the same
branches there, about 55 ps behind; in T23 it is 100 to 185 ps behind.
T22's database no longer exists, so how far the placement moved between
the two runs was not measured. The cause that both share is the tree:
branch nets that carry two clusters from one side, under a placement
estimate that reads them at about half their routed slew.

3 Trials
========

Each trial ran the flow's tree step on T23's placement, with
cts_spine.tcl changed as listed; those that looked right at the tree step
also ran global route. Their lines are in excerpts/tree_trials_t23.txt;
trial A's log was overwritten by trial B, and its figures are those its
tree step printed.

=====  ===============================================  ===============================================
Trial  Change                                           Result
=====  ===============================================  ===============================================
A      Every branch buffer, the root buffers too,       The root buffers left their gates, whose weak
       moved to its loads' centroid (over 10 um)        outputs then drove the long wires: station 3's
       before the balance                               gate net read 210.4 ps of slew, spine target
                                                        513.2 ps (T23: 402.7 ps). Stopped.
B      As A, level 1 and below                          60 of 266 buffers moved; ``clkbuf_3_3_0``
                                                        stayed, since its loads lie on both sides.
                                                        Estimate: station 3 up to 514.1 ps (T23:
                                                        491.6), top mean 423.5 ps (402.8). Stopped.
C      Far loads rebuilt from 100 ps of estimated       Six nets rebuilt, two of them in the clock
       slew (CTS_FAR_SLEW 100)                          gates' own tree, which made every gate later:
                                                        spine target 478.4 ps. Stopped.
D      As B, moves over 40 um only                      6 buffers moved, spine target 414.4 ps; the
                                                        west branches unchanged. Stopped.
E      As C, the gates' tree left out                   Station 3's chain hung on the gate's output
                                                        (gap +48.0 ps), which made the gate's other
                                                        registers 45 ps later; spine target 440.5 ps.
                                                        Stopped.
F      Branch nets split by place (the kept change),    18 nets split, spine target 410.6 ps; at
       but only nets whose loads are all buffers        global route ``clknet_3_2_0``, left whole by
                                                        one dummy load inverter, clocked its west
                                                        leaves at 588 ps, top latest 590.7 ps.
G      As H, with the level-1 nets left whole           Station 3's level-1 net then reached 189 um;
                                                        the far-load repair rebuilt it and the spine
                                                        target rose to 469.7 ps. Stopped.
H      Branch nets split by place, dummy load           25 nets split (all in gated trees), spine
       inverters moved with their part (kept)           target 410.9 ps. Global-route parasitics:
                                                        top latest 508.0 ps (T23: 617.4), station 3
                                                        399.9 to 470.9 ps (T23: 422.5 to 617.4), top
                                                        mean 442.7 ps (435.4), setup +5.3 ps, hold
                                                        +10.0 ps; 798 hold buffers in global route
                                                        (T23: 275).
=====  ===============================================  ===============================================

4 The mend
==========

The tree step (flow/txa_top/cts_spine.tcl, wide branches) splits every
branch net below a gated or tap tree's root buffer whose loads (clock
buffers and the builder's dummy load inverters) span more than
CTS_BRANCH_SPAN (80 um) into parts of at most CTS_BRANCH_PART (50 um), each
on a copy of its driver at the part's centre, fed from the driver's input,
the deepest nets first. A cluster that its branch carried from the far
side gets a branch of its own from the level where the clusters part, with
no level added; the root buffer's own net is left whole. It acts on every
gated tree of the top, not on station 3 alone, and it runs before the
far-load repair and the spine balance, so that both read the split tree.
It changes only the top (commit 1b392dd); P24 is kept.

5 Run T24
=========

T24 is the top of commit 1b392dd on P24's views, by ``make flow-top-final``
at 12 threads in the sign-off checkout; the stage stamps kept P24 and the
top's synthesis, and the top ran again from its floorplan
(excerpts/flow_txa_top_t24.txt). Placement equalled T23's, and the tree
step equalled trial H: 25 branch nets split with 42 buffers, spine target
410.9 ps, no far load. Global route inserted 798 hold buffers, and detailed
route ended with no violation in 41.1 minutes.

On its extraction the routed ECO read setup -52.7 ps at SS and hold -9.6
ps at FF before its rounds (T23: -24.4 and -7.6 ps). The first round's
balance added two delay buffers in front of each south tap and took one
from the tagger's entry 1 gate, and after its repairs (728 cells) and the
reroute of every net its extraction read setup +13.6 ps and hold -8.1 ps.
The second round (584 cells, 2,532 nets routed with the other wires kept)
ended at setup +13.4 ps and hold +0.8 ps; the closing round found nothing
to change, and the ECO took 4,877 s.

Sign-off's first record run of T24 failed on one pin: ``_31889_/Y``, an
RVT INVx2 that drives 125 um into ``u_subblock3``'s
``station_wr_data[1601]``, read 321.4 ps of slew at SS against 320 ps (the
flow's extraction reads the same). The ECO's closing repair had left it
unchanged. The final report's hook now swaps the driver of each such pin to
the next faster flavour of the same cell, which keeps its footprint, pins
and wires (flow/txa_top/final_slew.tcl, commit 6ca19b0); the final report
and GDS were made again from the same fill database at that commit: the
inverter became LVT, 260.4 ps, hold unchanged at +0.8 ps. That first record
run was stopped before its last checks, and its other figures are not
used.

6 Sign-off of T24
=================

``signoff run --record`` of T24 at commit 6ca19b0
(excerpts/signoff_txa_top_t24.txt) passes 28 checks: setup +13.8 ps at SS
(``u_tagger.stream_head[5]`` into the tagger's entry 1 gate), hold +0.8 ps
at FF (station 3's ``held_data[355]`` into ``u_subblock3``), port-register
skew 28.0 ps at SS, 26.1 ps at TT and 29.4 ps at FF against 44.64 ps, clock
slew 32.7 ps at TT, no pin over the slew limit (worst 302.6 ps at SS), IR
drop 1.83% (VDD) and 1.77% (VSS), no router or DRC violation on its sampled
windows, LVS, equivalence, gate-level simulation; cell area 7,522 um2 (T23:
7,485). It fails ``levels``: "no run of its own has judged this GDS" for
``txa_subblock``. The make run that built T24 kept every stage of P24, but
ORFS merged the partition's GDS again from the same database, and the
merged file's bytes changed (SHA-256 283ca1e9... for the GDS that P24's
sign-off judged, c0bbe0b6... now), so P24's own run no longer matches it.
Since commit 41d6dae the stage stamps write a final GDS's recorded bytes
back over a new merge that differs from it in its dates only; ``make
flow-top-final`` over P24 and T25 then left both levels' GDS at the
checksums that sign-off passed.
The partition's ``signoff run`` on the new file (default output, in the
sign-off checkout) is SIGNOFF PASS with 29 checks
(excerpts/own_checks_t24.txt). T24's ``signoff run --release`` at commit
5bddd41 was cut short by the end of a session; run again at commit 493ea67
(excerpts/signoff_txa_top_t25.txt, first part) it passed 29 checks,
``levels`` among them, and failed ``record``: power 326.06 mW against the
42.112 mW of the record run, which had counted the top's own power only,
since its ``levels`` had failed. T24 therefore has no SIGNOFF PASS; T25
(section 9) takes its place.

7 Own checks
============

On the sign-off outputs of T24's record run and P24's release run (the
partition's outputs of the same database; FLAT_PARTITION_OUT), the
placement and settings check passes 13 of 13 on T24 (SLVT 7.0% of 48,543
cells), scan shift passes 9 of 9 chains at the top, and ``make
check-clock`` passes 14 of 16 items:

=====================================  ==============  ==============  ==============
Figure                                 T22             T23             T24
=====================================  ==============  ==============  ==============
Flat ``clk`` insertion at SS           510.4 ps        559.6 ps        433.0 ps
Flat ``clk`` insertion at FF           not listed      393.6 ps        328.5 ps
Boundary skew at SS                    98.2 ps         137.5 ps        79.5 ps
Boundary skew at FF                    115.0 ps        87.6 ps         100.4 ps
Flat timing, SS ``func``               setup +6.6 ps   setup -22.6 ps  setup +9.2 ps,
                                                                       hold +5.5 ps
=====================================  ==============  ==============  ==============

The flat insertion meets its 450 ps. The boundary skew stays over 30 ps at
both corners, worst from station 3's ``held_data[75]`` into
``u_subblock3``'s ``lane_data[75]``. ``make flat-timing`` passes at SS in
``func`` (setup +9.2 ps, hold +5.5 ps) and in ``shift`` (setup +424.1 ps,
hold +5.5 ps), and fails at FF in ``func`` on hold, -3.9 ps (TNS -151.9
ps), from station 0's ``map_register[38]`` into ``u_subblock0``'s
``ru_map[38]``: 0.2 ps worse than T22's -3.7 ps, which the change was to
keep. The FF ``shift`` run fails on the same hold (setup +620.9 ps).
The top's own sign-off on the partition's timing views reads hold +0.8 ps
at FF (section 6). ``make port-budgets`` reads 71.0% on the write port and
146.5% on the lane (T23: 91.0% and 146.3%).

8 Hold into the partitions
==========================

T24's flat miss at FF was read in OpenSTA sessions on the same inputs as
``make flat-timing`` (excerpts/boundary_hold_t24.txt). Flat, the worst path
runs from station 0's ``map_register[38]`` (clocked at 234.9 ps) through an
RVT inverter into ``u_subblock0``, where a hold delay cell, the input
buffer and an AO21 lead to ``ru_map[38]`` (clocked at 340.0 ps): -3.9 ps.
The top's timing on the partition's fast view reads the same path at +5.1
ps, with a hold arc of 88.2 ps at ``ctl_ru_map[38]``; the partition alone,
timed as sign-off times it (late capture clock, early data, 17 ps of slew
at its clock port), gives an arc of about 101.5 ps there. Written again
in one session on P24's database (excerpts/boundary_hold_t24.txt, part 4),
the view's arc equals the timer's own hold check without the partition's
5% derates (80.6 ps), and with them rises by 8.0 ps to 88.6 ps where the
timer's check rises by 19.6 ps to 100.2 ps: ``write_timing_model`` takes
the derates into its hold arcs other than the timer does. Of the 334 top
registers whose paths into the partitions read under 8 ps of hold flat,
328 read between 2.7 and 10.0 ps below the views (median 7.5 ps) and six,
all into write-data pins, between 1.0 ps below and 6.7 ps above. Every
hold repair of the top (tree step, global route, routed ECO) works on the
views, so the flat miss was out of its sight. The paths of T22's -3.7 ps
and T23's -3.0 ps were not compared with these.

In the flat session, the 91 start registers of the misses (SDFHx1 in LVT)
swapped to RVT took the worst hold at FF from -3.9 to +0.03 ps and left
the setup across the boundary at SS unchanged (+32.0 ps). Their path
inverters are RVT already.

The final report's hook (flow/txa_top/final_hold.tcl, commit 071d6e3; the
comments of commit 1aff077 change no command) now gives every partition
input pin below FINAL_BOUNDARY_HOLD = 12 ps of hold on the views the next
slower flavour of the cells on its worst hold path, start register first,
keeping 10 ps of setup at the cell (ECO_SETUP_AFTER_HOLD) and the design's
worst setup and hold. The flavours share footprint and pins, so no cell
moves and no wire changes. The margin is the 10.0 ps read on T24 and 2 ps
for a layout that differs; it does not replace a view that times as the
partition does.

9 Run T25
=========

T25 is T24's fill database (commit 1b392dd on P24) with its final report
and GDS made again at commit 071d6e3 in the sign-off checkout (ORFS
``do-6_report do-gds`` at 12 threads, then the stage stamps recorded;
excerpts/flow_txa_top_t25.txt). The hook found 302 pins below 12 ps on the
views and swapped 305 start registers of stations 0, 2 and 3 from LVT to
RVT; six pins stay between 7.9 and 12.0 ps on the views, whose registers
were swapped and whose inverters have no slower flavour. Worst hold on the
flow's extraction went from +0.8 to +4.1 ps. The routing picture is byte
for byte T24's.

A trial of the same hook on a copy of the database, timed flat with the
flow's own extraction, read FF ``func`` hold +2.9 ps and SS ``func`` setup
+8.2 ps.

10 Sign-off and own checks of T25
=================================

``signoff run --record`` of T25 at commit 071d6e3
(excerpts/signoff_txa_top_t25.txt) is SIGNOFF PASS with 29 checks: setup
+13.8 ps at SS, hold +4.1 ps at FF (T24: +0.8 ps), cell area 7,522 um2,
power 326.06 mW with the partitions at 70.99 mW each. ``signoff run
--release`` at commit 1354246, with that record in runs/signoff.csv, is
SIGNOFF PASS with 30 checks, ``levels`` and ``record`` among them:
port-register skew 28.0 ps at SS, 26.1 ps at TT and 29.4 ps at FF, clock
slew 32.7 ps at TT, worst slew 302.6 ps at SS, IR drop 1.89% (VDD) and
1.83% (VSS), no router or DRC violation on its sampled windows. P24's
``signoff run --release`` on the GDS that the T24 make run merged again
(SHA-256 c0bbe0b6..., the GDS that T25 reads) is SIGNOFF PASS with 29
checks at commit 1354246 (excerpts/release_txa_subblock_p24_merged.txt).

On T25's record outputs and P24's release outputs
(excerpts/own_checks_t25.txt): placement check 13 of 13, scan shift 9 of
9 chains at the top, and

=====================================  ==============  ==============  ==============  ==============
Figure                                 T22             T23             T24             T25
=====================================  ==============  ==============  ==============  ==============
Flat ``clk`` insertion at SS           510.4 ps        559.6 ps        433.0 ps        433.0 ps
Boundary skew at SS                    98.2 ps         137.5 ps        79.5 ps         79.6 ps
Boundary skew at FF                    115.0 ps        87.6 ps         100.4 ps        100.4 ps
Flat timing, SS ``func`` setup         +6.6 ps         -22.6 ps        +9.2 ps         +8.2 ps
Flat timing, FF hold, both modes       -3.7 ps         -3.0 ps         -3.9 ps         +2.9 ps
``make flat-timing``                   2 of 4 pass     1 of 4 pass     2 of 4 pass     4 of 4 pass
=====================================  ==============  ==============  ==============  ==============

The worst flat hold at FF is station 0's ``map_register[74]`` into
``u_subblock0``'s ``ru_map[74]``, +2.9 ps. Flat setup at SS lost 1.0 ps
against T24 (+9.2 to +8.2 ps in ``func``; across the boundary +32.0 ps in
both); T25's worst is the input ``txv_data[27]`` into ``u_alloc.ready``,
whose input delay counts from the mean clock arrival that the flat session
finds, and T24's worst path and what moved it were not read. The boundary
skew stays over 30 ps at both corners (586 and 3,104 of 4,144 pairs), worst
from station 3's
``held_data[75]`` into ``u_subblock3``'s ``lane_data[75]``; the skew check
reads clock arrivals, which the swaps change only through the register
clock pins' loads. ``make port-budgets`` reads 71.0% on the write port and
146.5% on the lane, as on T24.

11 Not checked
==============

The views are written as before, with the derates that their writer takes
into the hold arcs short of the timer's own checks (section 8); how it
applies them was not read in its source, and the final hook's margin
covers what T24 showed, not a rule. The 1.0 ps of flat setup lost at SS
was not traced. The hand-off's flat excerpts of T25 were built after their script was
mended (commit 53427ee); those of earlier runs listed the first path
group's worst path of each group, not the worst.
The hook runs only at the final report: the tree step, global route and the
routed ECO still repair hold on the views alone. Trials A to G ran only to
the tree step or to global route, and none was routed.
