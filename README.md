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

![Placed top level, run T3](runs/pictures/txa_top_stitched.png)

## Targets and results

The table below gives each target against the latest measured figure, with
the run that produced it. Bench and mutant figures come from the commit that
carries this README; placement figures come from the runs in runs/runs.rst,
on the RTL of commit 2441ebc. Later commits change only the text of four
partition files (commit 5a624e4, rewritten for Icarus), and Yosys
equivalence proves each of them equal to its former text; the flow has not
been rerun on that text. The
design is **not signed off**: the layout has not been routed and no full
`signoff run` has been made. Placed timing is on ideal clocks.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fill, EHT data symbols | at least 3.6 tones/cycle | 3.991 | bench `test=workload` |
| Tone latency, no start held | at most 14 cycles | 12 | bench `test=latency` |
| Receive latency | exactly 3 cycles | 3 | bench, every run |
| Bench runs | all pass | 11 of 11 | `signoff run --only bench`, both levels |
| Mutants caught, all / control, top | 85% / 70% | 90% / 90% (27 of 30, 18 of 20) | `signoff run --only mutants` |
| Mutants caught, all / control, partition | 85% / 70% | 93% / 90% (28 of 30, 18 of 20) | `signoff run --only mutants` |
| Partition cells, first synthesis | about 22,000 (limit 44,000) | 20,855 | ORFS synthesis, depth 5 |
| Top cells of its own, synthesis | about 17,000 (limit 34,000, synthesis 1.5 times) | 36,500 | ORFS synthesis (first: 35,579) |
| Placed setup WNS at SS, partition | no worse than -45 ps | +30.9 ps | run P3, detailed placement, chains stitched |
| Placed setup WNS at SS, top | no worse than -45 ps | +3.3 ps after repair (-46.3 ps at global placement in T1) | run T3, detailed placement |
| Partition utilization | 52% within 2 points | 40.5% (listed miss) | run P3, `scripts/check_placed.tcl` |
| SLVT cells, partition / top | at most 28% | 8.6% / 4.5% | runs P3, T3, `scripts/check_placed.tcl` |
| Setup and hold at SS and FF, routed | met | not run | |
| Static IR drop | top 2.0%, partition 1.0% | not run | |
| DRC and LVS | clean | not run | |

## Status

Closed:
- Specification, interface specification and review record (doc/).
- RTL of both levels, reference model, test cases and self-checking bench;
  all eleven bench runs pass at both levels, with mutants.
- Constraints by mode for both levels, ORFS configuration and hooks for
  floorplan, power grid, scan-flop swap, scan stitching by location and
  placement.
- Reorder depth set to 5 from the first synthesis (runs/reorder_depth.rst).

Open (the project's own misses stand in signoff/pending with their figures):
- Scan chains: the partition's eight chains are stitched by location and
  pass the placement check (run P3); at the top, chains 0 to 3 break at a
  crossing into the partition row (run T3, a listed miss). No shift
  simulation has run yet.
- Partition utilization is 40.5% against 52%; the outline is fixed at RTL
  freeze.
- Clock trees, hold repair, routing, GDS, power and IR drop, DRC and LVS,
  flat timing, coverage, gate-level and scan-shift simulation: not run yet.
- The top has about 36,500 cells of its own, twice the plan's estimate.
- Known mutant survivors are listed with their reasons in tb/README.

## Using the repository

The tools come with the machine: Verilator, Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3, and
the sign-off command `signoff`, which judges the design. Only a `signoff`
verdict of SIGNOFF PASS counts as signed off.

The test command is `make check` (what `.ci/run` calls). It runs
`signoff run --only lock,design,bench,mutants` at both levels, the partition
through placement with `signoff run --early` and the placement check, and
the top's early sign-off on its synthesized netlist.

| Target | What it does |
|---|---|
| `make check` | The continuous-integration checks |
| `make lint` | Verilator lint of the whole RTL |
| `make cases` | Regenerates tests/cases/ from the reference model |
| `make flow-subblock-place` | Partition through detailed placement |
| `make flow-top-global-place` | Top through global placement on the partition's views |

`build/` is scratch; it may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL: rtl/subblock/ for the partition, rtl/top/ for the top, rtl/common/ for wrappers |
| tb/ | Top-level testbench |
| model/ | Reference model and the generator of tests/cases/ |
| tests/cases/ | Generated bench cases |
| flow/ | SDC, ORFS configuration and Tcl hooks by level |
| scripts/ | The project's own placement and settings check |
| signoff/ | Sign-off configurations, limits and the pending list |
| designs/ | Design descriptions read by `signoff` |
| doc/ | Specification, interface specification, integration notes, review record |
| runs/ | Run table and run records with layout pictures |
