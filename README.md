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

![Top level routed, run T22 (commit c67e014, on partition run P23)](runs/pictures/txa_top_t22_routed.png)

## Targets and results

**The partition of the present RTL is signed off; its top is routed and
meets setup and hold, but fails sign-off on clocks and electrical.** The
bank queues are six deep (`REORDER_DEPTH` 6) and their entries load from
the first two writes of a beat, so that fill stays at or above 3.6 tones
per cycle on the worst legal allocation (specification, section 15.3;
runs/fill_floor.rst). At depth 5 a legal allocation of 26-tone RUs
sustained only 3.578. Partition run P23 is SIGNOFF PASS with `signoff run
--release` (29 checks) at commit c67e014, where `make flow-top-final` at
12 threads built it again from synthesis, line for line as first built at
commit c9f1f19. Top run T22, from the same make run on P23's views, routed
with no violation, and its routed ECO ended at setup +11.1 ps at SS and
hold +2.4 ps at FF. Its `signoff run --record` is SIGNOFF FAIL with 27
checks passed: port-register skew 53.5 ps against 44.64 ps and one clock
pin at 82.7 ps of slew against 60 ps (clocks), and 4 pins up to 340.7 ps
against the 320 ps slew limit (electrical), all listed in signoff/pending
with their causes (runs/fill_floor.rst, section 7). runs/signoff.csv holds
P22's figures for the partition (P23's lie within its tolerances) and
T22's for the top.

The table gives each target against the latest measured figure, with the
run or commit that gave it. Figures of P23 and T22 are of commit c67e014;
the commits after it change records, documents, pin orders and the
pending list only.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fill, EHT data symbols after the first of each PPDU | at least 3.6 tones/cycle | 3.993 | bench `test=workload`, commit 6047e63 |
| Fill on the worst allocations (26-tone RUs heavy in one bank) | at least 3.6 tones/cycle | 3.600 to 3.630 (3.578 at depth 5) | bench `test=fill`, commit 6047e63 |
| Tone latency, no start held | at most 14 cycles | 12 | bench `test=latency`, commit 6047e63 |
| Receive latency | exactly 3 cycles | 3 | bench, every run, commit 6047e63 |
| Bench runs | all pass | 12 of 12 at both levels | `signoff run --only bench`, commit 6047e63 |
| Coverage, lines / branches, top / partition | 90% / 90% | 99.71% / 99.55% and 100% / 100% | `signoff run --only coverage`, commit 6047e63 |
| Mutants caught, all / control, top | 85% / 70% | 96.7% / 90% | `signoff run --only mutants`, commit 6047e63; survivors in tb/README |
| Mutants caught, all / control, partition | 85% / 70% | 96.7% / 90% | `signoff run --only mutants`, commit 6047e63; survivors in tb/README |
| Partition cells, synthesis | about 22,000 (limit 44,000) | 27,913 | `signoff run`, P23 |
| Partition utilization, placed / routed | 52% within 2 points (routed) | 53.7% placed as CI builds it / 58.1% routed (listed) | `scripts/check_placed.tcl`, CI and P22 |
| SLVT cells, partition / top | at most 28% | 1.7% / 7.1% routed | `scripts/check_placed.tcl`, P23 and T22 |
| Setup / hold, partition | met | +6.8 ps at SS / +3.7 ps at FF | `signoff run --release`, P23 |
| Slew, partition | 320 ps | no pin over, worst 315.7 ps at FF (P22: 8 pins over, up to 325.6 ps) | `signoff run --release`, P23 |
| Clock slew and port-register skew, partition | 60 ps / 44.6 ps | 24.2 ps at TT / 37.2 ps at FF | `signoff run --release`, P23 |
| Static IR drop, partition | 0.8% | 0.77% | `signoff run --release`, P23 |
| Detailed-route violations, DRC, LVS, equivalence, gate-level simulation, partition | none / pass | 0 / pass (DRC clean on its sampled windows) | `signoff run --release`, P23 |
| Power, partition | reported | 73.4 mW | `signoff run --release`, P23 |
| Top cells of its own, synthesis | about 17,000 (limit 34,000) | 36,696 (the specification, section 15.8, breaks down the 37,120 of commit 28abf2e by unit) | `signoff run`, T22 |
| Setup / hold, top | met | +11.1 ps at SS / +2.4 ps at FF | `signoff run`, T22 |
| Clock slew and port-register skew, top | 60 ps / 44.6 ps | 82.7 ps at TT at one pin / 53.5 ps at SS (both listed) | `signoff run`, T22 |
| Slew, top | 320 ps | 4 pins over at SS, up to 340.7 ps (listed) | `signoff run`, T22 |
| `clk` insertion at SS, partition / flat | 250 / 450 ps | 271.5 ps / 510.4 ps (both listed; 212.2 and 363.0 ps at FF) | `make check-clock`, P23 and T22 |
| Skew between registers across a boundary | at most 30 ps | 98.2 ps at SS, 115.0 ps at FF (listed) | `make check-clock`, P23 and T22 |
| Flat timing, SS and FF, `func` and `shift` | met | SS passes (setup +6.6 ps, hold +16.4 ps); FF fails on hold, -3.7 ps across the boundary (listed) | `make flat-timing`, P23 and T22 |
| Static IR drop, top | 2.2% | 1.95% | `signoff run`, T22 |
| Detailed-route violations, DRC, LVS, equivalence, gate-level simulation, top | none / pass | 0 / pass (DRC clean on its sampled windows) | `signoff run`, T22 |
| Power, top | reported | 335.8 mW (with its four partitions) | `signoff run`, T22 |
| Die area, partition / top | at most 20,520 / 125,510 um2 | 20,517 / 125,503 um2 | outline, unchanged since RTL freeze |
| Outline | about 2:1, long side west to east | 482.184 x 260.28 um, 1.85:1 | `scripts/check_placed.tcl` on T22 |
| Scan shift, every chain | all pass | partition 8 of 8; top 9 of 9 | `make scan-sim`, P23 and T22 |
| Four-state reset check | no unknown control output | pass | `make fourstate`, in CI |

## Status

RTL freeze was declared at commit a28d0b8. Since then the RTL changed five
times, each with its reason in its commit: the unread partition input
`wr_last` was removed with the top flops that drove it (09c063e), the
partition's 21 clock gates were replaced by load enables, which took its
`test_mode` pin (d8520ec), the bank queue's read-after-write assertion
waits for the first reset (c15bd0a), `REORDER_DEPTH` went from 5 to 6 for
the fill floor (5e0ea50, by way of 7 in ddfdcc0 and back in 67448ac), and
the queue entries load from the first two writes of a beat, a third setting
the overflow flag (3e5d075, 67e99c0, 6047e63). Each change has its findings
in doc/design_review.rst or in its run record. The history of the runs is
in runs/runs.rst and the run records beside it.

Latest work:
- Fill: the worst case over every legal allocation is derived in the
  specification, section 15.3 (model/fill_bound.py computes it). Only
  26-tone RUs keep more than 1/3.6 of their data tones in one bank, and the
  worst segment holds the 18 RUs heavy in bank 1 or in bank 3. Depth 6
  meets the floor there with no cycle to spare (3.600). Depth 7 would leave
  four cycles a symbol, but its partition (run P21) placed at 59.6% and
  missed setup by 266.8 ps after routing, so the depth is 6. The bench's
  `test=fill` holds each of four such PPDUs to 3.6; at depth 5 it fails
  (3.578 and 3.570).
- A weakness found on the way: after the mapper idles long enough for the
  read to end, a symbol starts with its tail still queued, and the symbol
  after it is held while the read blocks those tones. On the 80 MHz bank 1
  set such a symbol takes 125 cycles against 119 (3.456 tones per cycle).
  The floor is stated for a mapper that offers every beat, under which no
  start finds tones queued (specification, section 15.3).
- Flat timing now has a verdict: a negative setup or hold WNS, a failed
  session or a missing figure fails `make flat-timing` and the sign-off
  summary, and `make flat-timing-verdict-test` (in CI) shows it.
- Partition synthesis no longer offers SLVT to ABC, which had taken it for
  36% of the cells; the repairs still swap to SLVT where a path needs it.
- Partition P22 and P23 at depth 6 (runs/fill_floor.rst, section 6): placed at
  53.7% of the free core as CI builds it, routed clean, and its routed ECO
  took setup from -9.4 to +1.5 ps and hold from -3.5 to +3.1 ps. Sign-off
  failed only on 8 loads of one LVT BUFx10 that sat 1.5 to 5.6 ps over the
  slew limit at FF, which the ECO's slew repair, judging the slow corner
  only, had left. With a 10% slew margin in that repair (P23) sign-off
  passes with `--release`.
- Depth 7 was tried first (run P21): with entries loading from any lane it
  did not route, and with two-write loads it placed at 59.6% and missed
  setup by 266.8 ps after routing.
- Top at depth 6 (runs/fill_floor.rst, section 7): T21 routed clean at
  setup -53.7 ps, but its routed ECO's second round dropped 2,263 wires for
  985 touched nets and the guard of that time ended the ECO and discarded
  both rounds. The guard now fails only when the dropped wires are also
  over a tenth of the block's nets (commit c67e014), and T22, the same
  build with it, ended the ECO at setup +11.1 ps and hold +2.4 ps. Two
  weaknesses of the ECO showed: its clock balance judges the nets that
  replace a removed delay buffer without parasitics, and its slew repair
  can pick the HB delay cells that it frees for its hold repair.

Closed:
- Partition sign-off of the present RTL: P23 is SIGNOFF PASS with
  `--release`.
- Specification, interface specification and review record (doc/), with
  the fill derivation and the clock-tree and power-grid sections as the
  scripts build them.
- RTL of both levels, reference model, test cases and self-checking bench;
  all twelve bench runs pass at both levels, with coverage and mutants in
  CI.
- Both fixed latencies in simulation: tone latency 12 cycles (at most 14)
  and receive latency 3 cycles on the RTL (doc/interface.rst, section 2.6).
- The project's own checks: placement and settings, clock insertion and
  boundary skew, flat timing with its verdict and both bad-input tests,
  the clock gate report and the clock-leaves report.
- Both levels of the present RTL routed (P23 and T22, commit c67e014), with
  setup and hold met in each level's sign-off, 0 detailed-route
  violations, LVS, equivalence, gate-level simulation and DRC on the
  sampled windows passing, and scan shift on every chain.
- Four-state reset check in Icarus.

Open (each miss stands in signoff/pending with its figure and cause):
- Partition utilization: 58.1% routed against 52% within 2 points (53.7%
  at placement), since the outline is at its cap and the depth-6 queues
  take 560 more flops than depth 5 (listed with its attempts).
- Top sign-off (T22, SIGNOFF FAIL with 27 checks passed): port-register
  skew 53.5 ps at SS against 44.64 ps, under the ingress head gate, from
  which the ECO's clock balance took a delay buffer on a short estimate;
  82.7 ps of clock slew at TT on one register of station 2 against 60 ps;
  and 4 pins up to 340.7 ps against the 320 ps slew limit at SS, behind
  two HB1xp67 delay cells that the ECO's slew repair used as repeaters. A
  mend (slew repair without the HB cells, a balance judged on route
  parasitics, a resize on the routed database) is not yet run.
- Clock targets, on P23 and T22: the partition's own insertion 271.5 ps at
  SS against 250 ps, the flat insertion 510.4 ps against 450 ps behind
  station 3's gated tree, and the boundary skew 98.2 ps at SS and 115.0 ps
  at FF against 30 ps.
- Flat timing fails at FF on hold, -3.7 ps (TNS -28.9 ps) across the
  boundary from stations 2 and 3 into the write ports; SS passes.
- The port budgets are still those set from P5 and T5 (T22 reads 83.8% on
  the write port and 145.7% on the lane), and a rebudget waits for flat
  timing of a top that meets its clock targets.
- Release 1.0: the hand-off views and pin orders (doc/pins,
  doc/integration.rst) are written from P23 and T22, which is not signed
  off; `make handoff-flat` was last run on P20 and T18.
- A weakness, not a listed miss: a symbol that follows one started with
  its tail queued, which happens only after the mapper idles, fills at
  about 3.46 tones per cycle (specification, section 15.3).
- Known mutant survivors are listed with their reasons in tb/README.

## Using the repository

The tools come with the machine: Verilator, Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3, and
the sign-off command `signoff`, which judges the design. Only a `signoff`
verdict of SIGNOFF PASS counts as signed off.

The test command is `make check` (what `.ci/run` calls). It runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
four-state reset check, the partition through placement with `signoff run
--early` and the placement check with its bad-input test, the top's early
sign-off on its netlist, synthesized against views of the placed partition,
and the flat-timing verdict's bad-input test.

| Target | What it does |
|---|---|
| `make check` | The continuous-integration checks |
| `make lint` | Verilator lint of the whole RTL |
| `make cases` | Regenerates tests/cases/ from the reference model |
| `python3 model/fill_bound.py` | Worst-case fill by RU plan and queue depth (specification, section 15.3) |
| `make flow-subblock-final` | Partition to GDS |
| `make flow-subblock-views` | Partition's abstract, timing views of each corner and GDS in build/flow/txa_subblock/views |
| `make flow-top-final` | Top to GDS on the partition's views |
| `make signoff` | Both levels to GDS, `signoff run` of each, then the project's own checks |
| `make scan-sim`, `make scan-sim-test` | Scan shift simulation of every chain, and its broken-chain test |
| `make check-clock`, `make flat-timing`, `make flat-timing-test`, `make flat-timing-verdict-test` | Clock insertion and boundary skew, and flat timing with its verdict (a negative setup or hold WNS fails), on sign-off outputs; the flat session's bad-input test; the verdict's test on made-up logs |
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
