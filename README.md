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
first (runs/partition_clock.rst, runs/closure_top.rst; runs/signoff.csv
holds T8's figures and, since run P13's recorded sign-off, P13's for the
partition).
The pending list of those runs is that of commit 28ece21 for the partition
and that of commit 5ea3ff7 for the top. The design is **not signed off**: P8 ends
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

Runs after the table (runs/runs.rst, runs/routed_eco.rst,
runs/closure_top.rst), on the RTL of commit c15bd0a:
- P10 repeated P9's partition exactly and ran the routed ECO in the flow;
  P11 to P13 ran it again on P10's routed database. P13 (flow of commit
  1402d5c) met hold at every corner and cleared the two slew pins, with
  setup -1.2 ps at SS, but its full `signoff run --record` ends SIGNOFF
  FAIL: the ECO's reroute of every net left 6,238 corner-spacing markers
  in sign-off's routing check, corner-to-corner markers in the deck and
  6 wires missing from the GDS (runs/excerpts/signoff_txa_subblock_p13.txt).
  runs/signoff.csv holds P13's figures (24,470 cells in synthesis, cell
  area 4,242.8 um2). The ECO is therefore off again at both levels
  (`ROUTED_ECO = 0`), and the partition as the flow now builds it is P10's
  routed database, whose figures equal P9's: routing clean, setup -15.7 ps
  at SS, hold -12.7 ps at FF and 2 slew pins at sign-off.
- T10 built the top on P10's views with the partition row's channels closed
  below M7 in global routing (the scan crossings then run on M7 over the
  partitions; T8 read 742 ps of slew on them) and 8-sink clock leaves. Its
  routed database read setup -32.4 ps at SS and hold -41.4 ps at FF on an
  extraction; its ECO broke setup and was set aside. A partial sign-off of
  T10 without its ECO (runs/excerpts/signoff_txa_top_t10_partial.txt)
  reads setup -32.4 ps at SS, hold -28.8 ps at FF, 8 slew pins (worst
  579.5 ps at `scan_lockup_3_0/D`, T8 742 ps), routing pass, and every
  gate-level run passing. With the ECO off, the top's hold margin is 25 ps
  again.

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
- Partition timing and slew: setup -15.7 ps at SS (13 endpoints, the read
  index into bank 0), hold -12.7 ps at FF (the RU map behind
  `ctl_map_load`) and 2 pins over the slew limit, in P9 and P10. The
  routed ECO mends all three (P13), but its route is not clean at
  sign-off, so it is off; three ways of routing it have been tried
  (runs/routed_eco.rst).
- Partition utilization at placement is 49.8% of the free core (P9's
  netlist) against 52% within 2 points; after routing P9 reads 53.4%,
  within the band (`make check-placed`).
- Top timing and clocks in T8: port-register skew 54.7 ps at SS against
  44.6 ps, clock slew 106.8 ps at TT behind the tagger's entry gates, 15
  slew pins on the wires into the scan lockup latches, hold -5.7 ps at FF,
  flat insertion 563.2 ps against 450 ps and boundary skew up to 131.9 ps
  against 30 ps (runs/closure_top.rst).
- In the `func` mode, the path from a top lockup latch into a partition's
  `scan_in` (T7's and T8's worst setup path) is now false, with the
  structural proof of item `scan_entry` of `make check-placed`; the top has
  not been judged by sign-off since.
- The gate-level runs of T8's synthesized netlist failed from random seed
  3 on the bank queue's read-after-write assertion; the assertion now waits
  for the first reset (c15bd0a), and every gate-level run of T10 passes
  (partial sign-off).
- The scan crossings of the partition row ran on M2 to M6 down the
  channels in T8 (742 ps of slew); T10's global route closes the channels
  below M7, which also puts the south band's clock drop on M7; T10's
  crossings still read up to 579.5 ps against 320 ps.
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
