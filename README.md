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

![Top level routed, run T24 (commit 1b392dd, final report at 6ca19b0, on partition run P24)](runs/pictures/txa_top_t24_routed.png)

## Targets and results

**The design is not signed off: the top's present run T24 has no
passing `signoff run` yet (its record run fails only `levels`, below), and
the project's own checks fail on the boundary skew, flat hold at FF and
the partition's routed utilization.** The bank queues are six deep
(`REORDER_DEPTH` 6) and their entries load from the first two writes of a
beat, so that fill stays at or above 3.6 tones per cycle on the worst legal
allocation (specification, section 15.3; runs/fill_floor.rst).

Partition run P24 was built by `make flow-top-final` at 12 threads of
commit 433f54b in a clean checkout beside the locked limits, and is SIGNOFF
PASS with `signoff run --release` (29 checks, commit 61ced3e). Top run T24
was built on P24's views by `make flow-top-final` at 12 threads of commit
1b392dd (the partition kept by its stage stamps), and its final report and
GDS made again at commit 6ca19b0 (runs/station_tree.rst).
`signoff run --record` of T24 at commit 6ca19b0 passes 28 checks and fails
`levels`: that make run merged the partition's GDS again from the same
database, which changed its bytes (the layout is P24's), so P24's own
sign-off run no longer judges it. `signoff run` of the partition on that
GDS is SIGNOFF PASS (29 checks); T24's `signoff run --release` (commit
5bddd41) had not ended when these figures were written; the commits after 6ca19b0 change
records, documents, pin orders, the pending list and runs/signoff.csv
only.

The table gives each target against the latest measured figure, with the
run or commit that gave it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fill, EHT data symbols after the first of each PPDU | at least 3.6 tones/cycle | 3.993 | bench `test=workload`, commit 6047e63 |
| Fill on the worst allocations (26-tone RUs heavy in one bank) | at least 3.6 tones/cycle | 3.600 to 3.630 | bench `test=fill`, commit 6047e63 |
| Tone latency, no start held | at most 14 cycles | 12 | bench `test=latency`, commit 6047e63 |
| Receive latency | exactly 3 cycles | 3 | bench, every run, commit 6047e63 |
| Bench runs | all pass | 12 of 12 at both levels | `signoff run --only bench`, commit 6047e63 |
| Coverage, lines / branches, top / partition | 90% / 90% | 99.71% / 99.55% and 100% / 100% | `signoff run --only coverage`, commit 6047e63 |
| Mutants caught, all / control, top | 85% / 70% | 96.7% / 90% | `signoff run --only mutants`, commit 6047e63; survivors in tb/README |
| Mutants caught, all / control, partition | 85% / 70% | 96.7% / 90% | `signoff run --only mutants`, commit 6047e63; survivors in tb/README |
| Partition cells, synthesis | at most 66,000 (sign-off's size bar, 1.5 times its `cells` setting of 44,000) | 27,913 | `signoff run`, P24 |
| Partition utilization, placed / routed | 52% within 2 points (routed) | 53.7% placed as CI builds it / 56.7% routed (listed) | `scripts/check_placed.tcl`, CI and P24 |
| SLVT cells, partition / top | at most 28% | 1.7% / 7.0% routed | `scripts/check_placed.tcl`, P24 and T24 |
| Setup / hold, partition | met | +2.6 ps at SS / +3.9 ps at FF | `signoff run --release`, P24 |
| Slew, partition | 320 ps | no pin over, worst 283.4 ps at SS | `signoff run --release`, P24 |
| Clock slew and port-register skew, partition | 60 ps / 44.6 ps | 27.4 ps at TT / 18.4 ps at SS | `signoff run --release`, P24 |
| Static IR drop, partition | 0.8% | 0.61% | `signoff run --release`, P24 |
| Detailed-route violations, DRC, LVS, equivalence, gate-level simulation, partition | none / pass | 0 / pass (DRC clean on its sampled windows) | `signoff run --release`, P24 |
| Power, partition | reported | 71.0 mW | `signoff run --release`, P24 |
| Top cells of its own, synthesis | at most 51,000 (sign-off's size bar, 1.5 times its `cells` setting of 34,000) | 36,696 (the specification, section 15.8, breaks down the 37,120 of commit 28abf2e by unit) | `signoff run --record`, T24 |
| Setup / hold, top | met | +13.8 ps at SS / +0.8 ps at FF | `signoff run --record`, T24 |
| Clock slew and port-register skew, top | 60 ps / 44.6 ps | 32.7 ps at TT / 29.4 ps at FF (28.0 at SS) | `signoff run --record`, T24 |
| Slew, top | 320 ps | no pin over, worst 302.6 ps at SS | `signoff run --record`, T24 |
| `clk` insertion at SS, partition / flat | 250 / 450 ps | 238.6 ps / 433.0 ps (172.7 and 328.5 ps at FF) | `make check-clock`, P24 and T24 |
| Skew between registers across a boundary | at most 30 ps | 79.5 ps at SS, 100.4 ps at FF (listed) | `make check-clock`, P24 and T24 |
| Flat timing, SS and FF, `func` and `shift` | met | SS passes in both modes (setup +9.2 ps, hold +5.5 ps in `func`); FF `func` fails on hold, -3.9 ps (TNS -151.9 ps), from station 0's `map_register[38]` into `u_subblock0`'s write port (listed); FF `shift` fails on the same hold | `make flat-timing`, P24 and T24 |
| Static IR drop, top | 2.2% | 1.83% | `signoff run --record`, T24 |
| Detailed-route violations, DRC, LVS, equivalence, gate-level simulation, top | none / pass | 0 / pass (DRC clean on its sampled windows) | `signoff run --record`, T24 |
| Power, top | reported | 42.1 mW of its own (the total with the partitions comes with `levels`, which failed) | `signoff run --record`, T24 |
| Die area, partition / top | at most 20,520 / 125,510 um2 | 20,517 / 125,503 um2 | outline, unchanged since RTL freeze |
| Outline | about 2:1, long side west to east | 482.184 x 260.28 um, 1.85:1 | `scripts/check_placed.tcl` on T24 |
| Scan shift, every chain | all pass | partition 8 of 8; top 9 of 9 | `make scan-sim`, P24 and T24 |
| Four-state reset check | no unknown control output | pass | `make fourstate`, in CI |

## Status

RTL freeze was declared at commit a28d0b8. Each change to the RTL since
then has its reason in its commit and its findings in doc/design_review.rst
or in its run record; the history of the runs is in runs/runs.rst and the
run records beside it.

Closed:
- `signoff run --release` on the partition: P24 is SIGNOFF PASS, and its
  own `clk` insertion is 238.6 ps at SS (250 ps).
- The top's own checks in `signoff run --record` of T24: every check but
  `levels` passes; port-register skew 29.4 ps, clock slew 32.7 ps, data
  slew 302.6 ps at worst.
- The flat `clk` insertion: 433.0 ps at SS on P24 and T24 (450 ps), after
  station 3's tree was split by place (runs/station_tree.rst).
- Both levels of the present RTL routed (P24 and T24), with 0
  detailed-route violations and scan shift on every chain.
- Specification, interface specification and review record (doc/), with
  the fill derivation and the clock-tree and power-grid sections as the
  scripts build them.
- RTL of both levels, reference model, test cases and self-checking bench;
  all twelve bench runs pass at both levels, with coverage and mutants in
  CI.
- Both fixed latencies in simulation: tone latency 12 cycles (at most 14)
  and receive latency 3 cycles on the RTL (doc/interface.rst, section 2.6).
- The project's own checks are written: placement and settings, clock
  insertion and boundary skew, flat timing with its verdict and both
  bad-input tests, the clock gate report and the clock-leaves report.
  Their results are in the table; those that fail are listed below.
- Four-state reset check in Icarus.

Open (each miss stands in signoff/pending with its figure, cause and
attempts):
- Partition utilization: 56.7% routed on P24 against 52% within 2 points
  (53.7% at placement). The outline is at its die-area cap, the depth-6
  queues take 560 more flops than depth 5, and the rest of the area is
  fixed by the netlist (runs/partition_clock.rst, section 5).
- Sign-off of T24: `levels` fails in its record run because the partition's
  GDS was merged again (above); the partition's run on that GDS passes,
  and T24's `signoff run --release` had not ended when this was written.
  T23, the top before the tree change, was SIGNOFF PASS with `--release`.
- The boundary skew on P24 and T24: 79.5 ps at SS and 100.4 ps at FF
  against 30 ps, worst from station 3's `held_data[75]` into
  `u_subblock3`'s write port; the spine evens out mean arrivals, not pairs.
- Flat timing on P24 and T24 fails at FF in both modes on hold, -3.9 ps
  (TNS -151.9 ps in `func`), from station 0's `map_register[38]` into `u_subblock0`'s
  write port (T22: -3.7 ps, T23: -3.0 ps); it passes at SS in both modes.
- The port budgets are still those set from P5 and T5, and a rebudget
  waits for flat timing of a top that meets its clock targets
  (`make port-budgets` on P24 and T24: 71.0% on the write port and 146.5%
  on the lane; T23 read 91.0% and 146.3%).
- Release 1.0: the hand-off views (build/handoff) and pin orders (doc/pins)
  are written from P24 and T24; the integration notes' figures are those
  of P24 and T23 unless they name T24; `make handoff-flat` was last run on
  P20 and T18.
- A weakness, not a listed miss: after the mapper idles long enough for
  the read to end, a symbol can start with its tail queued, and the next
  one then fills at about 3.46 tones per cycle on the 80 MHz bank 1 set.
  The floor is stated for a mapper that offers every beat, under which
  only a PPDU's first data symbol can start with tones queued, and the
  symbol after it still meets the floor (specification, section 15.3).
- Known mutant survivors are listed with their reasons in tb/README.

## Using the repository

The tools come with the machine: Verilator, Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3, and
the sign-off command `signoff`, which judges the design. The design is
signed off when one `make signoff` run gives SIGNOFF PASS at every level
and the project's own checks pass.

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
