# Hamster-TXA

Hamster-TXA is the transmit tone assembler of a Wi-Fi 7 access-point chip,
implemented in ASAP7 at 1.12 GHz. It takes constellation points from the
mapper at four tones per cycle, places each on its OFDM tone in a
double-buffered tone grid of 4,096 tones, and reads the grid out to the
spatial mapper on four lanes, one per 80 MHz subblock, inserting pilots,
zeroing nulls and punctured subchannels and applying the per-20 MHz phase
rotation. The top level `txa_top` holds the allocation unit, ingress tagger,
legacy-field generator, symbol controller, ring node and pass-through
registers; the partition `txa_subblock`, placed four times, holds one
subblock's tone grid in eight 256x128 SRAMs with its crossbar, reorder queues
and read datapath.

![Top level routed, run T18 (T17 of commit 5ac3e75 with the routed ECO's second round of commit 097ffcc)](runs/pictures/txa_top_t18_routed.png)

## Targets and results

**Both levels are signed off.** `txa_subblock` run P20 and `txa_top` run
T18 are SIGNOFF PASS with `signoff run --release`, each from a checkout
beside the locked limits: the partition with 29 checks
(runs/excerpts/release_txa_subblock_p20.txt; a plain `signoff run` passed
again on the GDS that the top merges, which the flow had written anew with
new dates, runs/excerpts/signoff_txa_subblock_p20_gds_again.txt), the top
with 30 checks, levels and the lock among them
(runs/excerpts/release_txa_top_t18.txt). P20 was built by one `make
signoff` in a clean checkout of commit 2f68538. T18 is not the product of
one `make` from a clean checkout: it is T17, the top of commit 5ac3e75
built on P20's views, whose routed ECO ran one round, followed by the
ECO's second round of commit 097ffcc run by hand on T17's fill database
(runs/closure_top.rst, sections 11 to 13). runs/signoff.csv holds P18's
and T18's figures from `signoff run --record`. The project's own clock and
flat-timing targets are not met (below). Release 1.0 has not been made.

The table gives each target against the latest measured figure: P20's
and T18's unless a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fill, EHT data symbols | at least 3.6 tones/cycle | 3.991 | `signoff run`, bench `test=workload` |
| Tone latency, no start held | at most 14 cycles | 12 | `signoff run`, bench `test=latency` |
| Receive latency | exactly 3 cycles | 3 | `signoff run`, bench |
| Bench runs | all pass | all pass at both levels | `signoff run`, P20 and T18 |
| Coverage, lines / branches, top / partition | 90% / 90% | 99.71% / 99.55% and 100% / 100% | `signoff run`, exclusions with reasons in the configurations |
| Mutants caught, all / control, top | 85% / 70% | 93.3% / 90% | `signoff run`; survivors in tb/README |
| Mutants caught, all / control, partition | 85% / 70% | 96.7% / 90% | `signoff run`, P20 |
| Partition cells, synthesis | about 22,000 (limit 44,000) | 24,470 | `signoff run`, P20 |
| Top cells of its own, synthesis | about 17,000 (limit 34,000, synthesis 1.5 times) | 37,120 (by unit in the specification, section 15.8) | `signoff run`, T18 |
| Setup / hold, partition | met | +5.5 ps at SS / +2.6 ps at FF | `signoff run`, P20 |
| Setup / hold, top | met | +25.7 ps at SS / +3.1 ps at FF | `signoff run`, T18 |
| Clock slew and port-register skew, partition | 60 ps / 44.6 ps | 28.2 ps at TT / 39.7 ps at SS | `signoff run`, P20 |
| Clock slew and port-register skew, top | 60 ps / 44.6 ps | 36.1 ps / 31.3 ps | `signoff run`, T18 |
| `clk` insertion at SS, partition / flat | 250 / 450 ps | 245.1 ps / 553.0 ps (flat listed; 376.5 ps at FF) | `make check-clock` on the sign-off outputs of P20 and T18 |
| Skew between registers across a boundary | at most 30 ps | 114.6 ps at SS, 142.6 ps at FF (listed) | `make check-clock`, P20 and T18 |
| Flat timing, SS and FF, `func` and `shift` | met | setup -15.1 ps at SS in `func`, one path across the boundary; hold -4.5 ps at FF across the boundary (TNS -52.2 ps); met inside each level (listed) | `make flat-timing`, P20 and T18 |
| Slew, top | 320 ps | no pin over | `signoff run`, T18 |
| Static IR drop, partition / top | 0.8% / 2.2% | 0.66% / 1.92% | `signoff run`, P20 and T18 |
| Detailed-route violations, partition / top | none | 0 / 0 | `signoff run`, routing, P20 and T18 |
| DRC, partition / top | clean | clean on 46 of 228 sampled windows / clean on 265 of 1,323 sampled windows | `signoff run`, drc, P20 and T18 |
| LVS, equivalence, gate-level simulation | pass | pass at both levels | `signoff run`, P20 and T18 |
| Power, partition / top | reported | 72.0 / 330.2 mW (the top with its four partitions) | `signoff run`, P20 and T18 |
| Partition utilization, routed | 52% within 2 points | 53.5% | `scripts/check_placed.tcl` on P20 |
| SLVT cells, partition / top | at most 28% | 24.1% / 7.4% | `scripts/check_placed.tcl` on P20 and T18 |
| Die area, partition / top | at most 20,520 / 125,510 um2 | 20,517 / 125,503 um2 | `signoff run`, goals |
| Outline | about 2:1, long side west to east | 482.184 x 260.28 um, 1.85:1 | `scripts/check_placed.tcl` on T18 |
| Scan shift, every chain | all pass | partition 8 of 8, top 9 of 9 | `make scan-sim` on P20's and T18's final databases |
| Four-state reset check | no unknown control output | pass | `make fourstate`, in CI |

## Status

RTL freeze was declared at commit a28d0b8. Since then the RTL changed
three times, each with its reason in its commit: the unread partition
input `wr_last` was removed with the top flops that drove it (09c063e), the
partition's 21 clock gates were replaced by load enables, which took its
`test_mode` pin (d8520ec), and the bank queue's read-after-write assertion
waits for the first reset (c15bd0a, after T8's gate-level failure). Each
change had a fresh review, and its findings are rows of
doc/design_review.rst. The history of the runs is in runs/runs.rst and
the run records beside it.

Latest work on the top (runs/closure_top.rst, sections 11 to 14):
- T17 (commit 5ac3e75) removed T15's two causes of failure, the tree
  repeater on station 3's gated tree and the scan crossings up the gaps
  of the partition row. Its sign-off failed only in setup (-19.5 ps at
  SS behind `txv_valid`) and in levels, since the flow had written the
  partition's GDS again (same layout, new dates) after P20's own
  sign-off; that sign-off was run again on the present GDS and passes.
- The routed ECO now keeps every untouched wire in its rounds after the
  first (commit 097ffcc). On T17 the first round's reroute of every net
  had taken the repaired setup from +6.0 to -16.8 ps; the second round
  (T18) routed only the 177 nets it touched and read +25.7 ps, which
  sign-off confirmed.
- `make clock-leaves` showed why flat insertion and boundary skew miss:
  81 of station 3's 680 registers hang below the two nets that the tree
  stage's far-load pass rebuilt and are clocked about 150 ps after the
  rest. The tree stage now hangs each rebuilt chain where its registers
  meet the rest of their gated tree (commit 9d56a7f). Judged at global
  route on T17's placement (T19): station 3's latest register 490.9 ps
  against 592.2 ps on global-route parasitics, the tree stage's hold
  buffers 932 against 2,734, setup and hold unchanged. T19 was not routed,
  and no routed top has this change yet.

Closed:
- Specification, interface specification and review record (doc/).
- RTL of both levels, reference model, test cases and self-checking bench;
  all bench runs pass at both levels, with coverage and mutants in CI.
- Sign-off of both levels: P20 and T18 are SIGNOFF PASS with `--release`.
- The routed ECO at both levels (runs/routed_eco.rst), with the top's
  second round that keeps the untouched wires.
- The top's power grid: sign-off's ir passes against 2.2% since T7 (T5
  read 4.47%), with the drop maps of T5 and T6 in runs/pictures.
- Scan chains stitched by location, checked by the placement check and a
  gate-level shift simulation of every chain, on P20 and T18.
- Four-state reset check in Icarus.
- `make signoff` end to end from a clean checkout (P20 and T15, commit
  2f68538), and `make handoff` and `make pin-orders` on final databases;
  the pin orders in doc/pins are T17's (T18 keeps its pins).
- Both fixed latencies in simulation: tone latency 12 cycles (at most 14)
  and receive latency 3 cycles on the RTL, and the bench's latency case on
  the final netlists in sign-off's gate-level runs (doc/interface.rst,
  section 2.6).
- The project's own checks: placement and settings, clock insertion and
  boundary skew, flat timing with its bad-input test, the clock gate
  report of a clock-tree database, and the clock-leaves report.

Open (each miss stands in signoff/pending with its figure and cause):
- Flat insertion (553.0 ps at SS against 450 ps) and boundary skew (114.6
  ps at SS, 142.6 ps at FF, against 30 ps) on P20 and T18, behind station
  3's split tree. The fix (commit 9d56a7f) is judged at global route only,
  where the top's latest register still reads 497.2 ps and the copies'
  latest 480.3 ps (T17); the partition's own port registers spread from
  162.5 to 235.7 ps at SS, so the boundary skew cannot close from the top
  alone.
- Flat timing on P20 and T18 (`make flat-timing`): setup -15.1 ps at SS
  in `func` on one path across the boundary, launched from station 3's
  late branch (`held_rotation[0]` into `u_subblock3`), and hold -4.5 ps at
  FF across the boundary (TNS -52.2 ps, stations 1 and 3 into the write
  ports), where the top's sign-off on the partition's views reads +3.1 ps.
  Inside each copy the flat slacks equal the partition's own within
  0.3 ps, and `shift` passes at SS.
- The port budgets are still those set from P5 and T5: `make
  port-budgets` on T18 reads the clock split again (write port 84.9%, lane
  149.3% of the period), not logic, so they were not set again.
- Release 1.0: `make signoff` from a clean checkout of a release commit
  has not been run since commit 2f68538, and T18 is not a product of one.
  The hand-off views and the integration notes are from P20 and T18
  (doc/integration.rst); the release run will write them again.
- Known mutant survivors are listed with their reasons in tb/README.

## Using the repository

The tools come with the machine: Verilator, Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3, and
the sign-off command `signoff`, which judges the design. Only a `signoff`
verdict of SIGNOFF PASS counts as signed off.

The test command is `make check` (what `.ci/run` calls). It runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
four-state reset check, the partition through placement with `signoff run
--early` and the placement check with its bad-input test, and the top's early
sign-off on its netlist, synthesized against views of the placed partition.

| Target | What it does |
|---|---|
| `make check` | The continuous-integration checks |
| `make lint` | Verilator lint of the whole RTL |
| `make cases` | Regenerates tests/cases/ from the reference model |
| `make flow-subblock-final` | Partition to GDS |
| `make flow-subblock-views` | Partition's abstract, timing views of each corner and GDS in build/flow/txa_subblock/views |
| `make flow-top-final` | Top to GDS on the partition's views |
| `make signoff` | Both levels to GDS, `signoff run` of each, then the project's own checks |
| `make scan-sim`, `make scan-sim-test` | Scan shift simulation of every chain, and its broken-chain test |
| `make check-clock`, `make flat-timing`, `make flat-timing-test` | Clock insertion and boundary skew, and flat timing, on sign-off outputs; the flat session's bad-input test |
| `make clock-leaves` | The top's registers grouped by the buffer that clocks them, with their clock arrivals at SS, flat, on sign-off outputs (a report) |
| `make port-budgets` | The outside's share of the period at each partition pin, flat, at SS (a measurement, with no verdict) |
| `make flow-subblock-picture`, `make flow-top-picture` | Placement and routing pictures of the final databases |
| `make power-sources` | Writes signoff/txa_top.power.toml (bump feed points) from the top's floorplan |
| `make handoff`, `make handoff-flat` | Integration views of both levels from their final databases in build/handoff (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode), and flat timing excerpts from `make flat-timing` |
| `make pin-orders` | Edge pin orders of the final databases in doc/pins/ |

Each flow stage is kept while the content of its inputs is unchanged
(scripts/flow_stamp.py), so a fresh checkout over an old build does not run
the flow again.

`build/` is scratch; it may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL: rtl/subblock/ for the partition, rtl/top/ for the top, rtl/common/ for wrappers |
| tb/ | Top-level testbench |
| model/ | Reference model and the generator of tests/cases/ |
| tests/cases/ | Generated bench cases |
| flow/ | SDC, ORFS configuration and Tcl hooks by level |
| scripts/ | The project's own placement, clock and flat-timing checks, stage stamps, bump feed points |
| tests/ | Four-state reset check and scan shift simulation |
| signoff/ | Sign-off configurations, limits and the pending list |
| designs/ | Design descriptions read by `signoff` |
| doc/ | Specification, interface specification, integration notes, review record |
| runs/ | Run table and run records with layout pictures |
