==========================================
Run record: first placement of both levels
==========================================

1 Runs
======

The partition ``txa_subblock`` was taken through detailed placement and the
top ``txa_top`` through global and then detailed placement, with the
project's floorplan, power grid, scan-flop swap and placement hooks
(``flow/``), eight threads. Timing was read with ``flow/common/timing_report.tcl``
at SS in the ``func`` mode, with ideal clocks, 5% derates and 27 ps of setup
uncertainty. P1 ran on the first RTL that linted (reorder depth 6). P2, T1
and T2 ran on the RTL of commit 2441ebc (depth 5), the top with the
partition's abstract and timing views from P2.

2 Partition
===========

The eight tone-grid SRAMs stand as the plan gives them: two rows of two
banks, each bank's buffer 0 mirrored (MY) and buffer 1 in R0 across a
24.0 um logic channel, the outer SRAMs flush with the west and east edges.
The outline is 114.912 x 185.76 um rather than 117 x 186, because at 117 um a
6 um strip was left between the two pairs, whose rows held no usable site and
whose end caps stopped detailed placement (DPL-0033). The pairs now stand
back to back.

The worst path of P2 is a port path, with 20 ps of slack:

::

   Startpoint: u_read_sequencer.late_start$_SDFFE_PN0P_
   Endpoint: status_late_start (output port clocked by clk)
     96.1   96.1 ^ u_read_sequencer.late_start$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     ...
    310.1 v status_late_start (out)
   -535.7  330.1   output external delay
             20.0   slack (MET)

The first budgets give the outside 60% of the period, so a port path keeps
about 330 ps inside the partition. The worst register-to-register path,
``u_write_port.lane_index[0]`` to a queue entry of bank 2, takes 757 ps over
nine cells and meets with 72 ps.

A trial global route of P1 used 36.4% of the routing resource with no
overflow:

::

   M2   251562   91459   36.36%   0 / 0 / 0
   M3   346095  212244   61.33%   0 / 0 / 0
   M5   375944  138588   36.86%   0 / 0 / 0
   Total 1586611 577499  36.40%   0 / 0 / 0

The picture (pictures/txa_subblock_place.png) shows the north band full of
the port register and lane steering, as the plan intends, and the read
datapath at the south end of the east channel. The south half of the west
channel holds few cells: bank 2's queue sits north of its SRAMs. Utilization
by the plan's definition is 40.6% (3,655 of 8,993 um2), against 52% within 2
points, so the channels must narrow once routing growth is known; the
outline is fixed at RTL freeze.

3 Top
=====

At global placement (T1) the worst path missed by 46.3 ps:

::

   Startpoint: u_symctl.write_state[2]$_SDFF_PP0_
   Endpoint: u_tagger.entry_data[725]$_DFF_P_
    669.9 v place10042/Y (BUFx6f_ASAP7_75t_L)     fanout 50
    875.4 ^ u_tagger.entry_data[725]$_DFF_P_/D
            -46.3   slack (VIOLATED)

The path is 15 cells, six of them buffers, and carries the tagger's
entry-load enable to 50 loads. Timing repair after resizing (T2) closed it:
detailed placement left +14.8 ps at SS. The fast corner shows -0.9 ps of hold
at the tone-run SRAM's address pins on ideal clocks, which hold repair after
the clock tree will take.

A trial global route of the first top netlist overflowed 1,035 times, 1,020
of them on M6 along the partitions' south edges, where the four 130-bit lanes
leave the partitions and the receive bus runs in the south band. That route
was made before repair and on an earlier netlist; it is the first thing the
next routing run must read.

The top has 36,507 cells of its own at synthesis (9,871 flops), against the
plan's estimate of 17,000 and within the limit of 1.5 x 34,000. The trunk, the
four stations, the ingress with its spare entry, the return registers and the
receive stages alone hold about 6,200 flops, which the estimate did not
count in full.

4 Figures
=========

The figures before and after are listed below.

=================================  ===========  ===========
Figure                             Before       After
=================================  ===========  ===========
Partition WNS at SS (P1, P2)       +15.6 ps     +20.0 ps
Partition utilization (P1, P2)     46.4%        40.6%
Partition SLVT share               not read     8.6%
Top WNS at SS (T1, T2)             -46.3 ps     +14.8 ps
Top SLVT share (T1, T2)            not read     4.4%
=================================  ===========  ===========

5 Not checked
=============

No clock tree was built, so hold and clock skew are not judged, and the
partition's timing views carry no clock latency. Slew misses of up to 22 ps
in the partition and 46 ps at the top remain after placement. The top grid's
via cut pitches follow the kit notes and have not been held to the DRC deck;
55 missing-via warnings remain at SRAM edge straps. Scan chains are swapped
but not stitched.
