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

![Top level routed, run T8](runs/pictures/txa_top_t8_final.png)

## Targets and results

The table below gives each target against the latest measured figure, with
the run that produced it. The partition's figures come from run P8 and the
top's from run T8, both routed to GDS on the RTL of commit d8520ec (the
partition's clock gates replaced by load enables) with the flow of commit
1dd2ba3, and judged by a full `signoff run` of each level, the partition
first (runs/partition_clock.rst, runs/closure_top.rst, runs/signoff.csv).
The pending list of those runs is that of commit 28ece21 for the partition
and of this commit for the top. The design is **not signed off**: P8 ends
SIGNOFF OPEN with 26 checks passing and slack and routing open, and T8
ends SIGNOFF OPEN with 24 checks passing and gatesim, slack, clocks, electrical and levels open, with every miss in signoff/pending.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fill, EHT data symbols | at least 3.6 tones/cycle | 3.991 | `signoff run`, bench `test=workload` |
| Tone latency, no start held | at most 14 cycles | 12 | `signoff run`, bench `test=latency` |
| Receive latency | exactly 3 cycles | 3 | `signoff run`, bench |
| Bench runs | all pass | all pass at both levels | `signoff run`, P8 and T8 |
| Coverage, lines / branches, top / partition | 90% / 90% | 99.71% / 99.55% and 100% / 100% | `signoff run`, exclusions with reasons in the configurations |
| Mutants caught, all / control, top | 85% / 70% | 93.3% / 90% | `signoff run`; survivors in tb/README |
| Mutants caught, all / control, partition | 85% / 70% | 96.7% / 90% | `signoff run`, P8 |
| Partition cells, synthesis | about 22,000 (limit 44,000) | 26,479 | `signoff run`, P8 |
| Top cells of its own, synthesis | about 17,000 (limit 34,000, synthesis 1.5 times) | 37,120 (by unit in the specification, section 15.8) | `signoff run`, T8 |
| Setup / hold, partition | met | -10.1 ps at SS / -12.6 ps at FF (listed) | `signoff run`, P8 |
| Setup / hold, top | met | -104.7 ps at SS (scan lockup latches into a partition's `scan_in`) / -5.7 ps at FF (listed) | `signoff run`, T8 |
| Clock slew and port-register skew, partition | 60 ps / 44.6 ps | 26.2 / 32.7 ps | `signoff run`, P8 |
| Clock slew and port-register skew, top | 60 ps / 44.6 ps | 106.8 / 54.7 ps (listed) | `signoff run`, T8 |
| `clk` insertion at SS, partition / flat | 250 / 450 ps | 249.5 ps / 563.2 ps (flat listed; 422.9 ps at FF) | `make check-clock` on the sign-off outputs |
| Skew between registers across a boundary | at most 30 ps | 131.9 ps at SS, 106.6 ps at FF (listed) | `make check-clock` |
| Static IR drop, partition / top | 0.8% / 2.2% | 0.74% / 1.93% | `signoff run`, P8 and T8 |
| Detailed-route violations, partition / top | none | 1 (listed) / 0 | `signoff run`, routing |
| DRC, partition / top | clean | clean on 46 of 228 sampled windows / clean on 265 of 1,323 sampled windows | `signoff run`, drc |
| LVS, equivalence, gate-level simulation | pass | partition pass; top LVS and equivalence pass; gate-level runs of the synthesized netlist fail from random seed 3 (listed) | `signoff run` |
| Power, partition / top | reported | 72.4 / 329.4 mW (the top with four partitions) | `signoff run` |
| Partition utilization, routed | 52% within 2 points | 57.0% (listed) | `scripts/check_placed.tcl` on P8 |
| SLVT cells, partition / top | at most 28% | 20.4% / 5.6% | `scripts/check_placed.tcl` on P8 and T8 |
| Die area, partition / top | at most 20,520 / 125,510 um2 | 20,517 / 125,503 um2 | `signoff run`, goals |
| Outline | about 2:1, long side west to east | 482.184 x 260.28 um, 1.85:1 | `scripts/check_placed.tcl` on T8 |
| Scan shift, every chain | all pass | partition 8 of 8, top 9 of 9 | `make scan-sim` on the final databases of P8 and T8 |
| Four-state reset check | no unknown control output | pass | `make fourstate`, in CI |

## Status

RTL freeze was declared at commit a28d0b8. Since then the RTL changed
twice, each with its reason in its commit: the unread partition input
`wr_last` was removed with the top flops that drove it (09c063e), and the
partition's 21 clock gates were replaced by load enables, which took its
`test_mode` pin (d8520ec). Each change had a fresh review, and its
findings are rows of doc/design_review.rst.

The commits after the runs in the table have not yet been judged by a
recorded sign-off run: the bank queue's `read_after_write` assertion now
waits for the first reset (c15bd0a, for the gate-level failure of T8), the
top's func mode sets the paths into the partitions' `scan_in` false with a
structural proof (item `scan_entry` of `make check-placed`), and the routed
ECO routes every net again from the kept global routes, which converged in
a trial on partition run P9 (runs/routed_eco.rst) but stays off.
Partition run P9 (commit edab169, flow and RTL of c15bd0a to 6542cea) was
judged by a full `signoff run` without --record: SIGNOFF FAIL on
electrical (2 slew pins, 350.2 ps against 320 ps) and on record (the new
netlist's figures differ from P8's), OPEN on slack (setup -15.7 ps at SS,
hold -12.7 ps at FF), with routing now clean and utilization after
routing 53.4% by `make check-placed`. Its figures are not yet in the table.

Closed:
- Specification, interface specification and review record (doc/).
- RTL of both levels, reference model, test cases and self-checking bench;
  all bench runs pass at both levels, with coverage and mutants in CI.
- The partition's clock tree: sign-off's clock checks pass on P8 (clock pin
  slew 26.2 ps, port-register skew 32.7 ps; P5 read 1,154 and 188 ps) and
  its insertion delay is 249.5 ps at SS against 250 ps (`make
  check-clock`; P5 read 1,157 ps); its
  electrical, IR and all other checks but slack and routing pass
  (runs/partition_clock.rst).
- The top's power grid: sign-off's ir passes in T7 and T8 against 2.2%
  (T5 read 4.47%), with the drop maps of T5 and T6 in runs/pictures.
- Both levels routed to GDS on the outline of the RTL freeze and judged by
  a full `signoff run`; runs/signoff.csv holds their figures.
- Scan chains stitched by location, checked by the placement check and by a
  gate-level shift simulation of every chain on the final databases.
- Four-state reset check in Icarus.
- Hand-off views (`make handoff`), edge pin orders (`make pin-orders`) and
  the integration notes (doc/integration.rst); the pin orders and the
  trial views are from runs P5 and T5 and are written again from the
  release run.
- The project's own checks: placement and settings, clock insertion and
  boundary skew, flat timing, and the clock gate report of a clock-tree
  database (`make flow-subblock-clock-gates`).

Open (each miss stands in signoff/pending with its figure):
- Partition timing: setup -10.1 ps at SS (5 endpoints, the lane bus to bank
  2) and hold -12.6 ps at FF (26 endpoints, `ctl_map_load` to the RU map),
  and one M3 corner-spacing marker, in P8. These are the routed ECO's work.
- The routed ECO is off (`ROUTED_ECO = 0`). Its timing now equals
  sign-off's, but on P5 the router's incremental pass diverges as soon as it
  has nets to route (runs/routed_eco.rst).
- Partition utilization is 57.0% after routing against 52% within 2
  points. The load enables cost 607 um2 in synthesis and the outline is at
  its cap; a reorder depth of 4 would restore the area but breaks the
  reference model's timing of the back-to-back case.
- Top timing and clocks in T8: port-register skew 54.7 ps at SS against
  44.6 ps, clock slew 106.8 ps at TT behind the tagger's entry gates, 15
  slew pins on the wires into the scan lockup latches, hold -5.7 ps at FF,
  flat insertion 563.2 ps against 450 ps and boundary skew up to 131.9 ps
  against 30 ps (runs/closure_top.rst).
- In the `func` mode, sign-off times the path from a top lockup latch into
  a partition's `scan_in`, because the partition's timing view keeps its
  scan arcs in every mode; it is T7's and T8's worst setup path. An
  exception needs its proof, which is not written yet.
- The gate-level runs of the top's synthesized netlist fail from random
  seed 3: the bank queue's read-after-write assertion fires before the
  first reset reaches the partitions. The assertion must wait for the
  first reset; that change alters the synthesized netlist (a trial
  synthesis mapped the partition to 24,478 cells), so it follows the runs
  recorded here.
- The M7 route of the south band's clock over the middle channel is not
  enforced: this OpenROAD has no per-net layer range.
- Flat timing (`make flat-timing`) and the port budgets were not run on P8
  and T8; the budgets are still those set from P5 and T5.
- `make signoff` has not been run end to end from a clean checkout; its
  steps were run one at a time for P8 and T8.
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
| `make check-clock`, `make flat-timing` | Clock insertion and boundary skew, and flat timing, on sign-off outputs |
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
