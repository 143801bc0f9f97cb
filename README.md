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

![Top level after the clock tree, run T4](runs/pictures/txa_top_t4_cts.png)

## Targets and results

The table below gives each target against the latest measured figure, with
the run that produced it. Function figures (bench, coverage, mutants) come
from the clean-clone CI run of commit cf5ddb4. Layout figures come from runs
P4 and T4 (runs/full_pass.rst) on the RTL of commit a28d0b8, which is the
RTL freeze. The design is **not signed off**: neither level has finished
detailed routing, and no full `signoff run` has been made.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fill, EHT data symbols | at least 3.6 tones/cycle | 3.991 | bench `test=workload` |
| Tone latency, no start held | at most 14 cycles | 12 | bench `test=latency` |
| Receive latency | exactly 3 cycles | 3 | bench, every run |
| Bench runs | all pass | 11 of 11 | `signoff run --only bench`, both levels |
| Coverage, lines / branches, top | 90% / 90% | 99.71% / 99.54% | `signoff run --only coverage`, 9 exclusions with reasons |
| Coverage, lines / branches, partition | 90% / 90% | 100% / 100% | `signoff run --only coverage` |
| Mutants caught, all / control, top | 85% / 70% | 90% / 90% (27 of 30, 18 of 20) | `signoff run --only mutants` |
| Mutants caught, all / control, partition | 85% / 70% | 96.7% / 90% (29 of 30, 18 of 20) | `signoff run --only mutants` |
| Partition cells, synthesis | about 22,000 (limit 44,000) | 20,958 | ORFS synthesis |
| Top cells of its own, synthesis | about 17,000 (limit 34,000, synthesis 1.5 times) | 36,500 | ORFS synthesis |
| Setup / hold after the clock tree, partition | met at sign-off | -4.9 / +1.7 ps | run P4, placement estimate, SS and FF |
| Setup / hold after the clock tree, top | met at sign-off | -12.9 / -3.8 ps | run T4, placement estimate, SS and FF |
| Hold on global-route parasitics, partition | met at sign-off | -423 ps at 3,322 endpoints (listed open item) | run P4 attempt before the clustering change |
| `clk` insertion at SS, partition / flat | 250 / 450 ps | 244 to 333 ps (P4 attempt) / top registers 431 to 739 ps (T4) | `make check-clock` on the P4 tree; T4 after the tree |
| Partition utilization | 52% within 2 points | 47.2% (listed miss) | run P4 after global route, `scripts/check_placed.tcl` |
| SLVT cells, partition / top | at most 28% | 5.9% / 4.0% | runs P4, T4, `scripts/check_placed.tcl` |
| Outline | about 2:1, long side west to east | 500.04 x 260.28 um, 1.92:1 | `scripts/check_placed.tcl` |
| Scan shift, every chain | all pass | partition 8 of 8, top 9 of 9 | `make scan-sim` on the clock-tree databases of P4 and T4 |
| Four-state reset check | no unknown control output | pass | `make fourstate` |
| Routing, DRC, LVS, IR drop, power | clean, within limits | not finished | P4 detailed route stopped at 4 violations; T4 global route overflowing in the north strip |

## Status

RTL freeze is declared at commit a28d0b8: the files under rtl/ have not
changed since. A later RTL change needs a reason from a report, a review or
a failing test, written in its commit.

Closed:
- Specification, interface specification and review record (doc/).
- RTL of both levels, reference model, test cases and self-checking bench;
  all eleven bench runs pass at both levels, with coverage and mutants in CI.
  The reset_ring run found a ring-node fault (the first access after a ring
  reset took the cut-off access's response), fixed in a28d0b8.
- Scan chains stitched by location at both levels, checked by the placement
  check and by a gate-level shift simulation of every chain with its
  broken-chain test.
- Four-state reset check in Icarus.
- Flow hooks through GDS: clock trees with SRAM clocks on the register tree
  and the partitions on a clock spine of their own, the routed ECO stage,
  partition pins kept off the supply straps, bump feed points for IR drop,
  results kept by the content of their inputs, `make signoff`.
- The project's own checks: placement and settings (utilization by the plan's
  definition, SLVT share, outline, channels, pin clearance), clock insertion
  and boundary skew, flat timing across the hierarchy.

Open (the project's own misses stand in signoff/pending with their figures):
- Neither level is routed yet. The partition's detailed route of run P4 was
  stopped at its 43rd iteration with 4 violations, so that this pass could be
  recorded, and the routed ECO stage has never run on a routed database.
  The top's global route of T4 did not converge: the north strip overflows
  between x = 200 and 300 um, above the boundary of `u_subblock1` and
  `u_subblock2`, where its three horizontal layers cannot carry the wiring to
  the partitions' north pins, and the run was stopped. No full `signoff run`,
  flat timing on sign-off parasitics, IR drop, DRC or LVS has been made.
- Clock trees miss the plan: the partition's tree reads far worse on global-route
  parasitics than on the placement estimate (hold -423 ps), and the top's
  tree spreads 431 to 739 ps at SS against 450 ps flat. The plan's route of
  the south band's clock over the middle channel on M7 is not enforced.
- The partition's logic gathers in the north halves of its channels
  (runs/pictures/txa_subblock_p4_grt.png), so the south banks' wiring runs
  the length of the channels.
- Partition utilization is 47.2% against 52%.
- The top has about 36,500 cells of its own, twice the plan's estimate.
- In the flow mode the scan path from a top lockup latch into a partition's
  `scan_in` is timed at the functional period; the partition's timing view
  keeps its scan arcs in every mode.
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
| `make power-sources` | Writes signoff/txa_top.power.toml (bump feed points) from the top's floorplan |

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
