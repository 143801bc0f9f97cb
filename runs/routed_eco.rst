=====================
Routed ECO on run P5
=====================

1 Timing
========

The fill stage's ECO (``flow/common/eco.tcl``) extracted parasitics but
never read them back, so it timed the routed database without wire
parasitics. A probe session of the same kind on P5 read:

================================  ==================  ==================
Session                           SS setup / hold     FF setup / hold
================================  ==================  ==================
ECO as it was                     +44.0 / -26.6 ps    +196.8 / -25.8 ps
Extraction read back per corner   -602.7 / -804.3 ps  -42.0 / -589.3 ps
Sign-off                          -602.7 / -804.3 ps  -41.95 / -589.3 ps
================================  ==================  ==================

Read once for both corners, the SPEF put the fast corner 19 ps off
sign-off. The ECO now reads its extraction once per corner.

2 Route
=======

With its bounds raised so that it acts on P5, the ECO sized cells (setup
repair may not rebuffer on the routed database, RSZ-0074), added up to 101
hold buffers, legalized only the new and resized cells (405 cells, 57 um of
movement in all, 1.8 um at most) and removed the touched nets' wires. The
router's incremental pass then diverged in every trial:

======================================  =============  ==========================
Trial                                   Nets to route  Violations at 30% of the
                                                       first pass
======================================  =============  ==========================
No change                               0              66
Sizing and 101 hold buffers             874            597,194
The same, higher crossing cost          874            595,160
Sizing only (304 cells, no new cell)    674            598,736
======================================  =============  ==========================

The first of these ended at 1,774,319 violations, reported broken
connectivity on 1,007 nets, untouched ones among them, and crashed with
signal 11. New cells and the router's cost settings are therefore not the
cause: any rerouted net sets it off. ``ROUTED_ECO`` stays 0 at both levels,
and the ECO stops with an error rather than leave a database when its first
pass passes 10 violations per touched net; that guard has not been seen to
fire, because the router crashed first. Two ways remain untried: routing
every net again from the kept guides (a full detailed route), and holding
the untouched nets as special nets while the touched ones are routed.

3 Route from the kept global routes
===================================

Two more ways were tried on the routed databases of P8 and P9, in scratch
work folders at six threads, with the same repair and legalization as above.

The router's own schedule (``detailed_route`` with the untouched wires kept)
diverged in the same way as the stepped pass. On P8 (71 cells new, moved or
resized, 150 nets touched, 170 nets to route) it reached 791,778
violations at 30% of the first pass and 2,015,652 at its end, then reported
broken connectivity on untouched nets (``_00004_`` and onwards). On P9 (19
cells, 40 nets touched, 45 to route) it crashed with signal 11 after
``checkConnectivity break, net scan_out[6]``, a net that the ECO had not
touched. The router also printed 91 degenerate path segments
(``bp.y() >= ep.y()``) while it read the kept wiring. Keeping wires of a
routed database is therefore not usable with this router.

The ECO now removes the wires of every signal net once the incremental
global route has finished, and routes them all again from the global
routes, which keep the untouched nets' paths. On P9 this converged:

======================  ==================  ==================
P9                      Before the ECO      After the ECO
======================  ==================  ==================
SS setup / hold         -15.7 / +7.5 ps     +8.0 / +4.4 ps
FF setup / hold         +131.0 / -15.9 ps   +140.7 / -19.2 ps
Route violations        0                   0
Cells changed           (none)              19 (3 Vt swaps, 1 hold buffer)
Nets rerouted           (none)              27,988 (all signal nets)
Run time                (none)              1,955 s at six threads
======================  ==================  ==================

The route is clean and setup at SS is met. Hold at FF is not: the repair
stopped with RSZ-0064 at ``u_write_port.ru_map[61]``, whose enable comes
from the ``ctl_map_load`` port with a minimum input delay of 0, and it
inserted one buffer. The routed P9 that the sign-off judged was made with
``ROUTED_ECO = 0``, because the trial ended after that run. The ECO is
enabled in the next partition run, with delay cells on the RU map's load
pins for the hold left by the repair.

4 Run P10: the ECO in the flow
==============================

P10 is the flow of commit a6f8fc8 on the RTL of P9: the partition's
synthesis, placement, tree and route repeated P9 exactly at eight threads
(the ECO's first timing equals P9's to the tenth of a picosecond), and the
ECO ran in the fill stage with ``ROUTED_ECO = 1``. It now repairs slew and
capacitance first, and gives each endpoint that hold repair leaves short a
hold delay cell on its own load pin (the smallest that covers the miss at
FF, where setup at SS has room for the cell's slow delay).

==========================  ===================  ===================
P10                         Before the ECO       After the ECO
==========================  ===================  ===================
SS setup / hold             -15.7 / +7.5 ps      -13.4 / +26.6 ps
FF setup / hold             +131.0 / -15.9 ps    +140.6 / +1.1 ps
Slew pins (flow's limit)    2                    (repaired: 1 buffer)
Route violations            0                    0
Cells changed               (none)               24: 3 Vt swaps, 1 slew
                                                 buffer, 1 hold buffer,
                                                 4 HB4 delay cells
                                                 (``u_write_port.ru_map``
                                                 48, 52, 53, 56), and the
                                                 cells moved to legalize
                                                 them
Nets touched / rerouted     (none)               49 / 27,989 (all)
Run time                    (none)               1,808 s at eight threads
==========================  ===================  ===================

Hold at FF is met. Setup at SS is not: the repair reached +5.9 ps on its
own estimate, and routing every net again took it to -13.4 ps, where P9's
trial had gained 2 ps. Setup is now repaired to a margin of 25 ps
(``ECO_SETUP_MARGIN``). That ECO was run on P10's routed database in a
scratch folder as run P11 (below).

5 Run P11: a setup margin, and the delay cells' own cost
========================================================

P11 ran the ECO with ``ECO_SETUP_MARGIN = 25`` on P10's routed database in
a scratch folder (the flow of commit 5c7a1eb, five threads). Setup repair
reached +26.6 ps on its estimate (26 cells resized, 20 of them to a faster
Vt), and the route was clean again, but setup at SS ended at -15.4 ps
(FF hold +2.6 ps, 2,919 s). The worst paths were not those that the
repair had mended: they ended at ``u_write_port.ru_map[53]``, 52, 99, 56
and 108, where the ECO's hold delay cells stood. The HB4 cell behind
``ctl_ru_map[53]``, chosen from the Liberty's light-load delay at SS
(67 ps), took 103.7 ps on the path and used up its 94.1 ps of setup slack.
P10's miss at -13.4 ps had the same cells, so the reroute was not its
cause.

The delay cells are now sized on the timer: each starts as HB1 and grows
only while the endpoint's setup slack stays at 10 ps or more, and an
endpoint where even HB1 breaks setup keeps no cell. On P10's routed
database with its extracted parasitics, before any other repair, this
placed 16 cells (14 HB1, 2 HB2), took hold at FF from -15.9 to +0.1 ps,
and left the RU map's endpoints with 51 ps or more of setup slack.

6 Runs P12 and P13, and T10's ECO
=================================

Both ran in scratch folders on P10's routed database, with the delay cells
sized on the timer.

P12 (flow of commit aa55713, six threads, 2,618 s): HB3 cells at four RU
map endpoints, hold at FF +2.8 ps, setup at SS -6.6 ps. The hold repair
had put a BUFx2 (``hold10415``) on the 36 loads of ``ctl_map_load``'s net,
with 233.6 ps of slew, and the RU map's paths through it missed setup after
the reroute. Setup is now repaired again, by sizing, once the hold stage
has finished.

P13 (flow of commit 1402d5c, seven threads, 2,399 s): on its own
estimate before the route, setup +25.9 ps at SS and hold +3.0 ps at FF; 54
cells new, moved or resized and 116 nets touched; the router ended with no
violation in its own count, and the extraction read setup +4.3 ps at SS
and hold +1.1 ps at FF. P13 was finished in the project's build and judged
by a full ``signoff run --record`` (verdict lines in
excerpts/signoff_txa_subblock_p13.txt, routing picture
pictures/txa_subblock_p13_final.png): SIGNOFF FAIL, 23 checks passing.

==================  ==========================================================
Check               P13
==================  ==========================================================
slack               setup -1.2 ps at SS (one endpoint, ``ctl_map_load`` to
                    ``u_write_port.ru_map[24]``), hold met at every corner
electrical          pass: the ECO's slew repair cleared P9's two pins
routing             6,238 corner-spacing markers (804 on M2, 3,406 on M3,
                    2,028 on M4) and more in other rules, where P9's route
                    had none
drc                 418 M2.S.6 and 1,545 M3.S.6 corner-to-corner markers
lvs and drc         6 wires, vias or pins of the database missing from the
                    GDS (M2)
==================  ==========================================================

The router's own check does not see the corner-spacing rule that
sign-off applies, and the full reroute of every net from the kept global
routes leaves thousands of such corners, where the stage's own detailed
route (the same command, arguments and guides, in the route stage) left
none. The cause was not found then (section 7 gives it): the route stage differs
from the ECO session in the settings it erases before routing
(``erase_non_stage_variables route``), which the ECO keeps
(``KEEP_VARS = 1``). This is the third well-founded attempt at a routed
ECO on a routed database: stepped by hand (P5), with the untouched wires
kept (P8, P9) and with every net rerouted (P10 to P13). The ECO is off at
both levels (``ROUTED_ECO = 0``); its repair, delay cells and reports stay
in ``flow/common/eco.tcl``.

On the top, T10's ECO (flow of commit aa55713) read setup -32.4 ps at SS
and hold -41.4 ps at FF (894 endpoints) before the repair, resized 400
cells, added 544 hold buffers before the 1% cap and 82 delay cells, and
rerouted 51,315 nets with no violation in the router's count in 3,263 s.
Setup at SS then read -1,006.9 ps at ``u_subblock0/wr_data[340]``: the
delay cells of the partitions' input pins had been placed at the
partitions' origins (their south-west corners, ``getLocation`` of the
block), 186 um from the north pins that they drive, with 1.8 ns of slew.
They are now placed at the pin (commit 5490006). The ECO's database was
set aside, and T10 was finished with ``ROUTED_ECO=0`` on the command line
(reports/.../eco_status.txt says so).

7 The extraction rewrote the wires: P14 to P16
==============================================

Cause. The ECO extracted parasitics in its own session, before the repair
and again after the route, and wrote its database after the second
extraction. OpenROAD's DRC engine (``drt::check_drc``) on one 20 x 25 um
window (x 0 to 20 um, y 160 to 185 um) of P10's routed database, the
route stage's own and clean at sign-off, counted 26 markers when read
alone and 31,567 after an ``extract_parasitics`` in the same session
(10,000 shorts and 10,000 rect-only markers, the engine's cap, then min
area, spacing and corner spacing), among them signal wires shorted to the
M2 rails and the M6 straps. P13's written database counted 31,333 in the
same window. ORFS's own final report writes its database before it
extracts. So every routed-ECO trial since P5 ran on wires that its first
extraction had rewritten: the router's divergence with the untouched
wires kept (P5, P8, P9) started from them, and P13's full reroute, clean in
the router's count, was written after its closing extraction, which is
what sign-off's routing check, deck and GDS comparison then found.

Fix (commit 583562c). The ECO writes its database and extracts it in a
process of its own (``flow/common/eco_extract.tcl``), then reads the SPEF
back per corner; its session never extracts. ``ECO_REROUTE_ALL`` chooses
between routing every signal net again (1) and keeping the wires of the
nets that the repair did not touch (0).

Runs, on P10's routed database with the same repair as P13 (54 cells new,
moved or resized, 114 nets touched, 116 nets to route):

========================  ============  ============  ============  ==========
Run                       Route         Setup SS      Hold FF       Time
========================  ============  ============  ============  ==========
before (P10 routed)       0 markers     -15.7 ps      -15.9 ps
ECO repair, estimated                   +25.9 ps      +3.0 ps
P14: every net again,     20,834 ...    +2.8 ps       +2.3 ps       2,359 s
seven threads             4, 1, 1, 0
P15: untouched wires      846, 45, 30,  +1.7 ps       +3.0 ps       851 s
kept, seven threads       0 in four
                          passes
P16: as P15, eight        846, 45, 30,  +1.7 ps       +3.0 ps       935 s
threads, in the build     0
========================  ============  ============  ============  ==========

Setup and hold after the route are the ECO's own extraction (the same
RCX rules as sign-off). The same DRC window counted 23 markers on P14's
written database and 26 on P16's final one, as on P10's. Both ways now
converge; the flow keeps the untouched wires (``ECO_REROUTE_ALL = 0``),
which routes 116 nets instead of 28,038 and takes a third of the time. The routes
of the 116 touched nets still took 24 ps of the repair's setup margin at
SS (+25.9 to +1.7 ps), which is why the margin stays at 25 ps.

P16 was finished in the project's build and judged by a full ``signoff
run --record`` (excerpts/signoff_txa_subblock_p16.txt): 26 checks pass,
routing, drc and lvs among them, and the two slew pins are gone; setup at
SS reads -2.2 ps (5 of 10,220 endpoints, ``ctl_map_load`` to
``u_write_port.ru_map[24]``), hold at FF +5.6 ps. The data path is the
same in the ECO's timing and in sign-off's, to the picosecond; the input
budget is not. The port budgets count from the register clocked nearest
the mean arrival (``at_mean_arrival``), which the flow's written SDC had
frozen on the tree's placement estimate
(``g_bank[2].u_queue.g_entry[4].stored_data[117]``, 217.5 ps at SS), while
sign-off picks it on the extraction (``g_bank[1].u_queue.g_entry[0].stored_data[83]``,
221.4 ps): 3.9 ps. A session that read P16's SPEF and then the SDC again
read -2.6 ps at the same endpoint, hold +5.6 ps at FF.

The ECO now reads the SDC again after each extraction, and repairs,
routes and extracts in rounds (``ECO_ROUNDS``, two in the partition), a
second round only while a miss is left (commit 6a8de28). P17 (scratch,
four threads, on P10's routed database): before the repair setup -15.7 ps
at SS and hold -13.0 ps at FF on the SDC read again (sign-off read -15.7
and -12.7 ps on P9); the first round's repair sized or added 35 cells and
touched 79 nets, the router converged in three passes (764, 25, 0), and
the round's extraction read setup +5.5 ps at SS and hold +2.3 ps at FF, so
no second round ran (1,476 s).

On the top, T10's routed database with the untouched wires kept stopped
twice before the router's first pass with DRT-1231 (the ``SE`` pin of
``u_trunk.g_station[0].held_data[28]``, a station flop that the repair did
not touch, without an access point): once with the hold buffer cap raised
to 3% (1,451 cells new, moved or resized, 2,808 nets to route) and once at
the flow's 1% with OpenROAD's ``pin_access`` run on every instance first
(1,173 cells, 2,255 nets). The
cause is not known. Routing every signal net again converged on the same
database (T10's ECO in section 6), so the top keeps ``ECO_REROUTE_ALL =
1``, in one round for its run time (about 55 minutes at eight threads).

P18 is P17's ECO run in the project's build at eight threads, on the same
routed database; its ECO read the same figures (setup +5.5 ps at SS, hold
+2.3 ps at FF, 804 s). Its full ``signoff run --record``, with the
partition's two pending rows removed, ends **SIGNOFF PASS** with 28
checks passing (excerpts/signoff_txa_subblock_p18.txt): setup +5.5 ps at
SS, hold +2.6 ps at FF, no slew pin, routing, drc and lvs clean. Its
routing picture is pictures/txa_subblock_p18_final.png.

======================  ==============  ==============  ========  ===========
Partition               Setup SS        Hold FF         Slew      Route
                        (sign-off)      (sign-off)      pins      (sign-off)
======================  ==============  ==============  ========  ===========
P9/P10, no ECO          -15.7 ps        -12.7 ps        2         pass
P13, full reroute       -1.2 ps         met             0         fail
P16, kept wires         -2.2 ps         +5.6 ps         0         pass
P18, SDC read again     +5.5 ps         +2.6 ps         0         pass
======================  ==============  ==============  ========  ===========

Nets touched: P13 54 cells and 116 nets, then every net rerouted; P16 the
same repair with 116 nets routed; P18 35 cells and 79 nets touched, 81
nets routed.

8 DRT-1231, hold cells up the path, and RSZ-0074
================================================

DRT-1231. With the untouched wires kept, the top's ECO route stopped with
DRT-1231 (a pin without an access point) twice on T10 and once on T11, each
time on the scan-enable pin of an SDFHx1 whose nets the ECO had not
touched, and T11's fallback, a reroute of every net in the same session,
stalled at 260 violations. The round now reads the pin from its route's
log, removes the wires of every net of that pin's cell and routes again,
up to ``ECO_ACCESS_RETRIES`` times (2), and only then reroutes every net
(commit 71b01a7). It has not yet run: P19's ECO routed without a stop, and
T12's ECO stopped before its route (below). Its parsing and the cell lookup
were run on T11's log and database: the pin
``u_tagger.entry_data\[964\]$_DFF_P_/SE`` gives the cell and its nets
CLK, QN, D, SE and SI.

Hold cells up the path. A hold miss at a register whose D pin has too
little setup slack for a delay cell (T11's ECO left ``u_ingress.ready``
and ``closing`` at -29.8 ps of hold at FF with 22.5 and 30.3 ps of setup
at SS there) now takes a cell in front of a pin of its worst hold path,
from the startpoint's side, where the setup slack allows one (commit
66851e1). Run alone on T11's sign-off database and parasitics, with the
flow's SDC read after them, the hold-cell step placed 100 cells and one of
them up a path: ``u_ingress.closing`` went from -28.7 to -15.2 ps with an
HB1xp67 in front of the ``map_valid`` input buffer, and the worst hold at
FF from -41.9 to -15.2 ps, setup at SS unchanged at -99.2 ps. In the flow
the step runs only after ``repair_timing -hold``.

RSZ-0074. T12's ECO stopped in its setup repair with RSZ-0074 on net
``_02053_`` (closure_top.rst, section 7). Closing and reopening the
incremental global route, marking the net changed by connecting its pins
again, and holding its cells at their masters with dont_touch each
stopped on the same net. The cause is not known; the next step is to read
that net's global route in the routed database.

9 The top's ECO completes (T13, T14)
====================================

RSZ-0074. The setup repair's buffer removal was the move that failed:
with ``repair_timing -skip_buffer_removal`` (``ECO_KEEP_BUFFERS = 1`` in
the top's configuration) the same ECO on T12's routed database ran
through, from -66.2 ps at SS to +25.0 ps on its estimate, with 94 cells
resized (28 up, 66 to a faster threshold) and one pin swap. Net
``_02053_`` has three pins (the QN of
``u_alloc.u_map.commit_segment_taken[0]``, the SI of the next scan flop
and the buffer ``place11697``), and its guides in the routed database
join all three; the error came from the tree that the move builds of the
net after taking a buffer out, which the ECO does not need.

Hold after setup. In that first trial (scratch run e14) the hold cells
mended ``u_ingress.ready`` (-26.4 to +4.3 ps at FF, one cell at its D pin
and two up its path) and ``closing``, and the setup repair that follows
them, at the 25 ps margin, then sized up the path into
``u_ingress.beat_match`` and left hold at -15.8 ps at FF. The top now
repairs setup after the hold cells only to the 10 ps that the hold cells
keep (``ECO_SETUP_AFTER_HOLD``), and a hold miss left after it gets delay
cells once more (``ECO_HOLD_AFTER_SETUP``). Both default to the earlier
behaviour, so the partition's ECO is unchanged.

Route with the untouched wires kept. Trials e14 and e15 routed the
touched nets (1,276 and 2,167) with every other wire kept. Both stopped
with DRT-1231 in the router's second optimization pass at
``u_tagger.entry_data[964]/SE`` (T11's ECO stopped at the same pin);
after its wires were removed, the next attempt stopped at
``u_trunk.g_station[2].map_register[65]/SE``; after those too, e14's third
attempt held 552 violations from its second pass to its 64th (382 metal
spacing, 87 end-of-line keep-out, 67 shorts, 16 end-of-line spacing),
most of them between the clock nets of the tree's roots
(``clknet_0_*``) and the supply straps, and the ECO stopped on its
violation bound. Both SE pins belong to SDFHx1 flops whose nets the
repair had not touched; the first abuts a hold buffer of the global-route
repair. e15 was stopped in its third attempt.

Route of every net. The top's ECO now routes every signal net again from
the global routes (``ECO_REROUTE_ALL = 1``), in a session whose router has
not stopped before. T13 (scratch run e16, the ECO of this section with
the port clock balance of section 10 on T12's routed database) routed
50,758 nets in 56.9 minutes at eight threads, from 18,517 violations
after the first pass to none after the seventh. T14 (scratch run e17) is
T13 with wide wires on the scan crossings and routed the same way to no
violation in 61.4 minutes, at eight threads beside T13's sign-off.

===========================  ==================  ==================  ==================
ECO on T12's routed          before              T13, after          T14, after
database, flow extraction
===========================  ==================  ==================  ==================
setup at SS                  -66.2 ps            +9.0 ps             +8.9 ps
hold at FF                   -26.8 ps            +1.4 ps             +1.4 ps
route violations             0                   0                   0
cells new, moved or resized                      1,061               1,061
nets touched / routed                            2,160 / 50,758      2,176 / 50,742
run time                                         3,688 s             4,108 s
===========================  ==================  ==================  ==================

The repair added 537 hold buffers (``repair_timing -hold`` stopped at its
cap of 1% of the cells, with hold met on the estimate) for the 871 hold
endpoints that the clock balance's later groups left at FF.

10 Port clock balance in the ECO
================================

Sign-off holds every register on a port path (2,168 on the top) within
5% of the period, 44.6 ps, of the mean clock arrival of all registers at
each corner. On T12 the spine's groups lay from -42.8 to +47.4 ps of that
mean at SS in sign-off's own timing (the flow's extraction read each
group within 3 ps of it): the south taps and the spare gate early, north
tap 03 and station 0's gate late. The balance is set at the clock tree on
placement estimates. The ECO now measures it on its extraction before any
repair: for each spine tap or clock gate whose port registers lie more
than ``ECO_PORT_SKEW_TARGET`` (30 ps) from the mean, it adds a spine delay
buffer in front of the group's pin or takes one of the group's own out,
choosing the count (at most two more) that brings those registers nearest
the mean at both corners, with the delay buffer's delay read on the
extraction (28.6 ps late at SS, 15.2 ps early at FF). On T12:

=============================================  =========  =======  ===========  ======
Group                                          port       buffers  worst        change
                                               registers           before
                                                                   (flow)
=============================================  =========  =======  ===========  ======
``spine_tap_north03``                          7          4        49.5 ps      -2
``u_ingress.u_spare_gate``                     520        2        46.1 ps      +1
``spine_tap_south0``                           130        0        44.9 ps      +1
``spine_tap_south1``                           386        1        49.3 ps      +1
``spine_tap_south2``                           388        1        43.2 ps      +1
``u_trunk.g_station[0].u_station_gate``        2          1        61.7 ps      -1
six more groups (north00, 01, 10, 11, south3,  2 to 519   1 to 4   11.0 to      kept
the head gate)                                                     27.5 ps
=============================================  =========  =======  ===========  ======

The changed clock nets are routed with the touched nets. Sign-off then
read port-register skew within its limit at every corner on T13 and T14
(closure_top.rst, section 8).
