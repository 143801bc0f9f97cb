#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : expected length and polarity of each chain
# ============================================================================

import argparse
import pathlib
import re
import sys

LEVELS = {
    "txa_subblock": {"chains": 8, "ring": []},
    "txa_top": {"chains": 9, "ring": [8]},
}

HEADER = re.compile(r"^chain (\d+) (\d+) (inverting|non-inverting)(?:, then (.+))?$")


def read_chain(folder, index):
    """Header fields and flop count of one scan_chain_N.txt."""
    path = pathlib.Path(folder) / f"scan_chain_{index}.txt"
    if not path.is_file():
        raise SystemExit(f"scan_chains: missing {path}")
    lines = path.read_text().splitlines()
    match = HEADER.match(lines[0]) if lines else None
    if not match or int(match.group(1)) != index:
        raise SystemExit(f"scan_chains: bad first line in {path}")
    count = int(match.group(2))
    flops = [line for line in lines[1:] if line.strip()]
    if len(flops) != count:
        raise SystemExit(f"scan_chains: {path} gives {count} flops and lists {len(flops)}")
    # Every SDFH stage inverts, so the stated polarity must follow the count.
    inverting = match.group(3) == "inverting"
    if inverting != (count % 2 == 1):
        raise SystemExit(f"scan_chains: {path} says {match.group(3)} for {count} flops")
    partitions = match.group(4).split(", ") if match.group(4) else []
    return count, inverting, partitions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--chains", required=True, help="folder of the level's chain files")
    parser.add_argument("--partition-chains", help="folder of the partition's chain files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    rows = []
    for index in range(level["chains"]):
        count, inverting, partitions = read_chain(arguments.chains, index)
        length = count
        parts = [f"{count} own"]
        for partition in partitions:
            if not arguments.partition_chains:
                raise SystemExit(f"scan_chains: chain {index} runs through {partition}, "
                                 "and no partition chain folder is given")
            # A lockup latch at each crossing is transparent while the clock
            # is low, so it adds no stage.
            inner_count, inner_inverting, _ = read_chain(arguments.partition_chains, index)
            length += inner_count
            inverting ^= inner_inverting
            parts.append(f"{inner_count} in {partition}")
        clock = 1 if index in level["ring"] else 0
        rows.append(f"{index} {clock} {length} {int(inverting)}")
        print(f"chain {index}: {length} stages ({' + '.join(parts)}), "
              f"{'inverting' if inverting else 'non-inverting'}, "
              f"{'ring_clk' if clock else 'clk'}")

    pathlib.Path(arguments.out).write_text("\n".join(rows) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
