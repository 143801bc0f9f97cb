==============================================
Run record: fill floor on 26-tone allocations
==============================================

1 Failure
=========

At ``REORDER_DEPTH`` = 5 a legal 320 MHz allocation of 72 26-tone RUs, with
the mapper offering every beat at once, sustained 3.578 tones per cycle
against the floor of 3.6 (specification, section 16.2). Every tone came out
right and STATUS stayed clean, but ``map_ready`` fell again and again inside
every data symbol. The RUs were those at index 37s + n for every segment s
and n in {0, 3, 4, 6, 7, 10, 11, 14, 17, 20, 21, 23, 24, 27, 28, 31, 34,
35}. The depth had been chosen from in-order 4x996 traffic (run record
"Reorder depth"), on which no beat is held.

2 Cause
=======

The two pilots of each of these RUs fall on even tones, so each RU puts 7 of
its 24 data tones into bank 1, and each segment 126 of its 432 tones. A
queue writes one entry a cycle, so that queue needs 126 cycles against the
108 cycles of the beats, and the shadow queues hold beats until the walk of
a segment takes 126 less the depth. The derivation over every RU size, bank
and entry order is in the specification, section 15.3, and
``model/fill_bound.py`` computes it. Only 26-tone RUs can pull fill below
3.6, and the worst segment holds the 18 RUs heavy in bank 1 or the 18 heavy
in bank 3.

3 Runs
======

The bench gained the run ``test=fill``: two 320 MHz PPDUs with six data
symbols each, PPDU 5 on the bank 1 set in ascending order and PPDU 6 on the
bank 3 set with each segment's RUs in descending order, then PPDU 7 on the
bank 1 set at 80 MHz and PPDU 8 on the bank 3 set at 160 MHz, added with the
case of section 5. Each PPDU's fill,
first data symbol left out, must be at least 3.6. The run was built on a
copy of the RTL whose only change was the depth, under the bench's own
Verilator build. The runs at depths 5 and 6 held PPDUs 5 and 6 only. The
lines they printed are listed below.

.. code-block:: text

   depth 5
   txa_tb: fill of PPDU 5 8640 points in 2415 cycles, 3.578 tones per cycle
   txa_tb: fill of PPDU 5 below its floor of 3.6 tones per cycle
   txa_tb: fill of PPDU 6 8640 points in 2420 cycles, 3.570 tones per cycle
   txa_tb: fill of PPDU 6 below its floor of 3.6 tones per cycle
   BENCH FAIL

   depth 6
   txa_tb: fill of PPDU 5 8640 points in 2395 cycles, 3.608 tones per cycle
   txa_tb: fill of PPDU 6 8640 points in 2400 cycles, 3.600 tones per cycle
   BENCH PASS

   depth 7, with PPDUs 7 and 8
   txa_tb: fill of PPDU 5 8640 points in 2375 cycles, 3.638 tones per cycle
   txa_tb: fill of PPDU 6 8640 points in 2380 cycles, 3.630 tones per cycle
   txa_tb: fill of PPDU 7 2160 points in 590 cycles, 3.661 tones per cycle
   txa_tb: fill of PPDU 8 4320 points in 1190 cycles, 3.630 tones per cycle
   BENCH PASS

Every tone matched the model at each depth. Each PPDU's first data symbol
took 809 and 1,692 cycles (its first beat waits through the pre-EHT
symbols), against 476 to 484 for the others, which is why it is left out.

4 Fix
=====

Depth 6 meets the floor on PPDU 6 with no cycle to spare, so the depth is 7,
which leaves four cycles a symbol on the worst allocation. The workload's
fill is 3.994 at depth 7. The first synthesis of the partition at depth 7
(commit ddfdcc0) is compared below with run P20's at depth 5 and a
synthesis at depth 6 (commit 5e0ea50).

=====  ===============  =============  =====  ====================
Depth  Cells            Cell area um2  Flops  Source
=====  ===============  =============  =====  ====================
5      24,470           not recorded   -      run P20, sign-off
6      29,068           4,149.5        5,118  Yosys, commit 5e0ea50
7      31,250           4,561.7        5,678  Yosys, commit ddfdcc0
=====  ===============  =============  =====  ====================

The cell counts include the eight SRAMs, and the cell area is standard cells
only. Each step of depth adds 560 flops and about 410 um2, since an entry loads
from any of the four lanes through a load enable. At depth 7 the cells
take 56.4% of the partition's free core of 8,085 um2 before the clock tree
and its repairs, against the target of 52% within 2 points at routing. The
outline is at its cap (specification, section 15.4), so the utilization miss
stands with its figure in signoff/pending.

5 Symbol after a start with tones queued
========================================

The top's mutant run at depth 7 left a new survivor: the shadow's ``older``
count held at reset, so that the shadow no longer models reads that block
queued tones of a started symbol. None of the runs then started a symbol
with a queue nearly full. The 80 MHz bank 1 set with idle before symbols 2
and 4 does, because each of those symbols starts beside its last beat with
seven tones in bank 1, and the next symbol floods the same queue at once.
The mutant then overflows the queue (4 lane errors, BENCH FAIL), and the
RTL passes. That PPDU joined the back_to_back run. The signoff mutant
changes the count of one queue only, so that run also starts such a symbol
in every subblock with the bank 1 set and with the bank 3 set (320 MHz,
three data symbols, idle before the second), and the mutant then fails it
(2 lane errors).

The same PPDU read 3.576 tones per cycle over its counted symbols, below the
floor. Its symbols after a queued start took 125 cycles against 118 (the
lines below, from a run with the bench's ``+detail``), because the queued
tones are written only when the read does not take their bank.

.. code-block:: text

   txa_tb: symbol 20, 432 points in 118 cycles
   txa_tb: symbol 21, 432 points in 125 cycles
   txa_tb: symbol 22, 432 points in 118 cycles
   txa_tb: symbol 23, 432 points in 125 cycles

The floor is held for a mapper that offers every beat (specification,
section 15.3), under which no start finds tones queued, and this case is
listed there as a limit of the design. It is not held to the floor in any
run.

6 Not checked
=============

The layout run at depth 6 was stopped at global
route once depth 7 was chosen, and none of its figures are used.
