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
| Scan shift, every chain | all pass | partition 8 of 8, top 9 of 9 | `make scan-sim` on the final databases of P8 and T8 (the run on P20 and T15 had not ended when these figures were written) |
| Four-state reset check | no unknown control output | pass | `make fourstate`, in CI |

## Status

RTL freeze was declared at commit a28d0b8. Since then the RTL changed
three times, each with its reason in its commit: the unread partition
input `wr_last` was removed with the top flops that drove it (09c063e), the
partition's 21 clock gates were replaced by load enables, which took its
`test_mode` pin (d8520ec), and the bank queue's read-after-write assertion
waits for the first reset (c15bd0a, after T8's gate-level failure). Each
change had a fresh review, and its findings are rows of
doc/design_review.rst.

Recent runs (runs/runs.rst, runs/routed_eco.rst,
runs/closure_top.rst), on the RTL of commit c15bd0a:
- The routed ECO works. Every earlier trial (P5, P8 to P13) had run on
  wires that the ECO's own extraction had rewritten in its session
  (OpenROAD's DRC engine counted 26 markers in a window of a clean routed
  database before an extraction and 31,567 after it); P13's sign-off
  failures (6,238 corner-spacing markers, wires missing from the GDS) came
  from writing the database after that extraction. The ECO now extracts
  in a process of its own, reads the SDC again on the extraction (the port
  budgets' reference register then matches sign-off's), keeps the wires of
  the nets that it does not touch in the partition, and repairs in rounds
  (runs/routed_eco.rst, section 7). P18, the partition as the flow now
  builds it, is signed off: SIGNOFF PASS, 28 checks.
- T10 built the top on P10's views with the partition row's channels
  closed below M7 and 8-sink clock leaves; a partial sign-off without its
  ECO (runs/excerpts/signoff_txa_top_t10_partial.txt) read setup -32.4 ps
  at SS, hold -28.8 ps at FF, 8 slew pins (worst 579.5 ps at
  `scan_lockup_3_0/D`), clock slew 81.8 ps at TT and port-register skew
  47.1 ps at SS, routing pass, and every gate-level run passing.
- T11, the top on P18's views with the gated trees' wide leaves split
  (runs/closure_top.rst, section 6), finished without its ECO (its route
  stopped with DRT-1231 and the fallback reroute stalled), read setup
  -99.2 ps at SS, hold -41.6 ps at FF, 10 slew pins, clock slew 122.6 ps
  at 3 pins and port-register skew 51.1 ps at 7 registers
  (runs/excerpts/signoff_txa_top_t11.txt).
- T12, the top on P18's views with no gate cloning after the global route
  and the registers on wide tap leaves and on tree nets above the leaves
  split (runs/closure_top.rst, section 7): its ECO stopped in its setup
  repair with RSZ-0074 on one net, three ways of going on stopped there
  too, and the flow finished T12 without the ECO. Judged in full: clock
  slew passes (36.2 ps), levels passes (both levels now read the views'
  copy of the partition GDS), setup -66.2 ps at SS, hold -26.9 ps at FF,
  3 slew pins (`scan_lockup_3_0/D` 612.9 ps), port-register skew 57.6 ps
  at 118 registers; routing, lvs, drc, ir and gatesim pass.
- T13 and T14: the top's routed ECO completed for the first time, on
  T12's routed database (runs/routed_eco.rst, sections 9 and 10;
  runs/closure_top.rst, section 8). Its setup repair keeps its buffers
  (the buffer removal had stopped T12's ECO with RSZ-0074), it balances
  the port registers' clock groups with spine delay buffers on its
  extraction, and it routes every signal net again (the kept-wire route
  stopped twice with DRT-1231 and then held 552 violations). T14 adds
  wide wires on the scan crossings. Judged in full: setup +11.7 ps at SS,
  hold +2.3 ps at FF, port-register skew 41.5 ps, clock slew 37.1 ps,
  routing, drc, lvs, ir and gatesim pass; open only in electrical.
- P19: `make signoff-subblock` in a clean checkout of commit 71b01a7
  rebuilt the partition from synthesis and signed it off (SIGNOFF PASS, 28
  checks, the figures of P18, views byte-equal but for the GDS's dates).
- P20 and T15: `make signoff` end to end in a clean checkout of commit
  2f68538 with `build/` empty (6 h 0 min to the end of the top's
  sign-off at 14 threads; runs/closure_top.rst, section 9). The stitch
  now stands each scan crossing on a column clear of the M7 straps and
  the south crossings above the band's first flop; the port-register
  search and spine delay buffers are shared (flow/common/port_clock.tcl).
  P20 is SIGNOFF PASS and passes `signoff run --release`. T15 passes setup,
  hold and port skew but fails through a tree repeater that
  `clock_tree_synthesis -repair_clock_nets` put on station 3's gated tree
  (one net of 15 leaf buffers and a register over 168 um), and its three
  north scan crossings still read 363.5 to 379.8 ps on straight columns.

Closed:
- Specification, interface specification and review record (doc/).
- RTL of both levels, reference model, test cases and self-checking bench;
  all bench runs pass at both levels, with coverage and mutants in CI.
- The partition `txa_subblock`: SIGNOFF PASS on P20 from `make signoff`
  in a clean checkout (setup +5.5 ps at SS, hold +2.6 ps at FF, clock slew
  28.2 ps, port-register skew 39.7 ps, IR 0.66%, routing, drc and lvs
  clean), and `signoff run --release` on it (SIGNOFF PASS, 29 checks); the
  project's placement check on its final database (13 passed: utilization
  53.5%, SLVT 24.1%).
- The top's setup, hold and port-register skew in sign-off (T15: +3.3 ps
  at SS, +1.6 ps at FF, 29.2 ps), with routing, drc, lvs, ir (1.92%),
  gatesim and power; the placement check on its final database (13
  passed: SLVT 7.4%, outline 1.85:1).
- The top's power grid: sign-off's ir passes against 2.2% since T7 (T5
  read 4.47%), with the drop maps of T5 and T6 in runs/pictures.
- Scan chains stitched by location, checked by the placement check and by a
  gate-level shift simulation of every chain on the final databases of P8
  and T8 (the shift simulation of the P20 and T15 `make signoff` was not
  read: it had not ended when these figures were written).
- Four-state reset check in Icarus (FOURSTATE PASS on P20 and T15).
- `make signoff` end to end from a clean checkout (P20 and T15), and
  `make handoff` and `make pin-orders` on its final databases (the views in
  12.8 minutes at 2 threads, runs/excerpts/handoff_sources_p20_t15.txt;
  the pin orders in doc/pins/ from T15 and P20, unchanged but for the run
  named in their headers).
- Both fixed latencies in simulation: tone latency 12 cycles (at most 14)
  and receive latency 3 cycles on the RTL; on T15's final netlist the
  bench's latency case, which checks both bounds, passes in sign-off's four
  gate-level runs (doc/interface.rst, section 2.6).
- The project's own checks: placement and settings, clock insertion and
  boundary skew, flat timing, and the clock gate report of a clock-tree
  database (`make flow-subblock-clock-gates`).

Open (each miss stands in signoff/pending with its figure):
- The top is not signed off. T15's sign-off fails in slack and clocks and
  is open in electrical: the tree repeater on station 3's gated tree gives
  12 pins 0.44 to 0.63 ns of slew, and the register on its net 537.8 ps of
  clock slew and a clock pulse 118.8 ps short of its minimum width; the
  three north scan crossings read 363.5 to 379.8 ps against 320 ps (the
  south crossings now pass); one data pin reads 321.6 ps. The tree fix
  and a wider M7 rule for the crossings need a new top run.
- Flat clocks and timing on P20 and T15 (`make check-clock`, `make
  flat-timing`): flat insertion 719.9 ps at SS against 450 ps, boundary
  skew up to 288.4 ps against 30 ps, both behind the tree repeater (P19
  and T14: 555.6 and 144.0 ps); flat timing across the boundary reads
  setup -207.3 ps at SS in `func`, on scan-entry paths that the top's SDC
  excludes on the partitions' pins and that the flat session does not
  exclude (a weakness of the flat check), and -134.8 ps on the first
  functional path, launched behind the repeater; at FF hold +0.4 ps and
  setup +82.9 ps. The FF `shift` run was not read.
- Partition utilization at placement is 49.8% of the free core (P9's
  netlist) against 52% within 2 points; after routing P20 reads 53.5%,
  within the band (`make check-placed`).
- The port budgets are still those set from P5 and T5 (`make
  port-budgets` of the P20 and T15 `make signoff` was not read: it had not
  ended when these figures were written).
- Release 1.0 has not been made: the top is not signed off, and its best
  database (T14) is no longer on the machine and is not what commit
  2f68538 builds. The hand-off views, pin orders and `signoff run
  --release` of the partition are ready for it; the integration notes'
  figures are still mostly those of P5 and T5.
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
