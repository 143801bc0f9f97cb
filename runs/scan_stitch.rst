===================================
Run record: scan chains by location
===================================

1 Runs
======

P3 and T3 repeat P2 and T2 with the scan chains stitched by
``flow/common/scan_stitch.tcl`` after global placement, on the RTL of commit
2441ebc. The top was placed on the views of P3. Timing was read as for the
first placement (SS, ``func``, ideal clocks).

2 Partition
===========

The partition's scan flops are split by x into eight equal shares, and each
share is walked in an even number of columns, so every chain starts and ends
at the north edge beside its ``scan_in`` and ``scan_out`` pins, which are now
fixed side by side in chain order. The project's placement check reads:

::

   PASS scan_flops 4558 scan flops, 0 synchronizer flops, 0 plain
   PASS scan_chains 8 chains of 569 to 570 flops
   PASS unconstrained 0 found

Chains 0 and 4 hold 569 flops and invert, because the scan flop has only QN.
Placed setup slack at SS went from +20.0 ps (P2) to +30.9 ps, and hold on
ideal clocks is +8.2 ps.

3 Top
=====

Each of chains 0 to 7 runs east through a lane of the north strip, crosses
the partition row at its east end, comes back west through a lane of the
south band and enters ``u_subblock0.scan_in[i]`` through a DLLx1 lockup
latch; a lockup latch stands in front of every partition scan input. Chain 8
holds the 161 flops of the ``ring_clk`` domain. Synchronizer flops stay off
the chains. The check reads:

::

   MISS scan_chains 9 chains of 161 to 1214 flops, chain 0 branches or stops
        after 536 flops, chain 1 branches or stops after 1147 flops, chain 3
        branches or stops after 1135 flops, 818 scan flops on no chain

The script sorted flops into strip and band by the partition row's top edge
and placed each return buffer beside the highest band flop. One flop counted
as band lay in the strip, which pulled its buffer into the strip; the hop
from the band into the partition then got five repair buffers, more than the
check's walk follows. The script now splits strip and band at the row's
middle and places the crossing cells from the row's edges. That version was
tried only on a scratch copy of an older top placement, where the check
passed; the top has not been placed with it yet, so the miss stays listed.

Top setup slack at SS is +3.3 ps after repair and detailed placement, and
hold on ideal clocks +8.6 ps.

4 Not checked
=============

No shift simulation has run through the chains yet. Whether the lockup
latches and the crossing buffers need ``[[allow]]`` entries in sign-off has
not been checked, and the crossing nets over the partition row (over 190 um)
have not been held to the slew limit.
