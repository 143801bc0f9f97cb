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

![Top level routed, run T24 (commit 1b392dd, final report at 6ca19b0, on partition run P24); the routing of run T25 is the same picture byte for byte](runs/pictures/txa_top_t24_routed.png)

## Targets and results

**The design is not signed off: the project's own checks fail on the
boundary skew and the partition's routed utilization (both listed below).**
Both levels are SIGNOFF PASS with `signoff run --release`, and flat timing
passes at both corners in both modes. The bank queues are six deep
(`REORDER_DEPTH` 6) and their entries load from the first two writes of a
beat, so that fill stays at or above 3.6 tones per cycle on the worst legal
allocation (specification, section 15.3; runs/fill_floor.rst).

Partition run P24 was built by `make flow-top-final` at 12 threads of
commit 433f54b in a clean checkout beside the locked limits, and is SIGNOFF
PASS with `signoff run --release` (29 checks, commit 61ced3e); the make
run of T24 merged its GDS again from the same database (other bytes, the
same layout), and `signoff run --release` on that GDS, which T25 reads, is
SIGNOFF PASS as well (29 checks, commit 1354246;
runs/excerpts/release_txa_subblock_p24_merged.txt). Top run T25
is run T24's routed and filled database (the top of commit 1b392dd on P24's
views) with its final report and GDS made again at commit 071d6e3, whose
final hook gives the paths into the partitions the hold that the
partition's timing views do not show (runs/station_tree.rst, sections 8
and 9). T25 is SIGNOFF PASS with `signoff run --release` (30 checks,
commit 1354246). The commits after 1354246 change records, documents, the
comments of flow/txa_top/final_hold.tcl, the hand-off's flat excerpt script
(scripts/handoff.mk) and the stage stamps, which now keep the bytes of a
GDS merged again (scripts/flow_stamp.py); no layout changed. Commit
d09920b adds a bench check (every write or error ring response carries
data 0) and a read of ID just before reset_main's first main reset; it
changes no RTL. `make check-function` passes on it at both levels
(runs/excerpts/bench_data0_mutant.txt), but the gate-level runs, and with
them a `signoff run --release` of either level, have not been run since:
the release verdicts above are of commit 1354246's bench.

The table gives each target against the latest measured figure, with the
run or commit that gave it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fill, EHT data symbols after the first of each PPDU | at least 3.6 tones/cycle | 3.993 | bench `test=workload`, commit 6047e63 |
| Fill on the worst allocations (26-tone RUs heavy in one bank) | at least 3.6 tones/cycle | 3.600 to 3.630 | bench `test=fill`, commit 6047e63 |
| Tone latency, no start held | at most 14 cycles | 12 | bench `test=latency`, commit 6047e63 |
| Receive latency | exactly 3 cycles | 3 | bench, every run, commit 6047e63 |
| Bench runs | all pass | 12 of 12 at both levels | `signoff run --only bench`, commit d09920b |
| Coverage, lines / branches, top / partition | 90% / 90% | 99.71% / 99.55% and 100% / 100% | `signoff run --only coverage`, commit d09920b |
| Mutants caught, all / control, top | 85% / 70% | 96.7% / 90% | `signoff run --only mutants`, commit d09920b; survivors in tb/README |
| Mutants caught, all / control, partition | 85% / 70% | 96.7% / 90% | `signoff run --only mutants`, commit d09920b; survivors in tb/README |
| Partition cells, synthesis | at most 66,000 (sign-off's size bar, 1.5 times its `cells` setting of 44,000) | 27,913 | `signoff run`, P24 |
| Partition utilization, placed / routed | 52% within 2 points (routed) | 53.7% placed as CI builds it / 56.7% routed (listed) | `scripts/check_placed.tcl`, CI and P24 |
| SLVT cells, partition / top | at most 28% | 1.7% / 7.0% routed | `scripts/check_placed.tcl`, P24 and T25 |
| Setup / hold, partition | met | +2.6 ps at SS / +3.9 ps at FF | `signoff run --release`, P24 |
| Slew, partition | 320 ps | no pin over, worst 283.4 ps at SS | `signoff run --release`, P24 |
| Clock slew and port-register skew, partition | 60 ps / 44.6 ps | 27.4 ps at TT / 18.4 ps at SS | `signoff run --release`, P24 |
| Static IR drop, partition | 0.8% | 0.61% | `signoff run --release`, P24 |
| Detailed-route violations, DRC, LVS, equivalence, gate-level simulation, partition | none / pass | 0 / pass (DRC clean on its sampled windows) | `signoff run --release`, P24 |
| Power, partition | reported | 71.0 mW | `signoff run --release`, P24 |
| Top cells of its own, synthesis | at most 51,000 (sign-off's size bar, 1.5 times its `cells` setting of 34,000) | 36,696 (the specification, section 15.8, breaks down the 37,120 of commit 28abf2e by unit) | `signoff run --release`, T25 |
| Setup / hold, top | met | +13.8 ps at SS / +4.1 ps at FF | `signoff run --release`, T25 |
| Clock slew and port-register skew, top | 60 ps / 44.6 ps | 32.7 ps at TT / 29.4 ps at FF (28.0 at SS) | `signoff run --release`, T25 |
| Slew, top | 320 ps | no pin over, worst 302.6 ps at SS | `signoff run --release`, T25 |
| `clk` insertion at SS, partition / flat | 250 / 450 ps | 238.6 ps / 433.0 ps (172.7 and 328.5 ps at FF) | `make check-clock`, P24 and T25 |
| Skew between registers across a boundary | at most 30 ps | 79.6 ps at SS, 100.4 ps at FF (listed) | `make check-clock`, P24 and T25 |
| Flat timing, SS and FF, `func` and `shift` | met | 4 of 4 runs pass: SS setup +8.2 ps, hold +5.5 ps (`func`); FF hold +2.9 ps in both modes, from station 0's `map_register[74]` into `u_subblock0`'s write port | `make flat-timing`, P24 and T25 |
| Static IR drop, top | 2.2% | 1.89% (VDD), 1.83% (VSS) | `signoff run --release`, T25 |
| Detailed-route violations, DRC, LVS, equivalence, gate-level simulation, top | none / pass | 0 / pass (DRC clean on its sampled windows) | `signoff run --release`, T25 |
| Power, top | reported | 326.1 mW with the four partitions at 71.0 mW each, at TT on the workload run | `signoff run --release`, T25 |
| Die area, partition / top | at most 20,520 / 125,510 um2 | 20,517 / 125,503 um2 | outline, unchanged since RTL freeze |
| Outline | about 2:1, long side west to east | 482.184 x 260.28 um, 1.85:1 | `scripts/check_placed.tcl` on T25 |
| Scan shift, every chain | all pass | partition 8 of 8; top 9 of 9 | `make scan-sim`, P24 and T25 |
| Four-state reset check | no unknown control output | pass | `make fourstate`, in CI |

## Status

RTL freeze was declared at commit a28d0b8. Each change to the RTL since
then has its reason in its commit and its findings in doc/design_review.rst
or in its run record; the history of the runs is in runs/runs.rst and the
run records beside it.

Closed:
- `signoff run --release` on both levels: P24 (29 checks, on both of its
  GDS files) and T25
  (30 checks, commit 1354246); the partition's own `clk` insertion is 238.6 ps at SS
  (250 ps), the top's port-register skew 29.4 ps and clock slew 32.7 ps.
- Flat timing (`make flat-timing`) on P24 and T25: 4 of 4 runs pass; the
  FF hold into the partitions is +2.9 ps after the final report's hold
  swaps (runs/station_tree.rst, sections 8 to 10).
- The flat `clk` insertion: 433.0 ps at SS on P24 and T25 (450 ps), after
  station 3's tree was split by place (runs/station_tree.rst).
- Both levels of the present RTL routed (P24, and T24 under T25), with 0
  detailed-route violations and scan shift on every chain.
- Hand-off: the views (build/handoff), their flat timing excerpts and the
  integration notes (doc/integration.rst) come from P24 and T25, by `make
  handoff` and `make handoff-flat` in the sign-off checkout (checksums:
  runs/excerpts/handoff_sources_p24_t25.txt); the pin orders (doc/pins)
  were written from T24, whose pins T25 keeps.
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
- The boundary skew on P24 and T25: 79.6 ps at SS and 100.4 ps at FF
  against 30 ps, worst from station 3's `held_data[75]` into
  `u_subblock3`'s write port; the spine evens out mean arrivals, not pairs.
- The port budgets are still those set from P5 and T5, and a rebudget
  waits for a top that meets its clock targets (`make port-budgets` on P24
  and T25: 71.0% on the write port and 146.5% on the lane).
- A weakness, not a listed miss: the partition's fast timing view reads
  the hold into the partition up to 10 ps better than flat timing does
  (T24: 328 of 334 start registers read 2.7 to 10.0 ps worse flat):
  `write_timing_model` takes the partition's 5% derates into its hold arcs
  short of the timer's own hold checks (8.0 ps against 19.6 ps at
  `ctl_ru_map[38]`). The top's tree step, global route and routed ECO
  repair hold on the views; only the final report's hook
  (flow/txa_top/final_hold.tcl) keeps a 12 ps margin at the partition
  pins, by slower threshold flavours, so a later layout can miss flat hold
  where a flavour swap is not enough (runs/station_tree.rst, section 8).
- A weakness, not a listed miss: after the mapper idles long enough for
  the read to end, a symbol can start with its tail queued, and the next
  one then fills at about 3.46 tones per cycle on the 80 MHz bank 1 set.
  The floor is stated for a mapper that offers every beat, under which
  only a PPDU's first data symbol can start with tones queued, and the
  symbol after it still meets the floor (specification, section 15.3).
- Known mutant survivors are listed with their reasons in tb/README.
- Not run since commit d09920b changed the bench and the reset_main case:
  the gate-level runs of the bench (signoff's gatesim, on the synthesized
  and final netlists of P24 and T25) and a `signoff run --release` of
  either level. The RTL and the layouts are those of the release run at
  1354246.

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
the flow again. ORFS merges each level's GDS again at every finish, with
new dates in the stream; a merged GDS that differs from the one recorded
before only in those dates takes the recorded bytes back, so that the file
stays the one that sign-off judged.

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
