=================================
Hamster-TXA design review record
=================================

1 Plan review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each fault below was shown by a failing case. The
table gives the case, its severity, the fix now in the specification and the
test or run that covers it. A bench run is named by its plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - An 80 MHz 996-tone RU ends each symbol with four tones queued in banks
       1 and 3. A start that waits for empty queues gives 16 cycles, over the
       14-cycle budget.
     - high
     - The start travels beside the last beat. Queued tones are written into
       the buffer under read when their bank is not read, and the start waits
       only for queued tones among the first 32 of the read order
       (specification, section 6.3).
     - ``test=latency``; the partition's read-after-write assertion in every
       run
   * - R2
     - The next TX vector's RU map overwrote the map of the symbol still
       being read.
     - high
     - A new RU map is loaded only after every live partition has ended its
       last read of the previous PPDU (section 4.3).
     - ``test=back_to_back``
   * - R3
     - The fill figure counted pre-EHT symbols, which enter at one tone per
       cycle.
     - medium
     - The fill figure counts EHT data symbols only.
     - ``test=workload``
   * - R4
     - The partition's 18 um north band cannot hold the bank queues.
     - medium
     - Each bank's queue sits in its own channel between the bank's two
       macros; the north band holds the port register and lane steering.
     - Runs P1 and P2 (run record "first placement of both levels"): the
       north band holds the port register and lane steering, the queues sit
       in the channels
   * - R5
     - Zeroing punctured subchannels by frequency removes tones -258 and -257
       of a live 242-tone RU.
     - high
     - EHT symbols are zeroed by the RU map only; puncture bits zero pre-EHT
       symbols (section 7.2).
     - ``test=puncture``
   * - R6
     - A ready output accepted a beat in the cycle in which reset arrived.
     - medium
     - Superseded by case S5: ready outputs come from registers and fall one
       cycle before the synchronous reset takes effect (section 10).
     - ``test=reset_main``
   * - R7
     - A main-domain reset dropped beats of the receive bus.
     - medium
     - The three receive stages have no reset.
     - ``test=reset_main``; ``rx_out_`` is checked in every run
   * - R8
     - A TX vector with an RU outside the bandwidth filled buffers that are
       never read and hung the block.
     - medium
     - Such vectors are rejected and flagged (section 4.2).
     - ``test=malformed``
   * - R9
     - The first-cut partition gives 38% utilization, not 52%.
     - high
     - Utilization is defined as standard cells over the core left after
       macros and halos, measured by the project's script; the outline is
       sized from the first placed area.
     - Runs P1 and P2 with ``scripts/check_placed.tcl``: 40.6% at the first
       placement, a listed miss until the outline is fixed at RTL freeze
   * - R10
     - The register-to-register budget was 50 ps too generous.
     - medium
     - About 790 ps remain for logic at SS; the target at placement is about
       750 ps.
     - Runs P2 and T2: +20.0 ps and +14.8 ps at SS on ideal clocks, scan
       flops and clock gates in place
   * - R11
     - A partition that holds none of a symbol's last tones wrote the next
       symbol into the wrong buffer.
     - high
     - Every beat carries the write-buffer select (section 6.4).
     - ``test=back_to_back``
   * - R12
     - The order of points at the mapper port was assumed.
     - medium
     - The interface specification states it (mapper port).
     - Interface specification; ``test=workload`` fill figure

2 Second review
===============

A second reading of the plan and the requirements gave the cases below.
Case S7 was found in the RTL after freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or finding
     - Cover
   * - S1
     - Back-to-back 80 MHz symbols after idle: the shadow queue count
       ignored writes blocked by the read, so a bank queue could reach
       depth + 1 and lose a tone.
     - high
     - The queue rule and the shadow model both include the cycles in which
       the read blocks a queue (sections 6.1, 6.2, 7.1).
     - ``test=back_to_back``: after idle, each subblock's first symbol
       starts with tones queued in banks 1 and 3 that the read blocks
   * - S2
     - With 450 ps of clock insertion the ``sm_`` and ``rx_out_`` output
       budgets looked impossible.
     - medium
     - Not a fault of the plan: port budgets count from the mean clock
       arrival at the block's registers, so the insertion delay cancels. The
       return registers and receive stages must stay within 30 ps of that
       mean (specification, section 13.1), which the first clock tree run
       measures.
     - Not built yet: sign-off's port-skew check after the clock tree
   * - S3
     - Points of a rejected or reset PPDU were taken as the next PPDU's data.
     - high
     - The TX vector and ``map_tag`` carry a PPDU identifier; beats of
       another PPDU are accepted and dropped (section 5.1).
     - ``test=malformed``, ``test=mapper_errors``, ``test=reset_main``
   * - S4
     - A symbol whose last beat came early transmitted stale tones of an
       earlier symbol.
     - high
     - The tagger writes zeros into the remaining data tones before the
       start and counts the symbol as short (section 5.1).
     - ``test=mapper_errors``
   * - S5
     - The asynchronously gated ready outputs could make the mapper's flops
       metastable.
     - medium
     - Resets are synchronized in assertion and release; ready outputs come
       from registers and fall one cycle before the synchronous reset
       (section 10).
     - ``test=reset_main``, ``test=reset_ring``
   * - S6
     - Rejecting overlapping RUs refused every downlink MU-MIMO
       transmission.
     - high
     - An RU entry equal to an earlier one adds no runs; only a partial
       overlap rejects the vector (section 4.2).
     - ``test=ofdma``
   * - S7
     - The partition input ``wr_last`` was never read, because a read starts
       on ``ctl_start`` alone. Its 16 pins over the four copies, and the 28
       flops of the top that drove them (stations, trunk register and the
       tagger's candidate entries), served no function.
     - low
     - The port is removed with the top's last flags, which fed only it
       (section 5.2 and interface specification, section 3.1).
     - ``make lint``; every bench run at both levels; sign-off's structure
       check on the next final netlist, with no unread input allowed

3 Review of the partition's load enables
========================================

The clock gates of the partition's bank queues and RU map register were
replaced by load enables after RTL freeze (specification, section 15.6).
That change was read once more, by a reviewer who had not made it, for
cases that fail. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or finding
     - Cover
   * - E1
     - Without an enable flop in the kit, each of the 2,851 entry and RU map
       flops takes a recirculating mux: synthesis grew from 20,958 to
       26,487 cells and by 607 um2, and the outline is at its cap.
       Utilization leaves 52% within 2 points.
     - high
     - Not fixed. A smaller depth would restore the area, but fill on the
       worst allocation then falls below 3.6 (specification, section 15.3),
       so the utilization miss is listed with its figure (56.3% in run P7
       after global routing).
     - ``scripts/check_placed.tcl`` on every placed and routed run
   * - E2
     - An entry or the RU map loading in a cycle where the gated clock would
       not have pulsed, or the reverse.
     - none
     - With the test enable low, the gate passed an edge exactly when its
       enable was high at that edge, which is the condition the enable
       samples. Reset and the read-after-write assertion are unchanged.
     - Every bench run at both levels; sign-off's equivalence of RTL and
       netlist
   * - E3
     - An unknown load before the first reset now holds the entry, where the
       gate made an unknown clock, so the four-state check is more lenient
       there.
     - low
     - The entries are unknown before reset in both forms, and nothing
       observable depends on them until they are loaded.
     - ``make fourstate``; gate-level simulation
   * - E4
     - ``ctl_map_load`` now drives 111 mux selects from a partition input.
     - low
     - 151 ps of slack at SS on the synthesized netlist, with the 62% port
       budget; the map register lies next to its pins.
     - Sign-off's slack and port budgets on the routed partition
   * - E5
     - Each entry's load now drives 137 mux selects.
     - low
     - 387.5 ps of slack into the entries on the synthesized netlist.
     - Sign-off's slack on the routed partition
   * - E6
     - With no clock gate and no ``test_mode`` pin, ``scan_en`` is read only
       by the scan flops stitched after placement, and lint reports it unused
       in the RTL.
     - low
     - Expected: the scan ports are listed as inserted in the sign-off
       configuration, and the shift mode holds ``scan_en`` at 1.
     - ``make scan-sim``; sign-off's structure check on the final netlist
   * - E7
     - Pin lists, the integration notes and the scan notes still named the
       partition's ``test_mode``.
     - low
     - The interface specification, the partition's pin script, SDC and
       sign-off configuration were changed with the RTL; the pin order
       files and the integration notes are written again from the next
       partition run.
     - ``make pin-orders`` on the release run
   * - E8
     - The known mutant survivor on an entry gate's test enable, and the
       mutant draw itself, refer to gates that no longer exist.
     - low
     - The mutant runs are made again on the new RTL and the survivors
       listed anew.
     - ``make check-function``
   * - E9
     - 62.5% of the partition's flops now take every clock edge, so the
       partition draws more power, and its current adds to the top's drop.
     - low
     - No limit binds power; the drop is measured on the next full runs.
     - Sign-off's power and ir at both levels

4 Review of the queue depth and two-write loads
===============================================

``REORDER_DEPTH`` went from 5 to 6 for the fill floor on the worst
allocation (specification, section 15.3), and the queue entries load from
the first two writes of a beat. The change was read by a reviewer who had
not made it. The reviewer worked the two-write bound through every ordered
pair of RUs at 80 MHz, the whole-band RUs at 20 and 40 MHz, the 2x996 and
4x996 RUs and pairs across segments at 160 MHz, checked the shadow's room
against the queue by hand, and ran 188 further PPDUs of heavy 26-tone sets
in fixed and random orders through the bench. No legal input put three
points of one beat into one bank, and no PPDU read below 3.600 tones per
cycle. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or finding
     - Cover
   * - Q1
     - A beat with three writes to one bank (local indices 0, 4 and 8,
       driven straight into the crossbar and queue) lost its third write
       with no overflow flag, since only the simulation assertion saw it.
       Section 6.1 still said that every valid lane is appended.
     - medium
     - A third write sets the overflow flag. Section 6.1 and the interface
       specification state the bound of two.
     - Assertion ``two_writes`` in every bench run; the queue-level case
       with assertions off sets the sticky flag (run record "Fill floor")
   * - Q2
     - The specification still gave depth 7 while the RTL held 6.
     - low
     - Sections 6.1, 15.3 and 15.6 give depth 6.
     - Reading
   * - Q3
     - Two survivor notes in tb/README named old line numbers, and one named
       a signal that no longer exists.
     - low
     - The notes follow the present RTL.
     - The next mutant run
   * - Q4
     - The reference model's start rule still checked a depth of 5, so a
       case that legally queues six tones would have been refused.
     - low
     - The model uses 6. The generated cases are unchanged.
     - ``make cases``
   * - Q5
     - The run record gave the workload's fill at depth 6 as 3.994.
     - low
     - It reads 3.993.
     - ``test=workload``
