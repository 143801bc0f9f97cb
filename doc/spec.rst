=====================================================
Hamster-TXA transmit tone assembler: specification
=====================================================

1 Design
========

Hamster-TXA places transmit constellation points on their OFDM tones for the
6 GHz radio of the access-point chip. It takes points from the constellation
mapper at four tones per cycle, writes each to its tone in a double-buffered
tone grid of 4,096 tones (320 MHz at 78.125 kHz spacing) and reads the grid out
to the spatial mapper at one tone per cycle on each of four lanes, one lane for
each 80 MHz subblock. A tone is 128 bits: four spatial streams, each a 16-bit I
and a 16-bit Q in two's complement. At 1.12 GHz a full 4,096-tone symbol moves
every 1,024 cycles (0.91 us).

The design has two levels. The top level, ``txa_top``, holds the ingress
registers, the allocation unit, the ingress tagger, the legacy-field
generator, the symbol controller, the write trunk with its four stations, the
return registers, the receive pass-through and the ring node with the register
file. The partition, ``txa_subblock``, is placed four times (``u_subblock0``
to ``u_subblock3``, subblock 0 lowest in frequency). It owns the tone grid of
one subblock with its write port, crossbar, bank queues, read sequencer and
read datapath. The partition has no identity of its own: everything that
depends on its subblock arrives on its ``ctl_`` port, so all four copies are
identical.

Ports, registers and message formats are given in the interface
specification (Hamster-TXA interface specification). This document gives the
function.

2 Tone numbering
================

2.1 Global and local tones
--------------------------

A tone is named by its global index ``t`` (0 to 4,095) or, inside a partition,
by its local index ``l = t mod 1024`` in subblock ``s = t div 1024``. The
subcarrier ``k`` of a PPDU of bandwidth B maps to the global index as given
below.

=========  ========================  =========  ==============
Bandwidth  Subcarriers k             t          Live subblocks
=========  ========================  =========  ==============
20 MHz     -128 to 127               k + 128    0 (tones 0 to 255)
40 MHz     -256 to 255               k + 256    0 (tones 0 to 511)
80 MHz     -512 to 511               k + 512    0
160 MHz    -1,024 to 1,023           k + 1,024  0 and 1
320 MHz    -2,048 to 2,047           k + 2,048  0 to 3
=========  ========================  =========  ==============

At 80 MHz and wider, each subblock is an 80 MHz segment. Its segment
subcarrier is ``k80 = l - 512`` (-512 to 511), and every segment follows the
same 80 MHz tone plan of section 3.

2.2 Pre-EHT tones
-----------------

Pre-EHT symbols (L-STF through EHT-SIG) use the legacy spacing of 312.5 kHz:
64 legacy tones in each 20 MHz subchannel, legacy subcarrier ``m = i - 32``
for legacy tone ``i`` (0 to 63). Subchannel ``c`` (0 to 15) lies in subblock
``c div 4`` as its local subchannel ``c mod 4``.

2.3 Bank map
------------

Each partition holds four banks, and each bank holds two buffers of 256
words. A write carries a 10-bit local index ``x``. The bank is ``x[1:0]`` and
the word address ``x[9:2]``, for every symbol kind:

* EHT symbols: ``x = l``, so bank = tone mod 4 and address = tone div 4.
* Pre-EHT symbols: ``x = {2'b00, i[5:0], c[1:0]}``, so bank = local subchannel
  and address = legacy tone. A pre-EHT symbol uses a quarter of each bank.

The generator writes one legacy tone into all four subchannels of a partition
in one cycle, and with this map the four writes land in four banks.

3 Resource-unit plan
====================

3.1 80 MHz segment
------------------

Every 80 MHz segment uses the tone plan below, after IEEE 802.11be, clause
36.3.2 (subcarriers and resource allocation). Ranges are in ``k80`` and
inclusive. The upper half mirrors the lower half: the RU of index ``n`` of a
size with ``N`` RUs in the segment covers the negated range of RU ``N-1-n``.

The 26-tone RUs, 37 in a segment, are listed below for the lower half. RU 18
is the centre RU, -16 to -4 and 4 to 16, and has two runs.

==  ================  ==  ================  ==  ================
n   range             n   range             n   range
==  ================  ==  ================  ==  ================
0   -499 to -474      6   -339 to -314      12  -177 to -152
1   -473 to -448      7   -311 to -286      13  -150 to -125
2   -445 to -420      8   -285 to -260      14  -123 to -98
3   -419 to -394      9   -257 to -232      15  -97 to -72
4   -392 to -367      10  -231 to -206      16  -69 to -44
5   -365 to -340      11  -203 to -178      17  -43 to -18
==  ================  ==  ================  ==  ================

The larger RUs of the lower half are listed below.

=====  ==  =====================================================
Size   N   Lower-half ranges, by index
=====  ==  =====================================================
52     16  0: -499 to -448, 1: -445 to -394, 2: -365 to -314,
           3: -311 to -260, 4: -257 to -206, 5: -203 to -152,
           6: -123 to -72, 7: -69 to -18
106    8   0: -499 to -394, 1: -365 to -260, 2: -257 to -152,
           3: -123 to -18
242    4   0: -500 to -259, 1: -258 to -17
484    2   0: -500 to -17
996    1   0: -500 to -3 and 3 to 500
=====  ==  =====================================================

Tones with ``|k80|`` above 500 are guards and tones with ``|k80|`` up to 2
are DC. Both are null in every symbol.

3.2 Slots
---------

A slot is the tone range of one 26-tone RU. Slot ``n`` of a segment belongs
to 242-tone chunk ``n div 9`` for n up to 17 and ``(n - 1) div 9`` for n from
19. The centre slot 18 belongs to chunks 1 and 2. Chunk ``q`` of a segment is
the 242-tone RU of index ``q``, and it is the RU of local 20 MHz subchannel
``q``.

The tones that lie in no slot (gap tones) belong to the smallest RU listed
below and to every RU that contains it. The reference slot is a slot of that
RU. Magnitudes are of ``k80``, and for positive ``k80`` the reference slot is
``36 - n``.

=================  ===================  ==============
abs(k80)           Smallest RU          Reference slot
=================  ===================  ==============
500, 393, 366      242                  0
446, 447           106                  0
312, 313           106                  5
259                242                  0
258, 151, 124, 17  242                  9
204, 205           106                  9
70, 71             106                  14
3                  996                  0
=================  ===================  ==============

3.3 Pilots
----------

Pilot positions depend on the size of the RU that holds the tone. The sets
below give ``abs(k80)``, and both signs are pilots.

========================  ======================================================
RU size                   abs(k80) of pilots
========================  ======================================================
26, 52                    10, 24, 38, 50, 64, 78, 92, 104, 118, 130, 144, 158,
                          172, 184, 198, 212, 226, 238, 252, 266, 280, 292, 306,
                          320, 334, 346, 360, 372, 386, 400, 414, 426, 440, 454,
                          468, 480, 494
106, 242, 484             24, 50, 92, 118, 158, 184, 226, 252, 266, 292, 334,
                          360, 400, 426, 468, 494
996, 2x996, 4x996         24, 92, 158, 226, 266, 334, 400, 468
========================  ======================================================

Every pilot is on an even tone.

3.4 20 and 40 MHz
-----------------

At 20 and 40 MHz only the whole-bandwidth RU is supported. The tables are
in ``k``.

======  ========  ==========================  ======================================
Width   RU        Range                       abs(k) of pilots
======  ========  ==========================  ======================================
20 MHz  242       -122 to -2 and 2 to 122     22, 48, 90, 116
40 MHz  484       -244 to -3 and 3 to 244     10, 36, 78, 104, 144, 170, 212, 238
======  ========  ==========================  ======================================

3.5 RU sizes and indices
------------------------

An RU assignment names a size code and an index within the bandwidth, lowest
frequency first. For 80 MHz and wider the segment is ``index div N`` and the
RU within it ``index mod N``, with ``N`` from section 3.1.

====  ======  ======================================================
Code  Size    Indices
====  ======  ======================================================
0     26      37 per segment
1     52      16 per segment
2     106     8 per segment
3     242     4 per segment, at 20 MHz index 0
4     484     2 per segment, at 40 MHz index 0
5     996     1 per segment
6     2x996   index j covers segments 2j and 2j+1 (160 and 320 MHz)
7     4x996   index 0 covers segments 0 to 3 (320 MHz)
====  ======  ======================================================

4 Allocation unit
=================

4.1 Decoding
------------

A TX vector is a header beat followed by its RU entries (interface
specification, TX vector). The allocation unit takes the entries in order and
turns each into runs. A run is a range of consecutive tones of one RU with no
null inside, so a run never crosses DC. A 996-tone RU gives two runs, a 2x996
four, a 4x996 eight and the centre 26-tone RU two. At 20 and 40 MHz the
whole-bandwidth RU also gives two runs, split at DC. Every other RU gives one
run. The runs of one RU follow in ascending tone order. Runs are stored in
the tone-run SRAM in entry order, one run per word, and the tagger walks them
in that order in every EHT data symbol.

The allocation unit also builds the RU map of each subblock: for each of its
37 slots, the size code of the RU that covers it, or unassigned. At 20 and 40
MHz, slot 0 alone carries the code.

4.2 Rejection
-------------

A vector is rejected, and no part of it is used, if any of the following
holds. A rejected vector is still taken whole, sets the reject flag and counts
once.

* The bandwidth code is not 20, 40, 80, 160 or 320 MHz, the vector has no RU
  entry, or its count of data symbols is 0.
* An RU's size is not allowed at the bandwidth, or its index lies outside the
  bandwidth.
* An RU covers a slot whose 242-tone chunk is punctured. At 20 and 40 MHz a
  punctured subchannel that the RU covers rejects it.
* An RU overlaps an earlier entry without being equal to it in size and
  index.
* The runs exceed 256.

Only a subchannel that an RU covers can reject a vector, so puncture bits
outside the bandwidth are ignored. A vector that passes the overlap check has
at most 152 runs (section 15.5), so the run limit cannot fire on it. It stays
as a guard on the run address.

An entry that equals an earlier entry in size and index (users sharing an RU
in MU-MIMO) adds no runs. Each point and each SRAM word already carries all
four streams of its tone.

4.3 Timing of a vector
----------------------

A header is taken only while no PPDU is being tagged and no decoded vector
waits (interface specification, TX vector). ``tag_busy``, which marks a PPDU
being tagged, is 1 from the cycle after its descriptor is taken until the
start of its last data symbol. The decode takes about one cycle per run
behind a short pipeline, so a vector of 152 runs takes about 161 cycles from
its header to its descriptor.

The RU map of a new PPDU is loaded into the partitions only after every live
partition has ended its last read of the previous PPDU, and the first read
that needs the new map starts after the load.

5 Ingress tagger
================

5.1 EHT data symbols
--------------------

Points arrive in ascending tone order within each run, and runs in allocation
order. LDPC tone mapping and segment deparsing are done upstream in the
mapper. The tagger walks the runs, skipping pilot positions by the size of
the RU that holds each run, and gives each point its global tone. The beat's
valid lanes take consecutive data tones, in lane order, and a beat may end one
run and start the next.

Each symbol ends with the beat that carries the last flag. The tagger then
restarts the walk at the first run. Points are handled as follows at the ends
of a symbol:

* A point beyond the last data tone of the allocation is dropped and counted.
  The symbol then starts only when the beat with the last flag arrives, and
  every point up to it is dropped.
* If the last beat comes before the last data tone, the tagger writes zeros
  into the remaining data tones, counts the symbol as short, and then starts
  the read. A stale word from an earlier symbol never leaves.

A beat whose PPDU identifier differs from that of the PPDU being tagged, or
that arrives while no PPDU is being tagged, is accepted, dropped and counted.
This lets the mapper flush the points of a rejected or reset PPDU. A beat of
kind 2 or 3 is dropped in the same way. A dropped beat counts one point for
each valid lane. A beat is matched to its PPDU as it is accepted, so a beat
taken before the TX vector header of its PPDU is dropped even if the header
follows. EHT data beats that arrive while the PPDU's pre-EHT symbols are
written wait in the mapper port register.

5.2 Trunk and stations
----------------------

The tagger drives one 556-bit trunk word a cycle: four lanes of 128-bit point
and 10-bit local index, each with a valid flag. Each station
register, one above each partition, takes the trunk word and the valid lanes
whose tones lie in its subblock, with that partition's ``ctl_`` fields.

6 Bank queues and the start rule
================================

6.1 Queue rule
--------------

Each bank of a partition has a queue of ``REORDER_DEPTH`` entries (6). An
entry holds the point, the word address and the buffer. In every cycle ``n``
the following happens, in order, whether or not a beat stands in the
partition's input register:

1. The valid lanes of the beat in the input register whose bank is ``j`` are
   appended to queue ``j`` in lane order. A beat puts at most two points
   into one bank (section 15.3), and a queue takes at most two appends a
   cycle. A third is lost and sets the overflow flag.
2. Queue ``j`` then writes its oldest entry to its SRAM, unless the read
   sequencer reads bank ``j`` of the same buffer in cycle ``n`` (defined in
   section 7.1). At most one entry leaves each queue per cycle.
3. More than ``REORDER_DEPTH`` entries left in a queue is an overflow. The
   newest entries beyond the depth are lost and the sticky overflow flag is
   set. This is a design error and never happens in operation.

An empty queue passes an appended entry to its SRAM in the same cycle, so a
beat with no bank conflict is written at the next edge.

6.2 Shadow model
----------------

The tagger keeps an exact copy of every partition's queue occupancy,
advanced by the rule of section 6.1, including the cycles in which a queue is
blocked by the read. It holds a beat back, and so ``map_ready`` low, while
issuing it would overflow a queue.

6.3 Start rule
--------------

A symbol's read starts with ``ctl_start``, which travels beside the symbol's
last beat, so all four partitions start in the same cycle. The start is held
back while any of the following holds:

* the live partitions are still reading the previous symbol;
* for an EHT symbol, a queued tone of the symbol lies among the first 32
  tones of its subblock's read order; for a pre-EHT symbol, any tone of the
  symbol is still queued, because bank 0 is read for 64 cycles in a row;
* the symbol is the first of a PPDU that needs a new RU map and the map is not
  loaded yet.

Queued tones of a started symbol are written into the buffer under read in
the cycles when their bank is not read. The bench asserts in every run that no
tone is read before it is written.

6.4 Buffers
-----------

Every beat carries its write-buffer select on ``ctl_wr_buf``, from the symbol
controller, so a partition that holds none of a symbol's last tones still
writes the next symbol into the right buffer. A buffer is written again only
after its previous read has ended. While both buffers of the live partitions
are taken, ``map_ready`` stays low.

7 Read side
===========

7.1 Read sequencer
------------------

After a start, the partition reads ``C`` tones of the buffer just written, one
per cycle in ascending read order. Read index ``r`` goes to bank and address
as follows.

========  ====================  ==========  ==========
Kind      C at 20, 40, 80+ MHz  Bank        Address
========  ====================  ==========  ==========
EHT       256, 512, 1,024       r mod 4     r div 4
Pre-EHT   64, 128, 256          r div 64    r mod 64
========  ====================  ==========  ==========

If the start stands in the partition's input register in cycle ``s``, read
index ``r`` reads its bank in cycle ``s + 1 + r`` (the cycle whose closing
edge loads the SRAM's address). Its tone stands in the partition's output
register in cycle ``s + 6 + r``.

A start is taken if it stands in the input register in cycle ``s0 + C`` or
later, where ``s0`` is the cycle of the previous start and ``C`` its tone
count, so reads of consecutive symbols can follow with no gap. An earlier
start is ignored and sets the late-start flag. Control codes 2 and 3 of
``ctl_bw`` both select 80 MHz or wider.

The RU map is read for a tone two cycles after its read cycle. A map load
must therefore stand in the input register no earlier than cycle
``s0 + C + 3`` after the last start of the previous PPDU, and the symbol
controller issues it at or after that cycle.

7.2 Read datapath
-----------------

Each tone read passes the following steps, in order.

1. Role. EHT symbols take the role of the tone from the RU map and the tables
   of section 3: null where its slot (or reference slot) is unassigned or its
   RU is smaller than the gap's smallest RU, pilot where ``abs(k80)`` is in
   the pilot set of the RU's size, else data. Pre-EHT tones are data, except
   that every tone of a punctured subchannel is null.
2. Value. A null tone is zero. A pilot carries I = +16,384 (or -16,384 when
   the symbol's pilot polarity is 1) and Q = 0 on all four streams. A data
   tone carries the word read.
3. Rotation. Every tone is multiplied by the rotation of its 20 MHz
   subchannel (1, j, -1 or -j). The local subchannel is ``l div 256`` for EHT
   symbols and the bank for pre-EHT symbols. Multiplying by j gives
   (I, Q) -> (-Q, I), by -1 (-I, -Q) and by -j (Q, -I). Negating -32,768
   gives 32,767.

The partition drives ``out_valid`` for each tone read and ``out_first`` with
read index 0.

8 Legacy-field generator and symbol sequence
============================================

Each PPDU is assembled as one L-STF symbol, one L-LTF symbol, ``n_sig``
signal-field symbols (L-SIG through EHT-SIG) and ``n_data`` EHT data symbols.
The generator writes the pre-EHT symbols at one legacy tone per cycle into
every subchannel of every live partition:

* L-STF and L-LTF take all 64 values from legacy sequence SRAM 0 (words 0
  to 63 and 64 to 127).
* Signal field ``f`` takes its tone map from legacy sequence SRAM 1, map 0
  for f = 0 and 1, map 1 for f = 2 and 3, map 2 from f = 4 (words 64 x map
  to 64 x map + 63). A tone whose role is data takes the next point from the
  mapper, a fixed tone takes the word's value and a null tone is zero. Role 3
  is reserved and is written as zero, like a null tone.

Signal-field points come from lane 0 of beats of kind 1. A point in lanes 1
to 3 is dropped and counted, and a beat with no point in lane 0 is taken
without writing a tone. Each field ends with the beat that carries the last
flag, also when its map has no data tone, and that beat may then hold no
point. Points beyond the field's data tones are dropped up to that beat, and
the field starts when it arrives. If the last beat comes early, the remaining
data tones are written as zeros and the field counts as short. Signal-field
beats wait while L-STF and L-LTF are written, and are dropped once the PPDU
has no signal field left.

Stored values (L-STF, L-LTF and fixed tones) are the same on all four
streams. A signal-field point is written as the mapper gives it, all 128
bits. Every value goes into all four subchannels of every live partition.
Punctured subchannels are written like the others and zeroed by the read
side.

Pilot polarity of EHT data symbol ``n`` (0 for the first of the PPDU) is bit
``n`` of the sequence of the 802.11 scrambler ``x^7 + x^4 + 1`` started from
all ones (0, 0, 0, 0, 1, 1, 1, 0, and so on). A 1 gives a negative pilot.
Rotations come from the rotation register of the PPDU's bandwidth, read at
every symbol start, so a write during a PPDU applies from the next start on.

9 Fixed latencies
=================

9.1 Tone latency
----------------

The path of a symbol's last beat and of the same symbol's first tone is
given below, one row a rising edge of ``clk``. The tone latency counts edges
from the one that accepts the last beat (1) to the one that launches the
first tone on ``sm_`` (12), and must be at most 14.

====  ========================================================  =========
Edge  Register                                                  Level
====  ========================================================  =========
1     Mapper ingress register                                   top
2     Tagger index stage (the generator path has equal depth)   top
3     Tagger bank stage, trunk register                         top
4     Station register above the partition                      top
5     Partition input register                                  partition
6     Bank queue output, SRAM write inputs                      partition
7     SRAM write of the last tone, read address of tone 0       partition
8     SRAM read of tone 0                                       partition
9     Read data register after buffer and bank select           partition
10    Role, pilot and zeroing stage                             partition
11    Rotation stage, partition output register                 partition
12    Return register, ``sm_valid`` and ``sm_first``            top
====  ========================================================  =========

9.2 Receive latency
-------------------

The receive bus passes exactly three registers on ``clk``, with no reset, so
``rx_out_`` shows in the third cycle what ``rx_in_`` held before an edge, and
keeps running through a main-domain reset.

10 Clocks and resets
====================

``clk`` (892.8 ps) clocks everything but the ring node, which runs on
``ring_clk`` (10 ns), asynchronous to ``clk``. In the ``shift`` mode both run
at 10 ns with ``scan_en`` and ``test_mode`` at 1.

Each reset input is synchronized in assertion and in release by three flops
of its own clock, so no flop sees an unsynchronized edge and no ready output
changes on an asynchronous event. The second stage drives the ready outputs
low, one cycle before the third asserts the synchronous reset of the domain.
A reset pulse must therefore last at least three cycles of its clock, with
the clock running. The partitions take the main domain's synchronous reset,
registered once more, on their own ``rst_n``.

A main-domain reset aborts the PPDU in flight, empties every queue and
buffer state, and leaves the ring domain and the receive bus running. It
clears the registers but not the legacy-sequence SRAMs. A ring-domain reset
leaves the main domain running, and the main domain completes its half of a
ring access in flight. The outcome of a ring access around either reset is
given in the interface specification (ring).

The only crossings are between the ring domain and the main domain. The held
request, its acknowledge and a copy of the main domain's reset each pass a
two-flop synchronizer of the receiving clock.

11 Internal interfaces of the top
=================================

11.1 Units and instances
------------------------

The top's units and their instance names are listed below. Every
main-domain unit takes ``clk`` and the active-high synchronous reset
``rst`` from ``u_reset_main``.

=================  ======================  =========================================
Instance           Module                  Function
=================  ======================  =========================================
u_reset_main       txa_reset_sync          ``rst_n`` synchronizer: ``port_en``, ``rst``
u_reset_ring       txa_reset_sync          ``ring_rst_n`` synchronizer
u_ingress          txa_ingress             Mapper port register
u_alloc            txa_alloc               TX vector decode, runs and RU maps
u_tagger           txa_tagger              Run walk and shadow queue model
u_lgen             txa_lgen                Legacy-field generator
u_symctl           txa_symctl              Buffers, starts, symbol sequence, trunk select
u_trunk            txa_trunk               Trunk register and four stations
u_return           txa_return              Four return registers
u_rx_pass          txa_rx_pass             Three receive stages
u_lseq             txa_lseq                Two legacy-sequence SRAMs and their arbiter
u_regs             txa_regs                Register file
u_ring             txa_ring_node           Ring node and its crossing to the main domain
u_subblock0 to 3   txa_subblock            Partitions
=================  ======================  =========================================

11.2 Reset synchronizer
-----------------------

``txa_reset_sync`` takes a clock and a raw low-active reset and gives
``port_en`` (1 while ports may accept, from the second stage) and ``rst``
(active-high synchronous reset, from the third stage). It holds three flops
behind the synchronizer wrapper ``txa_sync``.

11.3 Allocation unit
--------------------

The allocation unit drives ``txv_ready`` itself, gated by ``port_en``. It
takes a header only while ``tag_busy`` is 0 and no descriptor is pending.

==================  ====  =====  ==========================================
Signal              Dir   Width  Function
==================  ====  =====  ==========================================
tag_busy            in    1      A PPDU is being tagged (from symctl)
desc_valid          out   1      A decoded, accepted PPDU waits (held)
desc_take           in    1      symctl takes the descriptor (one cycle)
desc_ppdu_id        out   4
desc_bw             out   3      Bandwidth code
desc_puncture       out   16
desc_n_sig          out   4
desc_n_data         out   12
desc_n_runs         out   9      1 to 256
desc_ru_map         out   444    Subblock p's partition RU map in bits 111p+110:111p
run_rd_en           in    1      Tagger reads a run
run_rd_addr         in    8
run_rd_data         out   32     Run word, the cycle after ``run_rd_en``
ev_reject           out   1      A vector was rejected (one cycle)
==================  ====  =====  ==========================================

A run word holds the start global tone in bits 11:0, the length in tones in
bits 21:12 and the RU size code in bits 24:22. The tagger reads runs only
while ``tag_busy`` is 1, and the allocation unit writes them only while it is
0, so the tone-run SRAM needs no arbiter.

11.4 Legacy-sequence store
--------------------------

==================  ====  =====  ==========================================
Signal              Dir   Width  Function
==================  ====  =====  ==========================================
gen_busy            in    1      The generator owns both SRAMs
gen_rd_en           in    1
gen_rd_sel          in    1      0: SRAM 0, 1: SRAM 1
gen_rd_addr         in    8
gen_rd_data         out   64     The cycle after ``gen_rd_en``
reg_req             in    1      Register access (one cycle)
reg_write           in    1
reg_sel             in    1
reg_addr            in    8
reg_wdata           in    64
reg_ack             out   1      Access done (one cycle)
reg_rdata           out   64     With ``reg_ack``
==================  ====  =====  ==========================================

A register access waits while ``gen_busy`` is 1.

11.5 Register file and ring node
--------------------------------

The ring node presents each main-domain request to the register file after
its crossing as ``req_valid`` (one cycle), ``req_write``, ``req_addr[15:0]``
and ``req_wdata[31:0]``. The register file answers with ``resp_valid`` (one
cycle, at once or after a legacy-sequence access), ``resp_error`` and
``resp_rdata[31:0]``. The register file takes the one-cycle pulses
``ev_reject`` and ``ev_short``, the partitions' status levels, and
``ev_drop``, a 3-bit count of the points dropped in a cycle (0 to 4). It
drives ``rot_table[159:0]`` (ROT_20 in bits 31:0 up to ROT_320 in bits
159:128) to the symbol controller.

The crossing is a four-phase handshake, in these steps:

1. The ring side raises a request level and holds the request fields.
2. The main side synchronizes it, serves it once, holds its response fields
   and raises an acknowledge level.
3. The ring side synchronizes that, takes the response and drops the
   request.
4. The main side then drops the acknowledge.

The ring side also watches a synchronized copy of the main domain's reset
and ends the access as the interface specification (ring) gives, so the
ring never waits for ever. A request that falls while the main side still
serves it has been cut off by a ring reset. The main side completes that
access, drops its response without an acknowledge, and serves the next
request once the access has ended, so that request gets its own response.

12 Floorplan
============

12.1 Top level
--------------

The die is 482.184 by 260.28 um (125,503 um2, 1.85:1), long side west to
east, and the core lies
2.16 um inside each edge. The core holds three bands, listed below from south
to north.

=============  ==================  ============================================
Band           y (um)              Contents
=============  ==================  ============================================
South band     2.16 to 20.25       Four return registers of 130 bits and three receive stages of 257 bits
Partition row  20.25 to 206.01     ``u_subblock0`` to ``u_subblock3``, west to east
North strip    206.01 to 258.12    Ingress, allocation unit, tagger, generator, symbol controller, ring node, register file, trunk and stations
=============  ==================  ============================================

The four partitions stand R0 in one row, subblock 0 on the west, so each
write port drops straight from its station into the partition's north edge,
and each lane leaves the partition's south edge straight into its return
register. The row is centred in the core with its origins on the 0.048 um M5
track pitch, so every copy's pins fall on the top's tracks. The west edges of
the partitions lie at x = 8.160, 126.624, 245.088 and 363.552 um. The three
channels between them are 8.016 um wide and carry routing only. A hard
placement blockage covers the channels and the slivers at the ends of the
row, and the standard-cell rows of the partition row are removed.

The top's SRAMs lie in the north strip, flush with the north edge of the
core, with their pins facing their logic, as listed below.

=================  =============  =====  ==========================================
Macro              Size (um)      Count  Place
=================  =============  =====  ==========================================
fakeram_256x64     16.72 x 42.0   2      West end of the strip, a pair facing across a 20 um channel (MY, channel, R0)
fakeram7_256x32    8.36 x 42.0    1      East end of the strip, R0, pins facing west to the allocation unit
=================  =============  =====  ==========================================

The tone-run SRAM stood just west of the middle at first. There it took 42 of
the strip's 52 um, across the wiring from the tagger and the trunk to the
stations, and global routing overflowed on 1,255 gcells around it (run T4).
At the east end, a trial global route of the placed top, before its clock
tree, ended with no overflow.

The receive bus runs in the south band on M4 and M6, with its stages near a
quarter, a half and three quarters of the width. Nothing horizontal crosses
a partition, because the top routes over the partitions on M7 alone, and M7
is vertical.

12.2 Partition
--------------

The partition is 110.448 by 185.76 um (20,517 um2). Its core stops one row (0.27 um)
short of the north and south edges, so that rails, their vias and the
straps on them stay inside the outline and the edge pins can be reached
from the top. Its eight tone-grid SRAMs, 16.72 by 84 um each, stand in two
rows from the first M4 track above the south edge of the core, so that
their pins lie on the routing grid, with four M4 tracks (0.192 um) between
the rows: abutting rows (run P5) left pin ``read_data[0]`` at the foot of
each north-row SRAM within M4 spacing of the SRAM below. Banks 0 and 1 form the
north row and banks 2 and 3 the south row. Each bank is a pair: buffer 0
mirrored with its pins facing east, the bank's logic channel, then buffer 1
in R0 with its pins facing west. The bank's queue, write register and read
register sit in that channel between its two macros. The outer macros are
flush with the west and east edges, and the two pairs of a row stand back to
back in the middle. The lower-left corners are given below in partition
coordinates.

====  ======  ==========  ==========  ===========
Bank  Buffer  x (um)      y (um)      Orientation
====  ======  ==========  ==========  ===========
0     0       0           84.48       MY
0     1       38.504      84.48       R0
1     0       55.224      84.48       MY
1     1       93.728      84.48       R0
2     0       0           0.288       MY
2     1       38.504      0.288       R0
3     0       55.224      0.288       MY
3     1       93.728      0.288       R0
====  ======  ==========  ==========  ===========

The two logic channels are 21.784 um wide, and every SRAM has a 1.5 um halo.
The north band above the SRAMs is 17.01 um tall and holds only the port
register and the lane steering, because the queues would not fit in it
(Hamster-TXA design review record, item R4). The read datapath sits at the
south ends of the channels.

12.3 Pins and layers
--------------------

The partition's pins lie on its north and south edges only, on M5, so a
mirrored placement would change only their order along an edge. The write
port, ``ctl_``, clock, reset and test pins are on the north edge, and the
lane and status pins on the south edge. The top's pins are on M5 on the north
and south edges, and on M4 and M6 on the west and east edges. Their spans are
given in the integration notes (Hamster-TXA integration notes, section 3).

The layers of each level are listed below. M8 and M9 carry power only.

=========  ==========  ===========================================================
Level      Signals     Power
=========  ==========  ===========================================================
Partition  M1 to M6    M1 and M2 rails, M5 and M6 straps
Top        M1 to M7    M1 and M2 rails with M5 and M6 straps outside the partitions, M8 and M9 mesh
=========  ==========  ===========================================================

13 Clock tree and power
=======================

13.1 Clock tree
---------------

There is one clock tree per level. The partition's tree is grown by the tree
builder from its ``clk`` pin, with clusters of at most 20 registers within
25 um and its levels balanced.

The top's ``clk`` tree is a spine of placed buffers with trees below its
taps. The spine runs from a buffer below the ``clk`` pin to a hub over the
middle channel, 6 um above the partitions' north edges, and from the hub west
and east along the row, with a repeater wherever a link is longer than
100 um. Eight taps in the north strip and four in the south band hang on it.
The band's taps are fed by one wire down the middle channel from a BUFx24 at
its north mouth, because the channels hold no rows. One more tap stands at
the centre of the clock gates, fed from the root or the hub, whichever
reaches it in fewer stages. Each register joins the nearest tap of its own
band, and the tree builder grows trees below the taps and the clock gates
only, so that the spine is not buffered again. Each partition clock pin is
driven by a branch buffer of its own, fed from the trunk node nearest the
pin.

Once the top's trees are built, the flow repairs them as follows, with the
limits set in the top's flow settings.

* A leaf, or a tree net above the leaves that drives registers, whose
  registers spread over more than ``CTS_LEAF_SPAN`` (30 um of half-perimeter)
  is split into parts of at most that span, each on a copy of the driving
  buffer at the part's centre.
* A clock net below the spine with a load more than ``CTS_FAR_REACH`` (80 um)
  from its driver and an estimated slew above ``CTS_FAR_SLEW`` (150 ps) at SS
  is rebuilt as a chain. Its loads are put in parts of at most
  ``CTS_FAR_PART`` (50 um), each on a buffer at the part's centre, these
  buffers on a hub at their mean point, and the hub is fed through repeaters
  at most 80 um apart.
* The input of each such chain is then hung on whichever net, from the
  rebuilt one up through the clock buffers to its gate or tap, brings the
  chain's registers nearest the mean arrival of the tree's other registers.
  Buffers left without a load are removed.

The flow then balances the groups of registers. A group is the registers
behind one tap, one clock gate or one partition. Every group is brought to
the latest group of the top's own registers at SS, on placement estimates, by
delay buffers (BUFx12, LVT) in front of its tap, gate or partition pin. A
partition's arrival is the arrival at its pin plus its insertion delay, which
is the mean late arrival at its port registers as written beside its slow
timing view (without that file, the midpoint of the view's clock-tree arcs).
A partition that is late without delay buffers keeps its branch buffer alone.
The routed ECO then adds or removes delay buffers in front of each group
whose port registers lie more than 30 ps from the mean register arrival,
where that brings them nearer the mean at both corners.

The SRAM clock pins of both levels are taken off the tree before it is built,
because the tree builder would otherwise give them a tree of their own that
clocks them well ahead of the flops. Once the tree is built, each SRAM clock
pin is driven by a BUFx16f of its own beside it, fed from the net that feeds
the nearest leaf buffer below the SRAM's clock net. Hung on the leaf itself,
the SRAM's 25 fF clock pin would make that leaf the latest of the tree.
``ring_clk`` clocks only the ring domain, the ring node and its reset
synchronizer, in the north strip.

The clock targets are listed below. They are measured by the project's
scripts.

=====================================================  ==========
Target                                                 Limit
=====================================================  ==========
``clk`` insertion delay at SS, partition               250 ps
``clk`` insertion delay at SS, flat                    450 ps
Skew between registers that talk across a boundary     30 ps
=====================================================  ==========

The skew limit holds at every corner, between the stations, the partitions'
port registers and the return registers.

Port budgets count from the mean clock arrival at the block's registers, so
the insertion delay itself does not shorten them. The registers on port paths
(the mapper ingress and ``map_ready`` registers, the return registers and the
last receive stage) must therefore lie within 30 ps of that mean at every
corner. With a 490 ps output delay on ``sm_`` a return register then keeps
892.8 - 27 - 490 = 375.8 ps for its clock-to-output delay and the wire to the
pin, and the last receive stage keeps 510.8 ps against 355 ps.

13.2 Power grid
---------------

The partition's grid has M1 and M2 rails along the cell rows, M5 straps
0.120 um wide on a 2.7 um pitch and M6 straps 0.288 um wide on a 5.4 um
pitch. The M5 pitch is half the top's, to keep the cells near the SRAM halos
within the partition's share of the IR drop (section 15.7). The M6 straps are
the partition's supply pins. Each tone-grid SRAM carries its own supply
stripes on M4, which meet the M5 straps that cross it.

The top has the same rails and M6 straps in the strip and the band, and M5
straps 0.120 um wide on a 5.4 um pitch. Its M9 straps, 2.0 um wide, follow
the bumps, with each net on a 50 um pitch and the two nets 25 um apart, and
they are the top's supply pins. M8 straps 2.0 um wide, in pairs of both nets
1.0 um apart on a 6 um pitch, lie over the north strip, the south band and
the partition row, and carry the current sideways to the M9 straps. M7 pairs
0.544 um wide join the M6 straps to the M8 straps. They stand every 25 um
over the strip and the band, two down the middle of each partition and one
down the middle of each of the top's SRAMs. The partitions' M6 straps are
reached from the M9 straps through the M7 pairs and the M8 straps, and by
stacked vias from M6 to M9. The M8 straps cover the partitions' pins, so a
stack remains only where a pin is clear of the other net's M8. Every via
above M6 uses a cut pitch of 0.114 um, and the stacks from M6 to M9 at most
four columns, because the tool's default arrays break the deck's V6 and V8
spacing. A 6 um side halo keeps the core grid out of the channels.

Static IR drop is analysed with all 35 SRAMs active and with power entering
from bumps of each net on the 50 um grid, each bump modelled by the M9 strap
segments under its 16 um pad. The limit, its shares and the SRAM powers are
given in section 15.7.

13.3 Flat timing and clock measurements
---------------------------------------

Sign-off times each level alone, and the top sees a partition only through
its timing view. Paths inside a partition and the clock arrival at its
registers are therefore checked by a flat analysis in OpenSTA. The final
netlists of both levels are linked so that each of ``u_subblock0`` to
``u_subblock3`` holds the partition's netlist, and the partition's
parasitics are read at each copy. Each session loads one corner and one
mode, because with several corners loaded the timer mixes their delays.
The cells take the flow's Liberty lists for the corner (LVT, RVT and SLVT,
WC for SS and BC for FF) with the SRAM views, and clocks are propagated as
in sign-off.

``make flat-timing`` times SS and FF in the ``func`` and ``shift`` modes.
Each run times the partition alone and then the flat design. It reports the
worst setup and hold slack and the TNS of each path group, the 20 worst
setup and hold paths that cross a partition boundary, and the slack of the
register-to-register paths inside each copy, alone and flat, endpoint by
endpoint. A run passes when the flat design's worst setup and hold slacks
are both zero or more. A run whose session fails or whose flat summary line
(``flat-timing CORNER MODE flat``) is missing or unreadable fails as well.
Each run ends with a ``PASS`` or ``FAIL`` line, and the target ends with
``flat-timing: N passed, M failed``. The partition alone is judged by its own
sign-off, so its summary line carries no verdict. ``make
flat-timing-verdict-test`` feeds the verdict made-up logs and passes only
when each bad one fails and each good one passes.

The top's flow times the partitions through their views, whose fast
corner read the hold of the top's paths into a partition up to 10 ps
better than the flat analysis on run T24. The top's final report therefore
gives each partition input pin below 12 ps of hold on the views the next
slower threshold flavour of the cells on its worst hold path
(flow/txa_top/final_hold.tcl), and the flat analysis judges the result.

``make check-clock`` measures the clock arrival at every register and SRAM
clock pin, midway between its early and late arrival, for the partition
alone and flat, at SS and FF in the ``func`` mode. The insertion delay of a
clock is its latest arrival. Two registers talk across a boundary when a
path joins them through a partition pin other than the clock, scan and test
pins. The checks are listed below, and each holds at both corners.

==============================================  =========  ======
Check                                           Scope      Limit
==============================================  =========  ======
Every register and SRAM clock pin is clocked    both       -
``clk`` insertion delay                         partition  250 ps
``clk`` insertion delay                         flat       450 ps
Skew of each register pair across a boundary    flat       30 ps
==============================================  =========  ======

A missing input, an unannotated net with loads or a clock that reaches no
register fails the check. ``make check-clock-test`` removes one clock leaf
buffer from the partition's netlist, and then its parasitics, and passes
only when the check fails on each.

The inputs are make variables, listed below with their defaults, in which
``{corner}`` stands for SS or FF.

==========================  ===================================================
Variable                    Default
==========================  ===================================================
``FLAT_TOP_NETLIST``        build/signoff/txa_top/layout/final.v
``FLAT_PARTITION_NETLIST``  build/signoff/txa_subblock/layout/final.v
``FLAT_TOP_SPEF``           build/signoff/txa_top/parasitics/{corner}.spef
``FLAT_PARTITION_SPEF``     build/signoff/txa_subblock/parasitics/{corner}.spef
``FLAT_TOP_SDC``            flow/sdc/txa_top.sdc
``FLAT_PARTITION_SDC``      flow/sdc/txa_subblock.sdc
==========================  ===================================================

14 Scan and test
================

Flops are swapped for scan flops (SDFH) after the floorplan and stitched into
chains by location after global placement, by the project's own script,
because the flow's scan insertion does not serve ASAP7. Synchronizer flops
are kept off the chains. Every clock gate takes ``scan_en`` or ``test_mode``
on its test enable, so every gated register shifts. In the ``shift`` mode
both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1.

The chains are listed below.

=========  =========  ========  ==========================================================
Level      Chains     Clock     Path
=========  =========  ========  ==========================================================
Partition  0 to 7     clk       ``scan_in[i]`` to ``scan_out[i]`` through the partition's flops
Top        0 to 7     clk       ``scan_in[i]``, the top's own flops, then chain i of ``u_subblock0`` to ``u_subblock3`` in turn, to ``scan_out[i]``
Top        8          ring_clk  ``scan_in[8]``, the ring domain's flops, to ``scan_out[8]``
=========  =========  ========  ==========================================================

A lockup latch is placed wherever a chain crosses a level boundary. In the
RTL the chains are still open: each partition drives its ``scan_out`` with
zeros, and so does the top on ``scan_out[8]``, so a scan simulation must run
on the stitched netlist. The project's scan shift simulation must pass a
pattern through every chain.

15 Sizes and margins
====================

Figures marked as estimates rest on the plan's cell counts or on the SRAMs'
typical-only timing views, and are replaced by measured figures in the run
records.

15.1 Period budget
------------------

The time left for a register-to-register path at SS is derived below.

===================================================  ========
Item                                                 ps
===================================================  ========
Clock period                                         892.8
Setup uncertainty                                    -27
Scan-flop setup at SS (estimate)                     -30
Derates on unshared clock branches (estimate)        -7
Sum                                                  828.8
After the 5% late derate on the data path            789
===================================================  ========

About 790 ps therefore remain for clock-to-output, logic and wire. The RTL is
pipelined so that its paths fit about 750 ps at placement, and placed timing
with scan flops and clock gates must be within 5% of the period before the
first routing. The 40 ps between the two figures is kept for routing detours
and clock-tree skew.

15.2 Tone latency
-----------------

The path of section 9.1 takes 12 edges of the 14 allowed, so two edges are in
reserve. One more register stage on the trunk or on the return path, should
flat timing need it, would still meet the limit.

15.3 Fill
---------

A beat carries four points, so fill is at most 4.0 tones per cycle, and it
must be at least 3.6 on every legal allocation. The tagger walks five tones a
cycle and skips the pilots among them, and pilots lie at least 12 tones
apart, so the walk yields at least four data tones a cycle and does not limit
fill. Fill is bounded by the bank queues.

A beat's four points take four consecutive data tones. A queue writes one
entry a cycle (section 6.1), so a bank that receives more than a quarter of a
segment's points holds beats back. The partitions drain in parallel. While
the walk is in one segment, only that partition's queues fill, and its
heaviest bank bounds the walk. A segment whose heaviest bank holds M data
tones takes at least M - ``REORDER_DEPTH`` cycles, because the walk can leave
at most ``REORDER_DEPTH`` entries behind it. The cycles of segments walked
one after the other add.

Any 26 consecutive tones give 7 tones to two adjacent banks and 6 to the
other two. The two pilots of a 26-tone RU lie 14 tones apart and fall into
two banks of one parity, so every 26-tone RU keeps 7 of its 24 data tones in
one bank. The centre RU, split at DC, keeps 8 in bank 0. The heaviest bank of
each RU size is listed below, as computed by model/fill_bound.py.

====  ==========  ======================  =====================
Size  Data tones  Heaviest bank           Data tones / heaviest
====  ==========  ======================  =====================
26    24          7 (8 in the centre RU)  3.43 (3.00)
52    48          13                      3.69
106   102         27                      3.78
242   234         61                      3.84
484   468         121                     3.87
996   980         249                     3.94
====  ==========  ======================  =====================

Every larger size keeps its heaviest bank below 1/3.6 of its data tones, so
only 26-tone RUs can pull fill below 3.6, and adding an RU of any other size
to an allocation raises it. A segment of k 26-tone RUs that are heavy in one
bank takes at least 7k - ``REORDER_DEPTH`` cycles for 24k points, a fill that
falls as k grows. The worst segment therefore holds every 26-tone RU whose
heaviest bank is the same bank. Bank 1 is the heaviest bank of 18 RUs
(indices 0, 3, 4, 6, 7, 10, 11, 14, 17, 20, 21, 23, 24, 27, 28, 31, 34 and
35) and bank 3 of the other 18 outside the centre. Either set holds 432 data
tones, 126 of them in its bank. Bank 0 is the heaviest bank of the centre RU
alone, whose 8 tones hold no beat, and bank 2 of none.

The entry order inside a segment, ascending or descending, gives the same
count, and an order that leaves a segment and returns only lets its queues
drain in between. Gaps between runs and pilot skips move single beats but not
the count of a bank. At 20 and 40 MHz the whole-bandwidth RU gives 3.966 (its
last beat part full) and 4.000.

The worst allocation at 320 MHz takes these RUs in all four segments. The
send cycles of one of its symbols are listed below by depth, from the same
script, with the testbench's figure (section 16.2) on the bank 1 set in
ascending order and on the bank 3 set in descending order (run record "Fill
floor"). The testbench counts the beats taken at the mapper port, which lead
their send by a cycle or two. In every run its count of a symbol equalled
the send count or was one cycle shorter.

=====  ===========  =================  =================  =================
Depth  Send cycles  Fill, tones/cycle  Testbench, bank 1  Testbench, bank 3
=====  ===========  =================  =================  =================
4      488          3.541              -                  -
5      484          3.570              3.578              3.570
6      480          3.600              3.608              3.600
7      476          3.630              3.638              3.630
8      472          3.661              -                  -
=====  ===========  =================  =================  =================

``REORDER_DEPTH`` is the least depth that meets the floor on every legal
allocation. On the worst one the testbench reads 3.600 tones per cycle
(8,640 points in 2,400 cycles), with no cycle to spare. One step deeper
leaves four cycles a symbol, but at depth 7 the partition does not fit its
outline (run P21: 59.6% of the free core at placement and setup -266.8 ps
at SS after routing, run record "Fill floor"). At 160 and 80 MHz
each segment takes the same cycles. In-order 4x996 traffic holds no beat, and
the workload run reads about 3.99 (section 16.2).

The floor holds for a mapper that offers every beat. Under it every start
except that of a PPDU's first data symbol waits for the read before it and
finds its queues drained. The first data symbol is written while the last
pre-EHT symbol is read, a read of 256 cycles at 80 MHz and wider. A walk
that takes longer ends after that read, and the symbol then starts beside
its last beat (section 6.3) with tones still queued, at most
``REORDER_DEPTH`` to a bank queue, in the segment where its walk ended. The
worst allocation at 320 MHz walks 480 cycles, so its first data symbol
starts so.

Queued tones are written only in cycles in which the read does not take
their bank. The next symbol's walk meets them only where it begins in the
segment that holds them, and there they hold it for up to
``REORDER_DEPTH`` cycles, as on the 80 MHz set below. An entry order that
begins and ends in one segment enters it twice, and the return lets its
queues drain in between, which takes as many cycles off the walk.
The bound for the next symbol is therefore the send cycles of its entry
order from drained queues plus ``REORDER_DEPTH``. On the worst allocation
with segment 0 split, six of its RUs first and twelve last or twelve and six,
model/fill_bound.py's queue rule gives 474 send cycles from drained queues
against 480 for the order that enters each segment once, so the next symbol
takes at most 480 cycles, 3.600 tones per cycle, and the floor holds.

After the mapper idles long enough for the read to end, any symbol can start
with its tail still queued. On the 80 MHz bank 1 set a symbol that follows
one started with bank 1 full takes 125 cycles against 119 (3.456 tones per
cycle, run record "Fill floor"), and the next symbols take 119 again.

15.4 Utilization and outline
----------------------------

Partition utilization is standard-cell area, taps included and fill
excluded, over the core area left after the SRAMs and their halos. It is
measured by the project's script and must be 52% within 2 points on the
routed database. The sign-off tool's ``utilisation_pct`` counts the SRAMs too
and reads far higher.

The SRAM columns fix the outline, which is 4 x 16.72 um of SRAM and two
logic channels wide. The channel width was set from the first placed cell
area, and the outline of both levels is fixed at RTL freeze, as derived
below. The specification caps the die area at 20,520 um2 for the partition
and 125,510 um2 for the top.

Run P4 gives 4,212 um2 of cells after the clock tree, its hold repair and
global routing, against 8,930 um2 of free core (47.2%). For 52% the free
core must shrink to 8,100 um2. Each micron taken from the partition's width
removes 185.22 um2 of core, so the width falls by 4.464 um to 110.448 um
(on the 0.048 um grid), and each channel to 21.784 um. The top keeps its
bands, its 8.016 um channels and its margins, so its die becomes 482.184 by
260.28 um (1.85:1, 125,503 um2). The areas of this outline are listed below.

==================================================  ==============
Quantity                                            um2
==================================================  ==============
Outline, 110.448 x 185.76 um                        20,517
SRAMs with halos, 72.88 x 169.5 um                  12,353
Core left for cells, as counted by the script       8,100
Cell area for 52%                                   4,212
==================================================  ==============

P4's and P5's routed cell area includes the hold and slew repair of a clock
tree that missed its targets by far. Once the tree meets them, utilization
is measured again, and the partition, with the die, is narrowed if it falls
below 50%. The die never grows beyond its cap.

15.5 Memories
-------------

All 35 SRAMs are ASAP7 fakeram views. They are single-port, so the double
buffer keeps the reads of one symbol and the writes of the next on different
macros. Their timing views are typical only, so they take a 10% derate each
way, and every figure that rests on them is an estimate. Each size follows
from the contents listed below.

=================  ===========  =====  =====================================================
Macro              Words        Count  Sizing
=================  ===========  =====  =====================================================
fakeram_256x128    256 x 128    32     A subblock is 1,024 tones of 128 bits, four banks of 256 words. Two buffers give 8 per partition
fakeram7_256x32    256 x 32     1      One run a word. The largest legal vector has 152 runs, so 104 words are spare
fakeram_256x64     256 x 64     2      SRAM 0 holds L-STF and L-LTF (128 words), SRAM 1 three signal-field maps (192 words)
=================  ===========  =====  =====================================================

The largest legal vector is 37 26-tone RUs in each of four segments, with the
four centre RUs giving two runs each, so 4 x 38 = 152 runs.

15.6 Bank queues
----------------

A queue entry holds a 128-bit point, an 8-bit word address and the buffer
bit, 137 bits in all. The four queues of a partition hold 4 x
``REORDER_DEPTH`` x 137 = 3,288 flops besides their head, tail and occupancy
flags, and each step of depth adds 548 flops (4 queues x 137 bits) to a
partition. The depth may lie between 4 and 8, and is set from the fill floor on
the worst allocation of section 15.3. The first synthesis at
depths 4, 5, 6 and 8 and the workload's fill at each are listed below (run
record "Reorder depth").

=====  ================  ==================  =============
Depth  Partition cells   Fill, tones/cycle   Tone latency
=====  ================  ==================  =============
4      18,223            3.989               12
5      20,855            3.991               12
6      23,867            3.994               12
8      29,100            3.996               12
=====  ================  ==================  =============

An entry loads through a load enable on its 137 flops, and the RU map
register of the write port likewise. Both were clock gates until run P5,
whose tree builder balanced the gated branches against the free register
tree with delay buffers at the root and left the entry trees up to 1.14 ns
late. Without gated branches the partition's tree is one balanced register
tree, so the partition has no clock gate and no ``test_mode`` pin.

15.7 IR-drop shares
-------------------

Static IR drop must stay within 3% per rail. The drop from a bump to a cell
passes the top's grid to a partition pin and then the partition's grid, so
the two drops add. The limit is shared out as 2.2% for the top (bumps to
partition pins and top cells) and 0.8% for the partition (its pins to its
cells). The top takes the larger share because its current passes the mesh
and the via stacks, while the partition's M6 supply pins lie every 5.4 um
over its cells. The shares were 2.0% and 1.0% until RTL freeze, and were
moved once the first full pass had measured 0.56% in the partition (run P5)
and 4.47% in the top (run T5). The SRAM powers used for the analysis are listed below.

=================  ======  =====  ========
Macro              Power   Count  Total
=================  ======  =====  ========
fakeram_256x128    4.0 mW  32     128.0 mW
fakeram_256x64     2.0 mW  2      4.0 mW
fakeram7_256x32    1.2 mW  1      1.2 mW
=================  ======  =====  ========

15.8 Top cells by unit
----------------------

The top's own standard cells are listed below by instance. The figures are
from synthesis of commit 28abf2e with ``SYNTH_HIERARCHICAL`` = 1 and every
module kept (``SYNTH_MINIMUM_KEEP_SIZE`` = 0), so each unit is counted within
its own boundary. The flat netlist that is built has 37,120 cells (9,844
flops) and 5,219.2 um2 against 38,846 cells (9,852 flops) and 5,418.0 um2 in
the hierarchical count, because flat synthesis removes constants and unused
logic across the boundaries. Its cells are given in the column "Flat", where
each combinational cell is counted with the unit whose registers and nets it
connects to most closely. Clock gates are counted with the unit that they
gate. The partitions and the SRAMs are not counted, and the SRAM wrappers
hold no standard cells.

============  =====  ======  =======  ======  ===================================================================
Instance      Flops  Other    um2     Flat    Flops hold
============  =====  ======  =======  ======  ===================================================================
u_tagger      2,166  12,242  1,845.0  13,382  Two candidate beats of 512 bits, 16-tone stream, shadow queues (288)
u_trunk       3,368  3,434   1,138.5  7,346   Trunk register and four stations of 512 bits, the stations' RU maps
u_alloc       920    5,192   789.5    5,494   RU maps of four segments (444), decode check stage, vector FIFO
u_ingress     1,045  1,712   448.1    2,969   Mapper beat register and spare entry, 512 bits each
u_regs        405    2,022   305.6    2,216   Rotation table (160), three event counters, access registers
u_rx_pass     771    771     258.5    1,542   Three receive stages of 256 bits
u_return      520    529     175.3    1,048   Four return registers of 130 bits
u_ring        252    763     139.2    1,007   Ring output, request, hold and reply registers, three synchronizers
u_lgen        135    867     113.2    689     Three-word legacy queue, tone counters
u_lseq        143    757     104.8    864     Register access to the SRAMs, held write and read data
u_symctl      121    695     97.9     510     Start fields, symbol counters, scrambler
u_reset_main  3      4       1.2      46      Two-flop synchronizer, reset register
u_reset_ring  3      4       1.2      5       Two-flop synchronizer, reset register
txa_top       0      2       0.1      2       None (tie cell and buffer)
Sum           9,852  28,994  5,418.0  37,120
============  =====  ======  =======  ======  ===================================================================

Most flops hold the beat on its way through the top. The ingress, the
tagger's candidate beats, the trunk and its stations, the return registers
and the receive stages carry 5,888 data bits, and the trunk is little more
than its flops and one inverter each. The library's flop has an inverted
output only, so 6,389 of the flat netlist's 6,844 inverters sit on flop
outputs, and the flops with these inverters already make 16,233 cells, about
the plan's estimate of 17,000. The rest of the difference is logic, mainly
the tagger's, whose shadow queue model takes 3,645 cells and whose run walk,
tone stream and candidate beats take 8,595.

16 Test plan
============

16.1 Bench runs
---------------

The self-checking testbench ``txa_tb`` drives ``txa_top`` from one case of
``tests/cases``, named by the plusarg ``+test=NAME``. The reference model
writes each case's stimulus and expected output. In every run the bench
checks every tone of every lane against the model, every ring response
(data 0 in each write or error response, section 2.4 of the interface
specification) and passing flit, ``rx_out_`` against ``rx_in_``, the ready
outputs and ``sm_valid`` during resets, and that no TX vector header is taken before the
last beat of the PPDU ahead. The partition's read-after-write assertion is
active in every run. The last line of a run is ``BENCH PASS`` or
``BENCH FAIL``.

The runs and what each covers are listed below.

==============  ===============================================================
Run             Coverage
==============  ===============================================================
workload        Sustained mixed traffic at every bandwidth, the mapper always offering, ``ring_clk`` at 10 ns. Fill figure and the activity for power
fill            The worst allocations of section 15.3, the mapper always offering: at 320 MHz the 26-tone RUs heavy in bank 1 in ascending order and those heavy in bank 3 with each segment's in descending order, bank 1 at 80 MHz and bank 3 at 160 MHz. The fill of each PPDU is held to at least 3.6
latency         Tone latency on real traffic with no start held: 996-tone RU at 80 and 320 MHz, 4x996, a full 26-tone allocation (sections 6.3, 9.1)
preeht          Pre-EHT fields at every bandwidth with 0 to 15 signal fields, all three signal-field maps, punctured subchannels, every rotation code and full-scale values that saturate when negated (sections 7.2, 8)
puncture        Punctured allocations at 20 to 320 MHz, the 484+242 MRU at 80 MHz with subchannel 0 punctured, and puncture bits outside the bandwidth (sections 4.2, 7.2)
ofdma           Small RUs and MRUs out of frequency order, unassigned RUs, two users on one RU, every rotation code, random stalls, part-filled beats, inputs that change while their valid is low (sections 4, 5)
back_to_back    TX vectors at the earliest cycle, back-to-back 320 MHz symbols without mapper stalls, back-to-back symbols after idle on one 996-tone RU and on the 26-tone RUs heavy in bank 1 or 3 of each subblock (sections 4.3, 6)
reset_main      Main-domain resets in an EHT data symbol and in a signal field, asserted with both valids high, ring accesses during the reset (error responses with data 0 just after a read of ID), the receive bus running through it, a short reset against an access in flight (section 10)
reset_ring      Ring-domain resets with an access in flight, one of them a legacy SRAM read waiting for the generator, the main domain running on, an access in the first cycle after each reset (sections 10, 11.5)
malformed       TX vectors rejected for each reason, each with stale beats and followed by a good PPDU (section 4.2)
mapper_errors   Short symbols, excess points, beats of another ``ppdu_id``, beats after the last symbol, short and long signal fields, signal-field beats for a PPDU without signal fields, random stalls (sections 5.1, 8)
ring            Boot load, read-back of both SRAMs, LSEQ_LO, unmapped addresses, an access while another is served, STATUS clearing, SRAM accesses while the generator reads (interface specification, registers and ring)
==============  ===============================================================

16.2 Figures
------------

The runs print the figures below as ``FIGURE`` lines, and sign-off holds each
to its limit.

=======================  ==========  =============
Figure                   Run         Limit
=======================  ==========  =============
fill_tones_per_cycle     workload    At least 3.6
tone_latency_cycles      latency     At most 14
rx_latency_cycles        every run   Exactly 3
=======================  ==========  =============

``fill_tones_per_cycle`` is the EHT data points accepted divided by the
cycles from the first to the last beat of each symbol, both included, summed
over every EHT data symbol of the run except the first of each PPDU. That
symbol is left out because its first beat can be taken early and wait in the
port register through the pre-EHT symbols (interface specification, section
2.3). The run ``fill`` counts the fill of each PPDU in the same way and fails
by itself when one reads below 3.6.

``tone_latency_cycles`` is the largest count of edges from the one that
accepts a symbol's last beat to the one that launches its first tone on
``sm_`` (section 9.1). ``rx_latency_cycles`` is the count of ``clk`` edges
from ``rx_in_`` to ``rx_out_``. Every run also prints ``FIGURE cycles``, its
length, which has no limit.
