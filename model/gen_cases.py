#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the testbench cases under tests/cases
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from txa_case import (  # noqa: E402
    Case, FLAG_FILL, FLAG_FILL_FLOOR, FLAG_IDLE_NOISE, FLAG_LATENCY, GATE_BEATS,
    GATE_RELEASES, GATE_RESETS, GATE_RING, GATE_RING_RELEASES, GATE_VECTORS, HEADER,
    NO_GATE, OP_COLLIDE, legacy_word, signal_words, training_words)
from txa_model import (  # noqa: E402
    BW_20, BW_40, BW_80, BW_160, BW_320, REG_DROP_COUNT, REG_ID, REG_LSEQ_LO,
    REG_REJECT_COUNT, REG_ROT, REG_SHORT_COUNT, REG_STATUS, ROT_RESET,
    RU_26, RU_52, RU_106, RU_242, RU_484, RU_996, RU_2X996, RU_4X996,
    RU_PER_SEGMENT, STATUS_DROP, Vector, segment_slots, slot_chunks)

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


# ---------------------------------------------------------------- allocations

def chunk_slots(chunk):
    return list(range(9 * chunk, 9 * chunk + 9)) if chunk < 2 else \
        list(range(9 * chunk + 1, 9 * chunk + 10))


SMALL_RUS = {}
for _size in (RU_26, RU_52, RU_106):
    for _n in range(RU_PER_SEGMENT[_size]):
        SMALL_RUS.setdefault(segment_slots(_size, _n)[0], []).append(
            (_size, _n, segment_slots(_size, _n)))


def random_allocation(rng, bw, puncture=0, whole=0.15, pair=0.2, chunk=0.3,
                      empty=0.15, duplicates=2, shuffle=True):
    """A legal random OFDMA allocation: RUs and MRUs, some slots unassigned."""
    segments = {BW_80: 1, BW_160: 2, BW_320: 4}[bw]
    entries = []

    def punctured(segment, chunks):
        return any(puncture >> (4 * segment + q) & 1 for q in chunks)

    for segment in range(segments):
        if not punctured(segment, range(4)) and rng.random() < whole:
            entries.append((RU_996, segment))
            continue
        for half in (0, 1):
            chunks = (2 * half, 2 * half + 1)
            if not punctured(segment, chunks) and rng.random() < pair:
                entries.append((RU_484, 2 * segment + half))
                continue
            for q in chunks:
                if punctured(segment, [q]) or rng.random() < empty:
                    continue
                if rng.random() < chunk:
                    entries.append((RU_242, 4 * segment + q))
                    continue
                free = set(chunk_slots(q))
                for slot in chunk_slots(q):
                    if slot not in free:
                        continue
                    options = [(size, n, slots) for size, n, slots in SMALL_RUS.get(slot, [])
                               if set(slots) <= free]
                    if not options or rng.random() < 0.1:
                        free.discard(slot)
                        continue
                    size, n, slots = rng.choice(options)
                    free -= set(slots)
                    entries.append((size, n + RU_PER_SEGMENT[size] * segment))
        centre_free = not any((size, index) in entries for size, index in
                              [(RU_996, segment)] + [(RU_484, 2 * segment + h) for h in (0, 1)])
        if centre_free and not punctured(segment, slot_chunks(18)) and rng.random() < 0.6:
            entries.append((RU_26, 18 + 37 * segment))
    if shuffle:
        rng.shuffle(entries)
    for _ in range(duplicates):
        if entries:
            position = rng.randrange(len(entries))
            entries.insert(rng.randrange(position, len(entries)) + 1, entries[position])
    return entries


class Ids:
    def __init__(self, start=1):
        self.value = start - 1

    def __call__(self):
        self.value = self.value % 12 + 1
        return self.value


# ---------------------------------------------------------------- cases

def case_workload():
    case = Case("workload", "Sustained mixed traffic at every bandwidth with the mapper "
                "always offering and ring_clk at 10 ns. Measures the fill figure and "
                "gives the activity for power.",
                seed=11, ring_period_ps=10000, pass_percent=20, flags=FLAG_FILL)
    rng = case.rng
    ids = Ids()
    case.boot(sram1={w: v for w, v in signal_words().items() if w < 128})
    case.check_registers(gate=case.gate_ring())
    start = case.gate_ring()
    plan = [
        (BW_320, [(RU_4X996, 0)], 2, 3),
        (BW_80, [(RU_996, 0)], 1, 4),
        (BW_160, [(RU_2X996, 0)], 2, 3),
        (BW_320, random_allocation(rng, BW_320, whole=0.3, empty=0.05), 1, 2),
        (BW_20, [(RU_242, 0)], 1, 4),
        (BW_40, [(RU_484, 0)], 3, 4),
        (BW_160, random_allocation(rng, BW_160, empty=0.05), 2, 2),
        (BW_80, random_allocation(rng, BW_80, whole=0, pair=0, empty=0.05), 1, 3),
        (BW_320, [(RU_4X996, 0)], 1, 2),
    ]
    for n, (bw, entries, n_sig, n_data) in enumerate(plan):
        case.ppdu(Vector(ids(), bw, entries, n_sig=n_sig, n_data=n_data),
                  txv_gate=start if n == 0 else NO_GATE)
    case.check_registers()
    return case


def case_latency():
    case = Case("latency", "Tone latency on real traffic, with each symbol offered only "
                "after the previous one has been read, so no start is held: 996-tone "
                "RU at 80 and 320 MHz, 4x996, and a full 26-tone allocation.",
                seed=12, flags=FLAG_LATENCY)
    ids = Ids()
    case.boot()
    start = case.gate_ring()
    plan = [
        (BW_80, [(RU_996, 0)], 1, 3),
        (BW_320, [(RU_996, 0)], 0, 2),
        (BW_320, [(RU_996, 3)], 1, 1),
        (BW_320, [(RU_4X996, 0)], 1, 2),
        (BW_80, [(RU_26, n) for n in range(37)], 1, 3),
        (BW_160, [(RU_26, n) for n in range(74)], 0, 2),
    ]
    for n, (bw, entries, n_sig, n_data) in enumerate(plan):
        case.ppdu(Vector(ids(), bw, entries, n_sig=n_sig, n_data=n_data),
                  txv_gate=start if n == 0 else NO_GATE, pace=True)
    case.check_registers()
    return case


def case_preeht():
    case = Case("preeht", "Pre-EHT fields at 20, 40, 80, 160 and 320 MHz with 0 to 15 "
                "signal fields, all three signal-field maps, punctured subchannels, "
                "every rotation code and full-scale values that saturate when negated.",
                seed=13)
    ids = Ids()
    training = training_words()
    training[10] = legacy_word(-32768, -32768)
    training[70] = legacy_word(-32768, 1234)
    training[100] = legacy_word(-4321, -32768)
    training[33] = legacy_word(32767, -32768)
    # Maps 1 and 2 put their data tones at the end and at the start of the
    # field, so points wait long for their tones or the field ends early.
    signal = signal_words()
    for i in range(64):
        if i < 44:
            signal[64 + i] = legacy_word(3000 + 100 * i, -i, 2) if i % 2 == 0 else 0
        else:
            signal[64 + i] = legacy_word(0, 0, 1)
        if i < 10:
            signal[128 + i] = legacy_word(0, 0, 1)
        else:
            signal[128 + i] = legacy_word(-1000 * (i % 7), 200 * (i % 5), 2)
    signal[64 + 2] = legacy_word(-32768, -32768, 2)
    signal[128 + 60] = legacy_word(-32768, 77, 2)
    case.boot(sram0=training, sram1=signal)
    case.check_registers(gate=case.gate_ring())
    rotations = (0x1, 0xE, 0x1B, 0xE41B, 0x1BE4B44E)
    for bw, value in enumerate(rotations):
        case.write(REG_ROT[bw], value)
        case.read(REG_ROT[bw])
    start = case.gate_ring()
    plan = [
        (BW_20, [(RU_242, 0)], 0, 0, 1),
        (BW_40, [(RU_484, 0)], 0, 4, 1),
        (BW_80, [(RU_242, 0), (RU_242, 1), (RU_242, 3)], 0x4, 6, 1),
        (BW_160, [(RU_996, 0), (RU_242, 4), (RU_484, 3)], 0x20, 2, 1),
        (BW_320, [(RU_484, 0), (RU_242, 2), (RU_996, 1), (RU_242, 9), (RU_484, 5),
                  (RU_484, 6), (RU_242, 15)], 0x4108, 15, 1),
        (BW_20, [(RU_242, 0)], 0, 5, 2),
    ]
    for n, (bw, entries, puncture, n_sig, n_data) in enumerate(plan):
        case.ppdu(Vector(ids(), bw, entries, puncture=puncture, n_sig=n_sig, n_data=n_data),
                  txv_gate=start if n == 0 else NO_GATE)
    # Back to the reset rotations once the last PPDU has left
    case.wait(case.gate_output())
    for bw, value in enumerate(ROT_RESET):
        case.write(REG_ROT[bw], value)
    gate = case.gate_ring()
    case.ppdu(Vector(ids(), BW_160, [(RU_2X996, 0)], puncture=0, n_sig=3, n_data=1),
              txv_gate=gate)
    case.check_registers()
    return case


def case_puncture():
    case = Case("puncture", "Punctured allocations at 20 to 320 MHz. Includes the 484+242 "
                "MRU at 80 MHz with subchannel 0 punctured, where tones -258 and -257 "
                "carry data, and puncture bits outside the bandwidth.",
                seed=14)
    ids = Ids()
    case.boot()
    start = case.gate_ring()
    plan = [
        (BW_80, [(RU_242, 1), (RU_484, 1)], 0x0001, 1, 3),
        (BW_80, [(RU_484, 1), (RU_242, 1)], 0x0001, 0, 1),
        (BW_80, [(RU_242, 0), (RU_484, 1)], 0x0002, 1, 1),
        (BW_160, [(RU_996, 0), (RU_242, 5), (RU_484, 3)], 0x0010, 1, 2),
        (BW_320, [(RU_2X996, 0), (RU_484, 4), (RU_996, 3)], 0x0C00, 1, 2),
        (BW_320, [(RU_242, 1), (RU_484, 1), (RU_996, 1), (RU_996, 2), (RU_484, 6),
                  (RU_242, 14)], 0x8001, 2, 1),
        (BW_40, [(RU_484, 0)], 0xFFFC, 1, 1),
        (BW_20, [(RU_242, 0)], 0xFFFE, 1, 1),
        (BW_160, random_allocation(case.rng, BW_160, puncture=0x0081, empty=0.05),
         0x0081, 1, 2),
        (BW_320, random_allocation(case.rng, BW_320, puncture=0x2400, empty=0.05),
         0x2400, 1, 1),
    ]
    for n, (bw, entries, puncture, n_sig, n_data) in enumerate(plan):
        case.ppdu(Vector(ids(), bw, entries, puncture=puncture, n_sig=n_sig, n_data=n_data),
                  txv_gate=start if n == 0 else NO_GATE)
    case.check_registers()
    return case


def case_ofdma():
    case = Case("ofdma", "OFDMA with small RUs and MRUs in allocation order that is not "
                "frequency order, unassigned RUs, two users sharing one RU, rotations "
                "of every code, random mapper and TX vector stalls, partly filled "
                "beats, and inputs that change while their valid is low.",
                seed=15, map_stall=30, txv_stall=30, flags=FLAG_IDLE_NOISE)
    rng = case.rng
    ids = Ids()
    case.boot()
    case.write(REG_ROT[BW_80], 0x9C)
    case.write(REG_ROT[BW_160], 0x4E1B)
    case.write(REG_ROT[BW_320], 0xD8E41B27)
    start = case.gate_ring()
    plan = [
        (BW_80, [(RU_106, 3), (RU_26, 18), (RU_52, 0), (RU_26, 2), (RU_26, 3),
                 (RU_52, 12), (RU_106, 3), (RU_242, 2), (RU_26, 4)], 1, 2),
        (BW_160, [(RU_242, 4), (RU_484, 3), (RU_106, 1), (RU_26, 4), (RU_52, 4),
                  (RU_26, 11), (RU_26, 55), (RU_26, 55), (RU_242, 3)], 1, 2),
        (BW_20, [(RU_242, 0), (RU_242, 0)], 1, 2),
        (BW_40, [(RU_484, 0), (RU_484, 0), (RU_484, 0)], 0, 1),
        (BW_80, random_allocation(rng, BW_80, whole=0, pair=0, chunk=0.1), 1, 2),
        (BW_320, random_allocation(rng, BW_320, whole=0, pair=0.1, chunk=0.1), 1, 2),
        (BW_320, random_allocation(rng, BW_320, whole=0.1, pair=0.2), 0, 1),
        (BW_160, random_allocation(rng, BW_160, whole=0, pair=0, chunk=0, empty=0.3,
                                   duplicates=4), 1, 2),
    ]
    for n, (bw, entries, n_sig, n_data) in enumerate(plan):
        case.ppdu(Vector(ids(), bw, entries, n_sig=n_sig, n_data=n_data),
                  txv_gate=start if n == 0 else NO_GATE, lanes=(1, 4), noise=True)
    case.check_registers()
    return case


# 26-tone RUs of a segment that put 7 of their 24 data tones into bank 1 or 3
HEAVY_BANK1 = (0, 3, 4, 6, 7, 10, 11, 14, 17, 20, 21, 23, 24, 27, 28, 31, 34, 35)
HEAVY_BANK3 = (1, 2, 5, 8, 9, 12, 13, 15, 16, 19, 22, 25, 26, 29, 30, 32, 33, 36)


def case_back_to_back():
    case = Case("back_to_back", "Back-to-back PPDUs with each TX vector offered at the "
                "earliest cycle (4x996, then 26-tone OFDMA with unassigned RUs), "
                "back-to-back 320 MHz symbols with the mapper never stalling, and a "
                "996-tone RU in each subblock whose symbol after idle starts with tones "
                "queued and is followed at once by the next, the same with the 26-tone "
                "RUs that fill bank 1 or bank 3 in each subblock. Symbols whose start is held "
                "by the first-32-tones rule, or by the read before until just after their "
                "last beat, have their first tone checked to the cycle.",
                seed=16)
    ids = Ids()
    case.boot()
    start = case.gate_ring()
    sparse = [(RU_26, n) for n in range(148) if n % 3 != 1]
    case.ppdu(Vector(ids(), BW_320, [(RU_4X996, 0)], n_sig=1, n_data=2), txv_gate=start)
    case.ppdu(Vector(ids(), BW_320, sparse, n_sig=1, n_data=1))
    case.ppdu(Vector(ids(), BW_80, [(RU_242, 0), (RU_242, 2)], n_sig=0, n_data=2))
    case.ppdu(Vector(ids(), BW_320, [(RU_4X996, 0)], n_sig=0, n_data=4))
    case.ppdu(Vector(ids(), BW_160, [(RU_484, 1), (RU_996, 1), (RU_242, 0)], n_sig=1,
                     n_data=2))

    # After idle, the queued tones of banks 1 and 3 wait for the read
    idle = {"idle": 0, "timed": True}
    case.ppdu(Vector(ids(), BW_80, [(RU_996, 0)], n_sig=0, n_data=5),
              txv_gate=case.gate_output(), data={0: idle, 2: idle, 4: idle})
    for bw, index in ((BW_160, 1), (BW_320, 2), (BW_320, 3)):
        case.ppdu(Vector(ids(), bw, [(RU_996, index)], n_sig=0, n_data=2), data={0: idle})

    # A symbol after idle starts beside its last beat with bank 1 or 3 full,
    # so the read blocks those tones while the next symbol floods the same
    # queue, in every subblock
    case.ppdu(Vector(ids(), BW_80, [(RU_26, n) for n in HEAVY_BANK1], n_sig=0, n_data=6),
              data={2: {"idle": 0}, 4: {"idle": 0}})
    for segment in range(4):
        for heavy in (HEAVY_BANK1, HEAVY_BANK3):
            if segment == 0 and heavy is HEAVY_BANK1:
                continue
            case.ppdu(Vector(ids(), BW_320, [(RU_26, 37 * segment + n) for n in heavy], n_sig=0,
                             n_data=3), data={1: {"idle": 0}})

    # Start held by the first-32-tones rule: small RUs in descending order
    descending = [(RU_26, n) for n in reversed(range(9))]
    case.ppdu(Vector(ids(), BW_80, descending, n_sig=0, n_data=3),
              data={0: idle, 1: dict(idle, widths=[3, 4, 2] * 20), 2: idle})
    case.ppdu(Vector(ids(), BW_320, [(RU_26, 37 * s + n) for s in range(4) for n in (2, 1, 0)],
                     n_sig=0, n_data=2), data={0: idle, 1: idle})

    # Start held by the read before: each second symbol comes one cycle later
    # than the last, so the start its last beat allows falls from about ten
    # cycles to one cycle before the read ends. Subblock 3 then still holds
    # queued tones, and the first tones of its next symbol are early ones.
    data = {}
    for n in range(10):
        data[2 * n] = idle
        data[2 * n + 1] = {"gap": 890 + n, "timed": True}
    case.ppdu(Vector(ids(), BW_320, [(RU_26, 111), (RU_484, 7)], n_sig=0, n_data=20),
              data=data)
    case.check_registers()
    return case


def case_reset_main():
    case = Case("reset_main", "Main-domain resets in mid-traffic, each asserted just "
                "before an edge with map_valid and txv_valid high: one in an EHT data "
                "symbol and one in a signal field. Ring accesses during the reset get "
                "an error response with data 0 (the last response before the reset "
                "carries the ID register), the receive bus keeps running, and the held TX "
                "vector and stale beats are taken in the first cycle after. A reset "
                "shorter than two ring_clk cycles then meets an access in flight, "
                "which fails or is served after it.",
                seed=17, ring_period_ps=3000)
    ids = Ids()
    case.boot()
    case.write(REG_ROT[BW_80], 0x1E)
    # The last response before the reset carries data, so the error responses
    # during the reset show whether they carry data 0.
    case.read(REG_ID)
    start = case.gate_ring()
    case.ppdu(Vector(ids(), BW_80, [(RU_996, 0)], n_sig=1, n_data=1), txv_gate=start)
    aborted = case.ppdu(Vector(ids(), BW_160, [(RU_2X996, 0)], n_sig=1, n_data=3),
                        abortable=True)
    first, _ = aborted["beats"][-1]
    case.main_reset((GATE_BEATS, first + 100, 0), length=500)
    case.registers.status |= STATUS_DROP
    case.read(REG_ID, gate=(GATE_RESETS, 1, 8), error=True)
    case.read(0x1000 + 2 * 5, error=True)
    case.write(REG_ROT[BW_20], 0x3, error=True)
    case.read(REG_ROT[BW_80], gate=(GATE_RELEASES, 1, 8))
    case.ppdu(Vector(ids(), BW_80, [(RU_996, 0)], n_sig=1, n_data=2))
    case.check_registers(dynamic=True)

    aborted = case.ppdu(Vector(ids(), BW_320, [(RU_4X996, 0)], n_sig=3, n_data=1),
                        txv_gate=case.gate_ring(), abortable=True)
    first, _ = aborted["beats"][1]
    case.main_reset((GATE_BEATS, first + 10, 0), length=40)
    case.registers.status |= STATUS_DROP
    case.ppdu(Vector(ids(), BW_40, [(RU_484, 0)], n_sig=2, n_data=2))
    case.check_registers(dynamic=True)

    # A reset shorter than two ring_clk cycles may or may not be seen by the
    # ring side, so the access either fails or is served after the reset.
    case.write(REG_ROT[BW_40], 0x9)
    case.wait(case.gate_output())
    case.main_reset((GATE_RING, len(case.ring), 2), length=3, held=False)
    case.read(REG_ID, either=True)
    case.check_registers(gate=(GATE_RELEASES, 3, 0))
    return case


def case_reset_ring():
    case = Case("reset_ring", "Ring-domain resets in mid-traffic while an access is in "
                "flight, one of them while a legacy SRAM access waits for the generator. "
                "The main domain and its tones run on, and a ring access in the first "
                "cycle after each reset ends is served.",
                seed=18, ring_period_ps=3000)
    ids = Ids()
    case.boot()
    start = case.gate_ring()
    first = case.ppdu(Vector(ids(), BW_320, [(RU_4X996, 0)], n_sig=1, n_data=3),
                      txv_gate=start)
    case.ppdu(Vector(ids(), BW_160, [(RU_996, 0), (RU_996, 1)], n_sig=2, n_data=2))
    beat, _ = first["beats"][2]
    case.ring_reset(REG_ID, length=12, gate=(GATE_BEATS, beat, 0))
    case.read(REG_ROT[BW_320], gate=(GATE_RING_RELEASES, 1, 0))
    case.write(REG_ROT[BW_20], 0x2)
    case.read(REG_ROT[BW_20])
    case.read(0x1000 + 2 * 70 + 1)
    case.ring_reset(0x1200 + 2 * 7, length=5)
    case.read(REG_ID, gate=(GATE_RING_RELEASES, 2, 0))
    case.ppdu(Vector(ids(), BW_20, [(RU_242, 0)], n_sig=1, n_data=2),
              txv_gate=case.gate_ring())

    # The generator holds the legacy SRAM port through the pre-EHT fields, so
    # the main domain is still serving this read when the next access arrives
    busy = case.ppdu(Vector(ids(), BW_80, [(RU_996, 0)], n_sig=4, n_data=1))
    case.ring_reset(0x1000 + 2 * 20, length=5, gate=(GATE_VECTORS, busy["ordinal"], 30))
    case.read(REG_ID, gate=(GATE_RING_RELEASES, 3, 0))
    case.read(REG_ROT[BW_80])
    case.check_registers()
    return case


def case_malformed():
    case = Case("malformed", "TX vectors rejected for each reason, each with its stale "
                "beats and followed by a good PPDU that must come out right.",
                seed=19)
    ids = Ids()
    case.boot()
    start = case.gate_ring()
    good = [
        (BW_20, [(RU_242, 0)]),
        (BW_40, [(RU_484, 0)]),
        (BW_80, [(RU_484, 0), (RU_242, 3)]),
    ]
    bad = [
        (5, [(RU_996, 0)], 0, 1, None),
        (7, [(RU_242, 0)], 0, 1, None),
        (BW_80, [], 0, 1, 0),
        (BW_80, [(RU_996, 0)], 0, 0, None),
        (BW_80, [(RU_2X996, 0)], 0, 1, None),
        (BW_20, [(RU_26, 0)], 0, 1, None),
        (BW_40, [(RU_484, 1)], 0, 1, None),
        (BW_160, [(RU_26, 73), (RU_26, 74)], 0, 1, None),
        (BW_160, [(RU_4X996, 0)], 0, 1, None),
        (BW_320, [(RU_996, 2), (RU_996, 4)], 0, 1, None),
        (BW_80, [(RU_996, 0)], 0x0004, 1, None),
        (BW_80, [(RU_26, 18)], 0x0002, 1, None),
        (BW_80, [(RU_52, 9), (RU_26, 18)], 0x0004, 1, None),
        (BW_20, [(RU_242, 0)], 0x0001, 1, None),
        (BW_40, [(RU_484, 0)], 0x0002, 1, None),
        (BW_80, [(RU_242, 0), (RU_26, 3)], 0, 1, None),
        (BW_80, [(RU_26, 8), (RU_484, 0)], 0, 1, None),
        (BW_320, [(RU_106, 20), (RU_242, 11), (RU_106, 20), (RU_2X996, 1)], 0, 1, None),
    ]
    case.ppdu(Vector(ids(), BW_80, [(RU_996, 0)], n_sig=1, n_data=1), txv_gate=start)
    for n, (bw, entries, puncture, n_data, n_ru) in enumerate(bad):
        vector = Vector(ids(), bw, entries, puncture=puncture, n_sig=1, n_data=n_data,
                        n_ru=n_ru)
        case.ppdu(vector, noise=True, expect=False)
        case.stale(3, vector.ppdu_id, lanes=4 if n % 2 else None)
        bw, entries = good[n % len(good)]
        case.ppdu(Vector(ids(), bw, entries, n_sig=n % 2, n_data=1))
    case.check_registers()
    return case


def case_mapper_errors():
    case = Case("mapper_errors", "Short symbols (remaining tones zero), excess points "
                "(dropped and counted), beats of a wrong ppdu_id, beats after the last "
                "symbol, short and long signal fields, and signal-field beats for a "
                "PPDU without signal fields, with random stalls.",
                seed=20, map_stall=20)
    ids = Ids()
    case.boot()
    start = case.gate_ring()
    case.ppdu(Vector(ids(), BW_80, [(RU_996, 0)], n_sig=2, n_data=4), txv_gate=start,
              sig={0: {"points": 40}, 1: {"points": 55}},
              data={0: {"points": 500}, 1: {"points": 987}, 2: {"stale": (5, 9)}})
    case.stale(3, ids.value)
    case.ppdu(Vector(ids(), BW_20, [(RU_242, 0)], n_sig=1, n_data=3),
              sig={0: {"points": 1}}, data={1: {"points": 1}, 2: {"points": 240}})
    case.stale(4, 11, kind=1)
    case.ppdu(Vector(ids(), BW_320, [(RU_4X996, 0)], n_sig=0, n_data=3),
              data={0: {"points": 3000}, 1: {"points": 3930, "stale": (3, 12)}}, lanes=(1, 4),
              surplus_signal=3)
    case.ppdu(Vector(ids(), BW_160, random_allocation(case.rng, BW_160), n_sig=1, n_data=3),
              data={0: {"stale": (6, 10)}, 2: {"points": 30}}, lanes=(2, 4))
    case.check_registers()
    case.clear_status()
    case.read(REG_DROP_COUNT)
    return case


def case_ring():
    case = Case("ring", "Ring accesses: boot load through the low addresses, read-back "
                "of both SRAMs, LSEQ_LO, unmapped addresses, an access while another "
                "is served, STATUS clearing, and legacy SRAM writes and reads while "
                "the generator reads the same SRAM.",
                seed=21, ring_period_ps=5000, map_stall=40, pass_percent=35)
    rng = case.rng
    ids = Ids()
    training = training_words()
    signal = signal_words()
    case.load_legacy(training, signal, low_address=True)
    case.check_registers(gate=case.gate_ring())
    for sram, words in ((0, training), (1, signal)):
        for word in rng.sample(sorted(words), 6):
            case.read(0x1000 + 0x200 * sram + 2 * word)
            case.read(0x1000 + 0x200 * sram + 2 * word + 1)

    # Unused words hold any 64-bit value
    spare = {}
    for sram, low in ((0, 128), (1, 192)):
        for word in rng.sample(range(low, 256), 5):
            spare[(sram, word)] = rng.getrandbits(64)
    for (sram, word), value in spare.items():
        case.write(REG_LSEQ_LO, value & 0xFFFFFFFF)
        case.read(REG_LSEQ_LO)
        case.write(0x1000 + 0x200 * sram + 2 * word + 1, value >> 32)
    for (sram, word), value in spare.items():
        case.read(0x1000 + 0x200 * sram + 2 * word)
        case.read(0x1000 + 0x200 * sram + 2 * word + 1)
    sram, word = sorted(spare)[0]
    case.write(0x1000 + 0x200 * sram + 2 * word, 0x13579BDF)
    case.read(REG_LSEQ_LO)
    case.read(0x1000 + 0x200 * sram + 2 * word)

    for address in (0x0005, 0x000F, 0x0015, 0x001F, 0x0021, 0x0FFF, 0x1400, 0xFFFF):
        case.read(address)
        case.write(address, rng.getrandbits(32))
    for bw in range(5):
        case.write(REG_ROT[bw], rng.getrandbits((2, 4, 8, 16, 32)[bw]))
        case.read(REG_ROT[bw])
    for bw in range(5):
        case.write(REG_ROT[bw], ROT_RESET[bw])
    case.read(0x1200 + 2 * 100 + 1)
    case.read(REG_ID, kind=OP_COLLIDE, error=True)
    case.read(REG_ROT[BW_320])
    case.read(0x1000 + 2 * 3)
    case.read(REG_STATUS, kind=OP_COLLIDE, error=True)

    # Generator busy: writes and reads of the SRAM it is reading
    start = case.gate_ring()
    busy = case.ppdu(Vector(ids(), BW_80, [(RU_996, 0)], n_sig=4, n_data=1), txv_gate=start)
    case.read(0x1000 + 2 * 20, gate=(GATE_VECTORS, busy["ordinal"], 0))
    case.write(REG_LSEQ_LO, 0x00AA0055)
    for word in (150, 151, 152):
        case.write(0x1000 + 2 * word + 1, word)
        case.read(0x1000 + 2 * word)
    signal_first, _ = busy["beats"][1]
    case.write(REG_LSEQ_LO, legacy_word(-9000, 4500) & 0xFFFFFFFF,
               gate=(GATE_BEATS, signal_first + 4, 0))
    for word in (130, 140, 150, 160):
        case.write(0x1200 + 2 * word + 1, 2)
        case.read(0x1200 + 2 * word + 1)
        case.read(0x1200 + 2 * (word - 60))
    case.write(0x1200 + 2 * 145 + 1, 0)
    case.read(0x1200 + 2 * 145)
    case.ppdu(Vector(ids(), BW_160, [(RU_2X996, 0)], n_sig=6, n_data=1),
              txv_gate=case.gate_ring())

    # STATUS is cleared one bit at a time
    bad = Vector(ids(), BW_80, [(RU_996, 0)], puncture=1, n_sig=1, n_data=1)
    case.ppdu(bad, expect=False)
    case.stale(2, bad.ppdu_id)
    case.ppdu(Vector(ids(), BW_20, [(RU_242, 0)], n_sig=1, n_data=1))
    case.check_registers()
    case.write(REG_STATUS, 0x1)
    case.read(REG_STATUS)
    case.write(REG_STATUS, 0x2)
    case.read(REG_STATUS)
    case.read(REG_REJECT_COUNT)
    case.read(REG_SHORT_COUNT)
    return case


def case_fill():
    case = Case("fill", "Fill floor on the worst legal allocations with the mapper always "
                "offering. Each segment carries the 18 26-tone RUs that put 7 of their "
                "24 data tones into one bank: bank 1 in ascending order at 320 MHz, bank 3 "
                "with each segment's RUs in descending order at 320 MHz, bank 1 at 80 MHz "
                "and bank 3 descending at 160 MHz. The fill of each PPDU must be at least "
                "3.6 tones per cycle.",
                seed=22, flags=FLAG_FILL_FLOOR)
    case.boot()
    start = case.gate_ring()
    ascending = [(RU_26, 37 * s + n) for s in range(4) for n in HEAVY_BANK1]
    descending = [(RU_26, 37 * s + n) for s in range(4) for n in reversed(HEAVY_BANK3)]
    case.ppdu(Vector(5, BW_320, ascending, n_sig=0, n_data=6), txv_gate=start)
    case.ppdu(Vector(6, BW_320, descending, n_sig=0, n_data=6))

    case.ppdu(Vector(7, BW_80, [(RU_26, n) for n in HEAVY_BANK1], n_sig=0, n_data=6))
    case.ppdu(Vector(8, BW_160, [(RU_26, 37 * s + n) for s in range(2) for n in reversed(HEAVY_BANK3)],
                     n_sig=0, n_data=6))
    assert case.registers.status == 0
    case.check_registers()
    return case


CASES = [case_workload, case_latency, case_preeht, case_puncture, case_ofdma,
         case_back_to_back, case_reset_main, case_reset_ring, case_malformed,
         case_mapper_errors, case_ring, case_fill]


def main():
    parser = argparse.ArgumentParser(description="Write the Hamster-TXA testbench cases.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    lines = [HEADER.replace("//", "..", 1), "", "Testbench cases", "===============", "",
             "Each case is one run of txa_tb, named by +test=NAME.", ""]
    rows = []
    for build in CASES:
        case = build()
        if arguments.names and case.name not in arguments.names:
            continue
        case.save(arguments.out)
        print("%-14s %s" % (case.name, case.summary()))
        lines += ["``%s``" % case.name, "    %s" % case.description, ""]
        eht = sum(1 for symbol in case.symbols if symbol[1])
        rows.append((case.name, len(case.ppdus), len(case.symbols), eht, len(case.map),
                     len(case.ring)))
    rule = "=" * 14 + "  " + "  ".join(["=" * 8] * 5)
    lines += ["The size of each case is given below.", "", rule,
              "%-14s  %8s  %8s  %8s  %8s  %8s" % ("Case", "PPDUs", "Symbols", "EHT data",
                                                 "Beats", "Ring ops"), rule]
    lines += ["%-14s  %8d  %8d  %8d  %8d  %8d" % row for row in rows] + [rule, ""]
    if not arguments.names:
        with open(os.path.join(arguments.out, "cases.rst"), "w") as handle:
            handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
