================
Hamster-TXA runs
================

1 Run table
===========

Each flow run that decided something is listed below, with a record of its
own where one exists. Timing is at SS (0.63 V, 100 C) in the ``func`` mode
with 5% derates and 27 ps of setup uncertainty, on ideal clocks before the
clock tree. Hold is the worst of SS and FF. Overflow comes from a trial
global route of the placed database. Area is standard-cell area, taps
included, macros and the partitions excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - txa_subblock, depth 6
     - detailed placement
     - +15.6
     - 0
     - +11.4 (SS)
     - 0
     - not routed
     - 4,171
     - placement_first.rst
   * - P2
     - txa_subblock, depth 5
     - detailed placement
     - +20.0
     - 0
     - -11.9 (FF)
     - not run
     - not routed
     - 3,655
     - placement_first.rst
   * - T1
     - txa_top
     - global placement
     - -46.3
     - -7,617
     - not run
     - 1,035 (first netlist)
     - not routed
     - not measured
     - placement_first.rst
   * - T2
     - txa_top
     - detailed placement
     - +14.8
     - 0
     - -0.9 (FF)
     - not run
     - not routed
     - 6,408
     - placement_first.rst

   * - P3
     - txa_subblock, depth 5
     - detailed placement, chains stitched
     - +30.9
     - 0
     - +8.2 (SS)
     - not run
     - not routed
     - 3,638
     - scan_stitch.rst
   * - T3
     - txa_top
     - detailed placement, chains stitched
     - +3.3
     - 0
     - +8.6 (SS)
     - not run
     - not routed
     - not measured
     - scan_stitch.rst
   * - P4
     - txa_subblock, depth 5
     - detailed routing, stopped at the 43rd iteration
     - -4.9 (after the tree, estimated)
     - -8.9
     - +1.7 (SS and FF)
     - 0
     - 4 to 7 (from the sixth iteration on)
     - 4,212
     - full_pass.rst
   * - T4
     - txa_top
     - global routing, stopped
     - -12.9 (after the tree, estimated)
     - -85.4
     - -3.8 (SS and FF)
     - 1,255 to 6,029 gcells
     - not routed
     - not measured
     - full_pass.rst
   * - P5
     - txa_subblock, depth 5
     - GDS, full sign-off (FAIL, every miss listed)
     - -602.7
     - -176,695
     - -804.3 (SS)
     - 0
     - 4 after routing; deck clean on 46 sampled windows
     - 4,212
     - full_pass.rst
   * - T5
     - txa_top
     - GDS, full sign-off (FAIL, every miss listed)
     - -237.1
     - -2,564
     - -264.8 (FF)
     - 0
     - 0 after routing; 36,426 deck markers on 276 sampled windows
     - 7,479
     - full_pass.rst
   * - T6
     - txa_top, trial of the grid's via stacks
     - GDS; drc, ir, slack, clocks, electrical and routing only
     - -257.1
     - -2,963
     - -146.9 (FF)
     - 0
     - 0 after routing; deck passed on 276 sampled windows
     - not measured
     - full_pass.rst

   * - P6
     - txa_subblock, load enables
     - global route, stopped in its hold repair
     - -9.8 (global route)
     - not measured
     - -165.5 (scan inputs, repair at global route)
     - 0
     - not routed
     - 4,639 (57.4%, after the tree)
     - partition_clock.rst
   * - P7
     - txa_subblock, load enables, new tree
     - GDS, full sign-off (FAIL: ir, and stale pending rows)
     - -53.8
     - -6,383
     - +3.6 (FF)
     - 0
     - 0 after routing; deck clean on 46 sampled windows
     - 4,551 (56.3%)
     - partition_clock.rst
   * - P8
     - txa_subblock, M5 pairs every 2.7 um, repair margins
     - GDS, full sign-off (OPEN: slack, routing)
     - -10.1
     - -27.8
     - -12.6 (FF)
     - 0
     - 1 after routing; deck clean on 46 sampled windows
     - 4,610 (57.0%)
     - partition_clock.rst
   * - P9
     - txa_subblock, assertion fix (new netlist), strap file
     - GDS, full sign-off (FAIL: electrical, record; OPEN: slack)
     - -15.7
     - -134.0
     - -12.7 (FF)
     - 0
     - 0 after routing; deck clean on 46 sampled windows
     - 4,321 (53.4%)
     - routed_eco.rst
   * - T7
     - txa_top, on P7's final views
     - GDS; sign-off without a closing verdict (the partition's views changed under it)
     - -52.1
     - -225.1
     - -9.3 (FF)
     - 0
     - 0 after routing
     - not measured
     - closure_top.rst

   * - T8
     - txa_top, on P8's final views, repair margins
     - GDS, full sign-off (OPEN: gatesim, slack, clocks, electrical, levels)
     - -104.7
     - -6,216
     - -5.7 (FF)
     - 0
     - 0 after routing; deck clean on 265 sampled windows
     - not measured
     - closure_top.rst
   * - P10
     - txa_subblock, P9's flow with the routed ECO on
     - GDS, ECO's extraction only
     - -13.4 (ECO), -15.7 (routed)
     - -179.7 (ECO)
     - +1.1 (FF, ECO)
     - 0
     - 0 in the router's count
     - not measured
     - routed_eco.rst
   * - P11
     - txa_subblock, P10 routed, ECO with a 25 ps setup margin (scratch)
     - ECO's route
     - -15.4
     - -70.2
     - +2.6 (FF)
     - 0
     - 0 in the router's count
     - not measured
     - routed_eco.rst
   * - P12
     - txa_subblock, P10 routed, delay cells sized on the timer (scratch)
     - ECO's route
     - -6.6
     - -16.6
     - +2.8 (FF)
     - 0
     - 0 in the router's count
     - not measured
     - routed_eco.rst
   * - P13
     - txa_subblock, P10 routed, setup repaired after hold
     - GDS, full sign-off --record (FAIL: routing, drc, lvs)
     - -1.2
     - -1.2
     - met
     - 0
     - 6,238 corner-spacing markers at sign-off
     - 4,243 (cell area)
     - routed_eco.rst
   * - T10
     - txa_top on P10's views, channels closed below M7
     - GDS without the ECO; not judged by sign-off
     - -32.4
     - -923.9
     - -41.4 (FF)
     - 0
     - 0 after routing
     - not measured
     - closure_top.rst
   * - P14
     - txa_subblock, P10 routed, ECO extracting apart, every net rerouted
     - ECO's route (scratch)
     - +2.8
     - 0
     - +2.3 (FF)
     - 0
     - 0 in the router's count
     - not measured
     - routed_eco.rst
   * - P15
     - txa_subblock, P10 routed, ECO extracting apart, untouched wires kept
     - ECO's route (scratch)
     - +1.7
     - 0
     - +3.0 (FF)
     - 0
     - 0 in the router's count
     - not measured
     - routed_eco.rst
   * - P16
     - txa_subblock, as P15 at eight threads, in the build
     - GDS, full sign-off --record (SIGNOFF FAIL on a stale pending row; slack open)
     - -2.2
     - -6.6
     - +5.6 (FF)
     - 0
     - pass
     - 4,243 (cell area)
     - routed_eco.rst
   * - P17
     - txa_subblock, P10 routed, ECO reading the SDC again, in rounds
     - ECO's route (scratch)
     - +5.5
     - 0
     - +2.3 (FF)
     - 0
     - 0 in the router's count
     - not measured
     - routed_eco.rst
   * - P18
     - txa_subblock, as P17 at eight threads, in the build
     - GDS, full sign-off --record: SIGNOFF PASS
     - +5.5 (sign-off)
     - 0
     - +2.6 (FF)
     - 0
     - pass
     - 4,242 (cell area)
     - routed_eco.rst
   * - T11
     - txa_top on P18's views, wide clock leaves split, hold margin 10 ps
     - GDS without its ECO (its fallback reroute stalled at 260 violations), full sign-off --record (FAIL: levels)
     - -99.2
     - -4,090 (ECO's extraction)
     - -41.6 (FF)
     - 0
     - pass
     - 7,932 (cell area)
     - closure_top.rst
   * - P19
     - txa_subblock rebuilt from synthesis by make signoff-subblock in a clean checkout of commit 71b01a7
     - GDS, full sign-off: SIGNOFF PASS, the figures of P18 (views byte-equal but for the GDS's timestamps; excerpts/signoff_txa_subblock_p19.txt)
     - +5.5 (sign-off)
     - 0
     - +2.6 (FF)
     - 0
     - pass
     - 4,242 (cell area)
     - closure_top.rst
   * - T12
     - txa_top on P18's views, no gate cloning after global route, registers on wide tap leaves split
     - GDS without its ECO (RSZ-0074 in its setup repair), full sign-off --record (FAIL: a stale pending row of levels, which passes)
     - -66.2 (sign-off)
     - -4,171 (ECO's extraction)
     - -26.9 (FF)
     - 0
     - pass
     - 7,723 (cell area)
     - closure_top.rst
   * - T13
     - T12's routed database with the routed ECO of commit 6b29343 (port clock balance, every net routed again), thin scan crossings
     - GDS, full sign-off --record in a scratch folder (open only in electrical: 4 slew pins)
     - +10.4 (sign-off)
     - 0
     - +2.4 (FF)
     - 0
     - pass
     - 7,825 (cell area)
     - closure_top.rst, routed_eco.rst
   * - T14
     - T13 with wide wires on the scan crossings
     - GDS, full sign-off --record (open only in electrical: 3 slew pins on scan crossings; excerpts/signoff_txa_top_t14.txt)
     - +11.7 (sign-off)
     - 0
     - +2.3 (FF)
     - 0
     - pass
     - 7,825 (cell area)
     - closure_top.rst, routed_eco.rst
   * - P20
     - txa_subblock rebuilt from synthesis by make signoff (14 threads) in a clean checkout of commit 2f68538
     - GDS, full sign-off: SIGNOFF PASS, 28 checks; signoff run --release: SIGNOFF PASS, 29 checks (excerpts/signoff_txa_subblock_p20.txt, release_txa_subblock_p20.txt)
     - +5.5 (sign-off)
     - 0
     - +2.6 (FF)
     - 0
     - pass
     - 4,242 (cell area)
     - closure_top.rst
   * - T15
     - txa_top by the same make signoff on P20's views: crossings on columns clear of the M7 straps, south crossings above the band's first flop, routed ECO
     - GDS, full sign-off (FAIL: slack, clocks and electrical, through one clock repeater net and three north scan crossings; excerpts/signoff_txa_top_t15.txt)
     - +3.3 (sign-off)
     - 0
     - +1.6 (FF)
     - 0
     - pass
     - 7,815 (cell area)
     - closure_top.rst
   * - T16
     - txa_top of commit 9e1f029 on P20's views: clk over the spine's hub, far tree loads rebuilt, scan crossings in the row's gaps
     - global route (stopped in detailed routing once read; two faults found there, fixed for T17)
     - +5.1 (global route)
     - 0 (global route)
     - -10.8 (SS, global route)
     - 0
     - not routed
     - not measured
     - closure_top.rst
   * - T17
     - txa_top of commit 5ac3e75 on P20's views: T16's changes, the spine's trunk east of the hub, scan crossings in the channels only
     - GDS with its routed ECO; SIGNOFF FAIL in slack, levels and record (excerpts/eco_txa_top_t17.txt, excerpts/signoff_txa_top_t17.txt, pictures/txa_top_t17_routed.png)
     - -19.5 (sign-off)
     - -60.2 (sign-off)
     - +3.0 (FF)
     - 0
     - 0 route violations
     - 7,702 (sign-off)
     - closure_top.rst
   * - T18
     - txa_top: T17's fill database after the routed ECO's second round, which keeps the untouched wires (commit 097ffcc, run by hand)
     - GDS; SIGNOFF PASS with --release (excerpts/release_txa_top_t18.txt) (excerpts/eco_txa_top_t18.txt, pictures/txa_top_t18_routed.png)
     - +25.7 (sign-off)
     - 0
     - +3.1 (FF)
     - 0
     - 0 route violations
     - 7,703 (sign-off)
     - closure_top.rst
   * - T19
     - txa_top: T17's placement through the tree stage with the far balance (commit 9d56a7f)
     - global route (not routed)
     - +5.6 (global route)
     - 0 (global route)
     - +10.0 (SS, global route)
     - 0
     - not routed
     - not measured
     - closure_top.rst
   * - P21
     - txa_subblock at REORDER_DEPTH 7 with two-write entry loads, make signoff (12 threads) in a clean checkout of commit 3e5d075
     - routed, fill stage (routed ECO skipped as out of bounds); stopped there (excerpts/flow_txa_subblock_p21.txt, pictures/txa_subblock_p21_worst_path.png)
     - -266.8 (routed, ECO's extraction)
     - -15,078.5
     - -40.0 (FF)
     - 0
     - 0 route violations
     - 4,819 at placement (59.6% of the free core)
     - fill_floor.rst
   * - P22
     - txa_subblock at REORDER_DEPTH 6 with two-write entry loads, make signoff (12 threads) in a clean checkout of commit 6047e63 beside the locked limits
     - GDS with its routed ECO, full sign-off: SIGNOFF FAIL in electrical (8 pins over the slew limit at FF by up to 5.6 ps) and record (runs/signoff.csv then held P20's figures) (excerpts/signoff_txa_subblock_p22.txt, excerpts/flow_txa_subblock_p22.txt, pictures/txa_subblock_p22_final.png)
     - +1.5 (sign-off)
     - 0
     - +3.7 (FF)
     - 0
     - 0 route violations
     - 4,619 (sign-off cell area; 58.1% of the free core)
     - fill_floor.rst
   * - P23
     - txa_subblock: P22's netlist through layout again by make signoff-subblock (12 threads) at commit c9f1f19, the routed ECO's slew repair at a 10% margin
     - GDS with its routed ECO, full sign-off; signoff run --release at commit 11b99aa: SIGNOFF PASS, 29 checks (excerpts/release_txa_subblock_p23.txt, excerpts/signoff_txa_subblock_p23.txt, excerpts/flow_txa_subblock_p23.txt, pictures/txa_subblock_p23_final.png)
     - +6.8 (sign-off)
     - 0
     - +3.7 (FF)
     - 0
     - 0 route violations
     - 4,619 (sign-off cell area; 58.1% of the free core)
     - fill_floor.rst
   * - P24
     - txa_subblock of commit 433f54b from synthesis, make flow-top-final at 12 threads: BUFx8 leaves, branch buffers at their loads, SRAM clocks one branch up, the mended routed ECO
     - GDS with its routed ECO, full sign-off; signoff run --record SIGNOFF PASS, 28 checks; signoff run --release at commit 61ced3e: SIGNOFF PASS, 29 checks (excerpts/signoff_txa_subblock_p24.txt, excerpts/release_txa_subblock_p24.txt, excerpts/flow_txa_subblock_p24.txt, excerpts/own_checks_p24.txt, pictures/txa_subblock_p24_final.png)
     - +2.6 (sign-off)
     - 0
     - +3.9 (FF)
     - 0
     - 0 route violations
     - 4,504 (sign-off cell area; 56.7% of the free core)
     - depth6_layouts.rst
   * - T20
     - txa_top of commit 6047e63 on P22's views, by the same make signoff
     - global route; stopped in detailed routing at the end of the session
     - +5.3 (global route)
     - 0 (global route)
     - -7.7 (FF, global route, one endpoint)
     - 0
     - not routed
     - not measured
     - fill_floor.rst
   * - T21
     - txa_top of commit 3f133cf on P23's views, make flow-top-final at 12 threads
     - GDS; routed ECO ended by its guard on dropped wires and discarded, so finished without it
     - -53.7 (routed, before the ECO)
     - -3,393
     - -2.7 (FF)
     - 0
     - 0 after routing
     - not measured
     - fill_floor.rst
   * - T22
     - txa_top of commit c67e014 on P23's views (P23 built again), make flow-top-final at 12 threads
     - GDS, full sign-off (FAIL: clocks, electrical; listed)
     - +11.1
     - 0
     - +2.4 (FF)
     - 0
     - 0 after routing; deck clean on 265 sampled windows
     - 7,663
     - fill_floor.rst
   * - T23
     - txa_top of commit 433f54b on P24's views, make flow-top-final at 12 threads, the mended routed ECO (clock slew, measured balance, closing slew round)
     - GDS, full sign-off; signoff run --record judged every check (failing only on T22's stale pending rows); signoff run --release at commit 2a34a40: SIGNOFF PASS, 30 checks (excerpts/signoff_txa_top_t23.txt, excerpts/release_txa_top_t23.txt, excerpts/flow_txa_top_t23.txt, excerpts/own_checks_t23.txt, pictures/txa_top_t23_routed.png)
     - +3.3
     - 0
     - +4.3 (FF)
     - 0
     - 0 after routing; deck clean on its sampled windows
     - 7,485
     - depth6_layouts.rst
   * - T24
     - txa_top of commit 1b392dd on P24's views (P24 kept), make flow-top-final at 12 threads: branch nets of the gated trees split by place; final report and GDS again at commit 6ca19b0 with the final slew swap
     - GDS, full sign-off; signoff run --record at commit 6ca19b0 passes 28 checks and fails levels (the partition's GDS merged again, its own run no longer matching); signoff run --release at commit 493ea67 passes 29 and fails record (the recorded power was the top's own); flat insertion 433.0 ps at SS (excerpts/flow_txa_top_t24.txt, excerpts/signoff_txa_top_t24.txt, excerpts/own_checks_t24.txt, excerpts/tree_trials_t23.txt, pictures/txa_top_t24_routed.png)
     - +13.8
     - 0
     - +0.8 (FF)
     - 0
     - 0 after routing; deck clean on its sampled windows
     - 7,522
     - station_tree.rst
   * - T25
     - T24's fill database (txa_top of commit 1b392dd on P24's views) with its final report and GDS made again at commit 071d6e3: 305 start registers of paths into the partitions swapped from LVT to RVT for 12 ps of hold on the views (final_hold.tcl)
     - GDS, full sign-off; signoff run --record at commit 071d6e3: SIGNOFF PASS, 29 checks; signoff run --release at commit 1354246: SIGNOFF PASS, 30 checks; make flat-timing 4 of 4 pass, FF hold +2.9 ps (excerpts/boundary_hold_t24.txt, excerpts/flow_txa_top_t25.txt, excerpts/signoff_txa_top_t25.txt, excerpts/own_checks_t25.txt, excerpts/handoff_sources_p24_t25.txt; the routing picture is pictures/txa_top_t24_routed.png, byte for byte)
     - +13.8
     - 0
     - +4.1 (FF)
     - 0
     - 0 after routing; deck clean on its sampled windows
     - 7,522
     - station_tree.rst

Runs P4 and T4 have propagated clocks after the tree, not the ideal clocks
of the earlier rows. P5 and T5 give sign-off's timing on its extracted
parasitics; the area of P5 is the plan's utilization area, as for P4, and
that of T5 is sign-off's cell area.

The reorder-depth study (reorder_depth.rst) ran synthesis and the bench
only.

Run P9's routed layout is pictures/txa_subblock_p9_final.png, drawn from its
routed database (5_route.odb, which its final database copies while the ECO
is off), and its sign-off verdicts are excerpts/signoff_txa_subblock_p9.txt.
