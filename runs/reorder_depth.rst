=======================================
Run record: reorder depth of the queues
=======================================

1 Purpose
=========

The bank-queue depth ``REORDER_DEPTH`` may lie between 4 and 8. It is set
from the first synthesis of ``txa_subblock`` to the depth whose cell count
comes nearest the partition estimate of 22,000 cells, provided the
workload's fill stays at or above 3.6 tones per cycle.

2 Method
========

The partition was synthesized by the project's ORFS configuration
(``flow/txa_subblock/config.mk``, ``make ... synth``) with a copy of the
shared package whose only change was the depth. Cell counts are Yosys's
``synth_stat.txt`` totals after mapping to ASAP7. The bench ran on the
whole top with the same package copy, under ``signoff run --only bench``;
the figures come from the workload and latency runs. Depth 6 is the first
synthesis of the design as written. RTL of commit d56b4fd.

3 Results
=========

The cell counts and bench figures are listed below.

=====  ===============  =============  ===============  ===============
Depth  Partition cells  Cell area um2  Fill, tones/cyc  Tone latency
=====  ===============  =============  ===============  ===============
4      18,223           13,800         3.989            12
5      20,855           14,200         3.991            12
6      23,867           14,700         3.994            12
8      29,100           15,500         3.996            12
=====  ===============  =============  ===============  ===============

The cell area includes the eight tone-grid SRAMs (11,236 um2). Every step
of depth adds about 2,600 to 3,100 cells, nearly all of them the 548 entry
flops and their load and select logic. Fill hardly moves, because points
arrive in tone order and a beat's four tones fall in four banks except
where a pilot is skipped.

4 Decision
==========

``REORDER_DEPTH`` is 5: 20,855 cells, 1,145 below the estimate, against
1,867 above it at depth 6. Fill is 3.991 tones per cycle and the latency
run gives 12 cycles. All eleven bench runs pass at depth 5.
