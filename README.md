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

![Top level routed, run T15 (make signoff of commit 2f68538)](runs/pictures/txa_top_t15_routed.png)

## Targets and results

The table below gives each target against the latest measured figure, with
the run that produced it. Its figures come from runs P20 and T15 unless a
row names another run: one `make signoff` (14 threads) in a clean checkout
of commit 2f68538 with `build/` empty, which built both levels from
synthesis to GDS with their routed ECOs, ran `signoff run` at both and then
the project's own checks (runs/closure_top.rst, section 9).
**`txa_subblock` is signed off**: P20 is SIGNOFF PASS with 28 checks, the
figures of P18 and P19 (runs/excerpts/signoff_txa_subblock_p20.txt), and
`signoff run --release` on it, from a checkout of the same commit beside
the locked limits, is SIGNOFF PASS with 29 checks
(runs/excerpts/release_txa_subblock_p20.txt). **`txa_top` is not signed
off**: T15 is SIGNOFF FAIL in slack and clocks and open in electrical
(runs/excerpts/signoff_txa_top_t15.txt), all through one clock-tree
repeater net behind station 3's clock gate and the three north scan
crossings; its setup (+3.3 ps at SS), hold (+1.6 ps at FF) and
port-register skew (29.2 ps) pass. The best top so far is T14 (commit
6b29343's routed ECO on T12, open in electrical alone with 3 slew pins),
whose database is no longer on this machine and which no commit rebuilds
as it was. Every miss stands in signoff/pending. runs/signoff.csv holds
P18's and T14's figures from `--record`; sign-off's record check finds
P20's and T15's main figures within 2% of them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fill, EHT data symbols | at least 3.6 tones/cycle | 3.991 | `signoff run`, bench `test=workload` |
| Tone latency, no start held | at most 14 cycles | 12 | `signoff run`, bench `test=latency` |
| Receive latency | exactly 3 cycles | 3 | `signoff run`, bench |
| Bench runs | all pass | all pass at both levels | `signoff run`, P20 and T15 |
| Coverage, lines / branches, top / partition | 90% / 90% | 99.71% / 99.55% and 100% / 100% | `signoff run`, exclusions with reasons in the configurations |
| Mutants caught, all / control, top | 85% / 70% | 93.3% / 90% | `signoff run`; survivors in tb/README |
| Mutants caught, all / control, partition | 85% / 70% | 96.7% / 90% | `signoff run`, P20 |
| Partition cells, synthesis | about 22,000 (limit 44,000) | 24,470 | `signoff run`, P20 |
| Top cells of its own, synthesis | about 17,000 (limit 34,000, synthesis 1.5 times) | 37,120 (by unit in the specification, section 15.8) | `signoff run`, T8 |
| Setup / hold, partition | met | +5.5 ps at SS / +2.6 ps at FF | `signoff run`, P20 |
| Setup / hold, top | met | +3.3 ps at SS / +1.6 ps at FF (T14: +11.7 / +2.3 ps); the clock pulse of one register misses its minimum width by 118.8 ps at SS (listed) | `signoff run`, T15 |
| Clock slew and port-register skew, partition | 60 ps / 44.6 ps | 28.2 ps at TT / 39.7 ps at SS | `signoff run`, P20 |
| Clock slew and port-register skew, top | 60 ps / 44.6 ps | 537.8 ps at TT at one register behind a tree repeater (listed; T14: 37.1 ps) / 29.2 ps at SS (24.5 at TT, 25.7 at FF) | `signoff run`, T15 |
| `clk` insertion at SS, partition / flat | 250 / 450 ps | 245.1 ps / 719.9 ps (flat listed; 550.7 ps at FF; P19 and T14: 555.6 ps) | `make check-clock` on the sign-off outputs of P20 and T15 |
| Skew between registers across a boundary | at most 30 ps | 288.4 ps at SS, 253.0 ps at FF (listed; P19 and T14: 144.0 and 115.4 ps) | `make check-clock`, P20 and T15 |
| Slew, top | 320 ps | 16 pins over (listed): 12 on one clock-tree repeater net (625.9 ps), 3 north scan-crossing loads (379.8 ps at `scan_lockup_3_0/D`), one data pin at 321.6 ps; T14: 3 pins | `signoff run`, T15 |
| Static IR drop, partition / top | 0.8% / 2.2% | 0.66% / 1.92% | `signoff run`, P20 and T15 |
| Detailed-route violations, partition / top | none | 0 / 0 | `signoff run`, routing, P20 and T15 |
| DRC, partition / top | clean | clean on 46 of 228 sampled windows / clean on 265 of 1,323 sampled windows | `signoff run`, drc, P20 and T15 |
| LVS, equivalence, gate-level simulation | pass | pass at both levels | `signoff run`, P20 and T15 |
| Power, partition / top | reported | 72.0 / 330.3 mW (the top with its four partitions) | `signoff run`, P20 and T15 |
| Partition utilization, routed | 52% within 2 points | 53.5% | `scripts/check_placed.tcl` on P20 |
| SLVT cells, partition / top | at most 28% | 24.1% / 7.4% | `scripts/check_placed.tcl` on P20 and T15 |
| Die area, partition / top | at most 20,520 / 125,510 um2 | 20,517 / 125,503 um2 | `signoff run`, goals |
| Outline | about 2:1, long side west to east | 482.184 x 260.28 um, 1.85:1 | `scripts/check_placed.tcl` on T15 |
| Scan shift, every chain | all pass | partition 8 of 8, top 9 of 9 | `make scan-sim`: the partition on P20's final database, the top on T8's |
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

Latest work on the top (runs/closure_top.rst, sections 10 and 11):
- T15's misses had two causes, both read from its databases: a repeater
  that `clock_tree_synthesis -repair_clock_nets` put on station 3's gated
  tree drove 15 leaf buffers over 168 um (0.44 to 0.63 ns of slew), and
  the router took every scan crossing up a gap of the partition row rather
  than over a partition, with long legs inside the crossings' dont_touch
  nets and two crossings on neighbouring M7 tracks.
- The tree stage now rebuilds any clock net with far loads (cts_spine.tcl),
  each scan crossing stands in a channel between partitions with both ends
  at one column (flow/txa_top/global_place.tcl), `clk` stands over the
  spine's hub (pins.tcl), and the spine's trunk runs both ways from the
  hub. On T17's global route the crossings' loads read 101.7 to 107.1 ps of
  slew at SS (T15 routed: up to 379.8 ps), no spine branch is over the
  limit, the spine target is 415.4 ps at SS (T15: 490.5 ps), and setup and
  hold read +5.2 and +10.0 ps.
- T17 (commit 5ac3e75 on P20's views) reached GDS. On its routed ECO's
  extraction it reads setup -16.8 ps at SS (TNS -49.0 ps) and hold +3.0 ps
  at FF, with no route violation (runs/excerpts/eco_txa_top_t17.txt,
  runs/pictures/txa_top_t17_routed.png). It has not been judged by
  sign-off, nor by the project's own checks, so the table above still
  gives T15's top figures.

Closed:
- Specification, interface specification and review record (doc/).
- RTL of both levels, reference model, test cases and self-checking bench;
  all bench runs pass at both levels, with coverage and mutants in CI.
- The partition `txa_subblock`: SIGNOFF PASS on P20 from `make signoff`
  in a clean checkout (setup +5.5 ps at SS, hold +2.6 ps at FF, clock slew
  28.2 ps, port-register skew 39.7 ps, IR 0.66%, routing, drc and lvs
  clean); the placement check on its final database (13 passed:
  utilization 53.5%, SLVT 24.1%) and the scan shift simulation of its 8
  chains.
- The routed ECO at both levels (runs/routed_eco.rst).
- The top's power grid: sign-off's ir passes against 2.2% since T7 (T5
  read 4.47%), with the drop maps of T5 and T6 in runs/pictures.
- Scan chains stitched by location, checked by the placement check and a
  gate-level shift simulation of every chain (the partition on P20, the
  top on T8; neither check was run on T17, whose crossings stand in the
  channels between partitions).
- Four-state reset check in Icarus.
- `make signoff` end to end from a clean checkout (P20 and T15, commit
  2f68538), and `make handoff` and `make pin-orders` on final databases.
- Both fixed latencies in simulation: tone latency 12 cycles (at most 14)
  and receive latency 3 cycles on the RTL, and the bench's latency case on
  the final netlists in sign-off's gate-level runs (doc/interface.rst,
  section 2.6).
- The project's own checks: placement and settings, clock insertion and
  boundary skew, flat timing (whose flat session now takes the top's
  exceptions on partition pins as `-through`, with `make flat-timing-test`
  as its bad-input test), and the clock gate report of a clock-tree
  database (`make flow-subblock-clock-gates`).

Open (each miss stands in signoff/pending with its figure):
- The top is not signed off. T15, the last top judged by sign-off, fails
  in slack and clocks and is open in electrical through the tree repeater
  and the north scan crossings named above. T17, built to remove both
  causes, has not been judged by sign-off, and its routed ECO ended with
  setup -16.8 ps at SS on its own extraction.
- Flat clocks on P20 and T15 (`make check-clock`): flat insertion 719.9
  ps at SS against 450 ps and boundary skew up to 288.4 ps against 30 ps,
  both behind T15's tree repeater (P19 and T14: 555.6 and 144.0 ps). The
  partition's own port registers spread from 162.5 to 235.7 ps at SS, so
  the boundary skew cannot close from the top alone.
- Flat timing on P20 and T15 (`make flat-timing`, SS `func`): -134.8 ps
  across the boundary, on a path launched behind T15's tree repeater.
- The port budgets are still those set from P5 and T5; they are to be set
  again from flat timing of the closing runs.
- Release 1.0 has not been made: no top has been signed off. The
  hand-off views, pin orders and `signoff run --release` of the partition
  are ready for it; the integration notes still give P5's and T5's
  figures for the top's clocks, IR drop and flat timing.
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
