==========================================
Hamster-TXA interface specification
==========================================

1 Conventions
=============

Every port is synchronous to ``clk`` unless its table says otherwise. A
transfer on a valid/ready pair happens at a rising edge where both are 1. The
sender holds its payload stable while valid is 1 and ready is 0. Reset values
apply from the cycle after the domain's synchronous reset asserts. Bit 0 is
the least significant bit. A point or tone is 128 bits: stream ``s`` (0 to 3)
holds I in bits ``32s+31:32s+16`` and Q in bits ``32s+15:32s``.

2 Top level, txa_top
====================

2.1 Ports
---------

The top's ports are listed below by edge.

==================  ====  =====  ========  ==========================================
Port                Dir   Width  Edge      Function
==================  ====  =====  ========  ==========================================
clk                 in    1      north     Main clock, 892.8 ps
rst_n               in    1      north     Main-domain reset, low active
ring_clk            in    1      north     Ring clock, 10 ns
ring_rst_n          in    1      north     Ring-domain reset, low active
map_valid           in    1      north     Mapper beat valid
map_ready           out   1      north     Mapper beat accepted
map_data            in    512    north     Four points, lane n in bits 128n+127:128n
map_tag             in    11     north     Beat tag (section 2.3)
txv_valid           in    1      north     TX vector beat valid
txv_ready           out   1      north     TX vector beat accepted
txv_data            in    64     north     TX vector beat (section 2.2)
ring_in_valid       in    1      north     Ring flit valid, on ring_clk
ring_in_data        in    64     north     Ring flit, on ring_clk (section 2.4)
ring_out_valid      out   1      north     Ring flit valid, on ring_clk
ring_out_data       out   64     north     Ring flit, on ring_clk
scan_en             in    1      north     Scan shift enable
test_mode           in    1      north     Test mode
scan_in             in    9      north     Scan chain inputs, chain 8 on ring_clk
scan_out            out   9      north     Scan chain outputs, chain 8 on ring_clk
sm_valid            out   4      south     Lane n tone valid
sm_first            out   4      south     Lane n tone is tone 0 of a symbol
sm_data             out   512    south     Lane n tone in bits 128n+127:128n
rx_in_valid         in    1      west      Receive FFT beat valid
rx_in_data          in    256    west      Receive FFT beat
rx_out_valid        out   1      east      ``rx_in_valid`` three cycles later
rx_out_data         out   256    east      ``rx_in_data`` three cycles later
==================  ====  =====  ========  ==========================================

``sm_first[n]`` is 0 whenever ``sm_valid[n]`` is 0. The data of an idle lane
is zero, except before the first main-domain reset and in the four cycles
from the one in which ``sm_valid`` falls at the start of a main-domain reset,
while the tones in flight leave the pipeline. The lanes of subblocks that are
not live at the PPDU's bandwidth (specification, section 2.1) stay idle.

2.2 TX vector
-------------

A TX vector is a header beat followed by ``n_ru`` RU entry beats. The header
fields are listed below. Bits not listed are ignored.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
3:0      ppdu_id     PPDU identifier, repeated in ``map_tag``
6:4      bandwidth   0: 20, 1: 40, 2: 80, 3: 160, 4: 320 MHz, others rejected
22:7     puncture    Bit c set: 20 MHz subchannel c is punctured
26:23    n_sig       Signal-field symbols, L-SIG through EHT-SIG (0 to 15)
34:27    n_ru        RU entries that follow (1 to 255, 0 rejected)
46:35    n_data      EHT data symbols (1 to 4,095, 0 rejected)
=======  ==========  ==========================================================

An RU entry beat holds the size code in bits 2:0 and the index in bits 10:3
(specification, RU sizes and indices). Other bits are ignored.

``txv_ready`` is 1 while the allocation unit is idle and no PPDU is being
tagged, and also for each entry beat of the vector being taken. A vector is
taken whole, even one that is rejected. ``txv_ready`` is low in the cycle
after a vector is decoded, whether its descriptor is taken or it is
rejected. The header of the next vector is accepted, at the earliest, in the
cycle after the last data symbol of the previous PPDU has been tagged. A
vector offered in that cycle is decoded while the previous PPDU is still
read out, and its RU map waits for that read to end (specification, section
4.3).

2.3 Mapper port
---------------

``map_tag`` is defined below.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
3:0      lanes       Lane n holds a point
5:4      kind        0: EHT data, 1: signal field (lane 0 only), 2 and 3: dropped
6        last        Last beat of the symbol
10:7     ppdu_id     PPDU that the points belong to
=======  ==========  ==========================================================

Points of EHT data symbols arrive in ascending tone order within each run of
the allocation, runs in allocation order, with LDPC tone mapping and segment
deparsing done upstream. Valid lanes are packed from lane 0. Signal-field
points arrive one a beat in lane 0, in ascending legacy tone order of the
field's data tones, and every signal field ends with a beat that carries the
last flag, even a field without data tones. The beats of a PPDU arrive in
symbol order, so an EHT data beat that arrives before the last signal field
has ended waits at the head of the port and holds back every beat behind
it. A beat is matched to its PPDU when it is accepted, so the mapper offers
the points of a PPDU no earlier than the cycle in which its TX vector header
is taken. The outcomes at the port are listed below. Every dropped point
counts once in DROP_COUNT, one for each valid lane.

=================================================  ================================
Case                                               Outcome
=================================================  ================================
Beat of the PPDU being tagged, tones left          Tagged and written
Point beyond the data tones of the symbol          Dropped and counted. The symbol
                                                   starts when its last beat comes
Last beat before the last data tone                Remaining tones written as
                                                   zero, counted in SHORT_COUNT
Beat with another ppdu_id, or no PPDU open         Accepted, dropped and counted
Beat of kind 2 or 3                                Accepted, dropped and counted
Signal-field point in lanes 1 to 3                 Dropped and counted
Signal-field beat with no signal field left        Accepted, dropped and counted
EHT data beat while pre-EHT symbols are written    Waits in the port register
Beat after a beat with the last flag               ``map_ready`` low from the next
                                                   cycle until the next start of
                                                   any symbol, which may be an
                                                   earlier symbol of the same
                                                   PPDU, or until a dropped beat
                                                   with the last flag leaves the
                                                   port register
Beat that would overflow a bank queue              ``map_ready`` held low
Both buffers of the live partitions taken          ``map_ready`` held low
Beat during a main-domain reset                    ``map_ready`` low
First cycle after reset ends                       ``map_ready`` may be 1, and the
                                                   beat is dropped unless a vector
                                                   has been taken
=================================================  ================================

2.4 Ring
--------

The ring carries one 64-bit flit per ``ring_clk`` cycle, in the format
below. The node's identifier is 5'h0A. Only a request to node 0x0A is taken
off the ring. Every other flit, including a response that carries node 0x0A,
passes from ``ring_in_`` to ``ring_out_`` unchanged, one cycle later.

=======  ========  ============================================================
Bits     Field     Meaning
=======  ========  ============================================================
31:0     data      Write data, or read data in a response
47:32    address   Register word address
55:48    tag       Returned unchanged in the response
60:56    node      Node identifier
61       error     Response only: the access failed
62       response  0: request, 1: response
63       write     1: write, 0: read
=======  ========  ============================================================

The node serves one request at a time, from the cycle in which it is taken
off to the cycle in which its response leaves. The slot of a request taken
off leaves empty, and its response goes out later, in the first cycle in
which the input slot is empty. A request in the next slot is taken. A request
that arrives while another is served is not taken off. Its own slot carries
its error response instead, one cycle later like a passing flit. A response
has ``response`` set, keeps the request's write bit, node, tag and address,
and carries data 0 for a write or an error. An access to an address that
holds no register completes with an error response.

A main-domain reset that the node sees, through its synchronized copy of the
main domain's reset, ends the access in flight with an error response, even
if its write was already done. An access whose response already waits for an
empty slot has ended, and a reset leaves that response as it is. An access
that arrives during such a reset gets an error response too. A reset that
lasts more than two ``ring_clk`` cycles is always seen. An access caught by a
reset too short to be seen is served again after it, so its write takes
effect again.

While the ring domain is in reset, the node passes no flit, ``ring_out_valid``
is 0 and the access in flight is lost. The first flit taken after a ring
reset is the one that stands on ``ring_in_`` at the fourth ``ring_clk`` edge
after ``ring_rst_n`` rises. The ring never stalls.

2.5 Registers
-------------

The register file lies in the main domain and is reached over the ring.
Registers are 32 bits wide.

=============  ============  ======  ==========  ===============================================
Address        Name          Access  Reset       Function
=============  ============  ======  ==========  ===============================================
0x0000         ID            RO      0x54584101  Identifier
0x0001         STATUS        RW1C    0           Sticky flags, below
0x0002         DROP_COUNT    RO      0           Points dropped at the mapper port
0x0003         SHORT_COUNT   RO      0           Symbols that ended before their last data tone
0x0004         REJECT_COUNT  RO      0           TX vectors rejected
0x0010         ROT_20        RW      0x00000000  Rotation codes at 20 MHz, 2 bits a subchannel
0x0011         ROT_40        RW      0x00000004  Rotation codes at 40 MHz
0x0012         ROT_80        RW      0x000000A8  Rotation codes at 80 MHz
0x0013         ROT_160       RW      0x0000A8A8  Rotation codes at 160 MHz
0x0014         ROT_320       RW      0x0202A8A8  Rotation codes at 320 MHz
0x0020         LSEQ_LO       RW      0           Low half of the legacy-sequence word to write
0x1000-0x11FF  SRAM 0        RW      none        Legacy-sequence SRAM 0, word a at 0x1000 + 2a (low half) and 0x1000 + 2a + 1 (high half)
0x1200-0x13FF  SRAM 1        RW      none        Legacy-sequence SRAM 1, word a at 0x1200 + 2a and 0x1200 + 2a + 1
=============  ============  ======  ==========  ===============================================

The three counters are 32 bits wide and saturate at 0xFFFFFFFF. A write to a
read-only register is ignored and gets an OK response. Every write response
carries data 0. The rotation registers are full 32-bit registers that read
back what was written, and the symbol controller uses 2 bits for each
subchannel of the bandwidth. A main-domain reset sets every register to its
reset value but leaves the legacy-sequence SRAMs as they are.

Rotation code ``r`` of subchannel ``c`` (bits 2c+1:2c) multiplies by
``j^r``: 0 by 1, 1 by j, 2 by -1, 3 by -j.

STATUS bits: 0 vector rejected, 1 point dropped, 2 symbol short, 3 to 6
partition 0 to 3 flagged a queue overflow or a late start (a design error).
Writing 1 clears bits 0 to 2, and an event in the cycle of the write sets
its bit again. Bits 3 to 6 show the partitions' own sticky flags, which
only a main-domain reset clears.

A legacy-sequence word is written by writing its low half to LSEQ_LO and then
its high half to the word's high address. The high write stores both halves.
A write to a low-half address of either window stores into LSEQ_LO and
nothing else. It completes at once, also while the generator is busy. A read
of either half reads the SRAM. LSEQ_LO is cleared by a main-domain reset, so
a word whose two writes straddle such a reset, including a high-half write
served again after a short reset (section 2.4), is stored with a zero low
half and must be written again.

A ring access to a legacy-sequence SRAM waits while the generator is busy,
from just after a PPDU's descriptor is taken to the end of its last signal
field, whichever SRAM the access and the generator use. It completes when
the generator is idle.

Legacy-sequence words are laid out as below.

=======  ======================================================================
Bits     Meaning
=======  ======================================================================
31:16    I of the tone value (the same on all four streams)
15:0     Q of the tone value
33:32    Role, in signal-field maps only: 0 null, 1 data from the mapper,
         2 fixed value, 3 reserved (written as zero)
63:34    Stored and read back, not used
=======  ======================================================================

2.6 Fixed latencies
-------------------

Both latencies are fixed by the pipeline (specification, section 9) and are
measured by the bench, which prints them as ``FIGURE`` lines.

=================  ======================  ========  ===========================
Latency            Limit                   Measured  Where
=================  ======================  ========  ===========================
Tone latency       at most 14 cycles       12        bench case ``latency``
Receive latency    exactly 3 cycles        3         every bench case
=================  ======================  ========  ===========================

The tone latency counts the edges of ``clk`` from the one that accepts a
symbol's last data beat on ``map_`` to the one that launches the same
symbol's first tone on ``sm_``, with no start held and no contention on the
trunk (specification, section 9.1). The receive latency is the distance from
``rx_in_`` to ``rx_out_`` (section 9.2).

Measured in run T11 (commit ca452bd), by ``signoff run`` at the top: 12 and
3 on the RTL (bench case ``latency``; every case reads 3 for the receive
latency), and 12 and 3 on T11's final netlist and on its synthesized
netlist (gate-level runs of the case ``latency``, from three random starts
and from all ones, on each netlist). Run T12's sign-off (commit d586685)
read the same on the RTL and on T12's final netlist. The release run gives
them again.

3 Partition, txa_subblock
=========================

3.1 Ports
---------

The partition's ports are listed below. Fields named "with start" are
sampled in the cycle in which ``ctl_start`` is 1, and the RU map in the cycle
in which ``ctl_map_load`` is 1.

==================  ====  =====  =====  ============================================
Port                Dir   Width  Edge   Function
==================  ====  =====  =====  ============================================
clk                 in    1      north  Main clock
rst_n               in    1      north  Synchronous reset, low active
wr_valid            in    4      north  Lane n holds a write
wr_index            in    40     north  Lane n local index in bits 10n+9:10n
wr_data             in    512    north  Lane n point in bits 128n+127:128n
ctl_wr_buf          in    1      north  Write buffer of this beat's lanes
ctl_start           in    1      north  Start reading a buffer
ctl_rd_buf          in    1      north  Buffer to read, with start
ctl_kind            in    1      north  0 EHT, 1 pre-EHT, with start
ctl_bw              in    2      north  0: 20, 1: 40, 2: 80 MHz or wider, with start
ctl_punct           in    4      north  Punctured local subchannels, with start
ctl_rot             in    8      north  Rotation codes of local subchannels, with start
ctl_pilot_pol       in    1      north  Pilot polarity, with start
ctl_map_load        in    1      north  Load the RU map
ctl_ru_map          in    111    north  Slot n class in bits 3n+2:3n (below)
out_valid           out   1      south  Tone valid
out_first           out   1      south  Tone is read index 0
out_data            out   128    south  Tone
status_overflow     out   1      south  Sticky: a bank queue overflowed
status_late_start   out   1      south  Sticky: a start came during a read
scan_en             in    1      north  Scan shift enable
scan_in             in    8      north  Scan chain inputs
scan_out            out   8      north  Scan chain outputs
==================  ====  =====  =====  ============================================

``out_first`` is 0 whenever ``out_valid`` is 0. ``out_data`` is zero while
``out_valid`` is 0, except before the first reset and in the two cycles from
the one in which ``out_valid`` falls at the start of a reset. A slot's class
is 0 when it is unassigned, and otherwise 1 for a 26-tone RU, 2 for 52, 3 for
106, 4 for 242, 5 for 484 and 6 for 996 or larger. At 20 and 40 MHz only slot
0 is read.

3.2 Outcomes where requests meet
--------------------------------

The cases below are where two requests can meet on one bank, buffer or
register.

==================================================  ============================
Case                                                Outcome
==================================================  ============================
Queued write and read on the same bank and buffer   Read first, the write waits
Queued write and read on one bank, other buffers    Both in the same cycle
Two lanes of one beat to one bank                   Queued in lane order. A
                                                    beat never holds three
                                                    points of one bank
Second write to one tone in a symbol                Cannot occur: the run walk
                                                    gives each tone once, and
                                                    equal RU entries add no run
Start while a read runs                             Ignored, late-start flag set
RU map load while a read runs                       Not issued by the top. The
                                                    map would be taken at once
First cycle after ``rst_n`` rises                   Writes and starts are taken
==================================================  ============================
