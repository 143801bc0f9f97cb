# ============================================================================
# fill_bound.py : worst-case fill of the bank queues by RU plan
# ============================================================================

import argparse
import sys

from txa_model import (
    Allocation, BW_20, BW_40, BW_80, BW_160, BW_320, BW_MHZ, RU_26, RU_242,
    RU_484, RU_996, RU_PER_SEGMENT, SEGMENT, SIZE_NAME, Vector,
    range_tones, segment_ranges, size_pilots)

FLOOR = 3.6
LANES = 4
BANKS = 4


# ---------------------------------------------------------------- RU plan
def bank_counts(tones):
    counts = [0] * BANKS
    for tone in tones:
        counts[tone % BANKS] += 1
    return counts


def segment_rus():
    # Data tones of every RU of one 80 MHz segment, as local tones
    rus = []
    for size in range(RU_996 + 1):
        pilots = size_pilots(size)
        for n in range(RU_PER_SEGMENT[size]):
            tones = [k + 512 for k in range_tones(segment_ranges(size, n))
                     if abs(k) not in pilots]
            rus.append((size, n, tones))
    return rus


# ---------------------------------------------------------------- queue rule
def send_cycles(tones, depth):
    # Cycles from the first beat sent to the last, both included, with the
    # queue rule and the shadow hold of the specification (sections 6.1, 6.2)
    beats = [tones[n:n + LANES] for n in range(0, len(tones), LANES)]
    count = [[0] * BANKS for _ in range(4)]
    cycles = 0
    n = 0
    while n < len(beats):
        append = [[0] * BANKS for _ in range(4)]
        for tone in beats[n]:
            append[tone // SEGMENT][tone % BANKS] += 1
        if all(count[p][j] + append[p][j] <= depth + 1
               for p in range(4) for j in range(BANKS) if append[p][j]):
            n += 1
        else:
            append = [[0] * BANKS for _ in range(4)]
        for p in range(4):
            for j in range(BANKS):
                total = count[p][j] + append[p][j]
                count[p][j] = total - (1 if total else 0)
        cycles += 1
    return cycles


def allocation_tones(bw, entries):
    vector = Vector(1, bw, entries, n_sig=0, n_data=1)
    allocation = Allocation(vector)
    if not allocation.accepted:
        raise ValueError(allocation.reason)
    return allocation.data_tones


def heavy_entries(bw, bank, descending=False):
    # Every RU of the live segments whose heaviest bank is `bank` with more
    # than 1/FLOOR of its data tones, segment by segment
    segments = {BW_80: 1, BW_160: 2, BW_320: 4}[bw]
    chosen = []
    for size, n, tones in segment_rus():
        counts = bank_counts(tones)
        if counts[bank] * FLOOR > len(tones):
            chosen.append((size, n))
    entries = []
    for segment in range(segments):
        part = [(size, RU_PER_SEGMENT[size] * segment + n) for size, n in chosen]
        entries.extend(reversed(part) if descending else part)
    return entries


# ---------------------------------------------------------------- report
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depths", default="4,5,6,7,8")
    args = parser.parse_args()
    depths = [int(d) for d in args.depths.split(",")]

    print("Heaviest bank of each RU size, 80 MHz segment")
    print("%-6s %5s %6s %8s %7s %6s" % ("Size", "RUs", "Data", "Heaviest", "Ratio", "Below"))
    for size in range(RU_996 + 1):
        rows = [(tones, bank_counts(tones)) for s, n, tones in segment_rus() if s == size]
        worst = max(max(counts) for tones, counts in rows)
        data = len(rows[0][0])
        below = sum(1 for tones, counts in rows for c in counts if c * FLOOR > len(tones))
        print("%-6s %5d %6d %8d %7.3f %6d" % (SIZE_NAME[size], len(rows), data, worst,
                                            data / worst, below))
    print()

    print("RUs whose heaviest bank holds more than 1/%.1f of their data tones" % FLOOR)
    for bank in range(BANKS):
        names = ["%s:%d" % (SIZE_NAME[size], n) for size, n in heavy_entries(BW_80, bank)]
        if not names:
            print("bank %d: none" % bank)
            continue
        tones = allocation_tones(BW_80, heavy_entries(BW_80, bank))
        print("bank %d: %d RUs, %d data tones, %d in bank %d: %s" % (
            bank, len(names), len(tones), bank_counts(tones)[bank], bank, " ".join(names)))
    print()

    print("Send cycles and fill of one symbol, segment by segment")
    header = "%-8s %-5s %-10s %6s" % ("Width", "Bank", "Order", "Tones")
    for depth in depths:
        header += "  %11s" % ("depth %d" % depth)
    print(header)
    worst = {depth: None for depth in depths}
    cases = []
    for bw in (BW_80, BW_160, BW_320):
        for bank in range(BANKS):
            if not heavy_entries(BW_80, bank):
                continue
            for descending in (False, True):
                cases.append((bw, bank, descending, heavy_entries(bw, bank, descending)))
    cases.append((BW_20, None, False, [(RU_242, 0)]))
    cases.append((BW_40, None, False, [(RU_484, 0)]))
    for bw, bank, descending, entries in cases:
        tones = allocation_tones(bw, entries)
        line = "%-8s %-5s %-10s %6d" % ("%d MHz" % BW_MHZ[bw], "-" if bank is None else bank,
                                        "descending" if descending else "ascending", len(tones))
        for depth in depths:
            cycles = send_cycles(tones, depth)
            fill = len(tones) / cycles
            line += "  %4d %6.3f" % (cycles, fill)
            if worst[depth] is None or fill < worst[depth]:
                worst[depth] = fill
        print(line)
    print()
    for depth in depths:
        print("depth %d: least fill %.3f (%s)" % (depth, worst[depth],
                                                  "meets" if worst[depth] >= FLOOR else "below") + " %.1f" % FLOOR)
    return 0


if __name__ == "__main__":
    sys.exit(main())
