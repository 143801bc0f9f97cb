#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one scan flop bypassed
# ============================================================================

import argparse
import pathlib
import re
import sys


def instance_block(netlist, name):
    """Start and end of one instance in a netlist from write_verilog."""
    # write_verilog drops the backslashes of the database name and escapes
    # the whole identifier instead.
    plain = name.replace("\\", "")
    pattern = re.compile(r"^ \S+ (?:\\" + re.escape(plain) + r" |" + re.escape(plain) + r") \(", re.M)
    matches = list(pattern.finditer(netlist))
    if len(matches) != 1:
        raise SystemExit(f"break_chain: {len(matches)} instances named {plain}")
    start = matches[0].start()
    end = netlist.index(");\n", start) + 3
    return start, end


def scan_input(block):
    match = re.search(r"\.SI\(([^()]*)\)", block)
    if not match:
        raise SystemExit(f"break_chain: no SI pin in {block.splitlines()[0].strip()}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="folder of the chain files")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop index from scan_in, at least 1")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = (pathlib.Path(arguments.chains) / f"scan_chain_{arguments.chain}.txt").read_text().splitlines()
    flops = [line for line in lines[1:] if line.strip()]
    if not 1 <= arguments.position < len(flops):
        raise SystemExit(f"break_chain: position {arguments.position} is outside 1 to {len(flops) - 1}")
    bypassed = flops[arguments.position - 1]
    moved = flops[arguments.position]

    # SI of the moved flop takes the net on SI of the flop before it, so the
    # chain loses one stage and its polarity flips.
    netlist = pathlib.Path(arguments.netlist).read_text()
    start, end = instance_block(netlist, bypassed)
    source = scan_input(netlist[start:end]).group(1)
    start, end = instance_block(netlist, moved)
    block = netlist[start:end]
    pin = scan_input(block)
    if pin.group(1) == source:
        raise SystemExit("break_chain: the two flops already share their SI net")
    block = block[:pin.start(1)] + source + block[pin.end(1):]
    pathlib.Path(arguments.out).write_text(netlist[:start] + block + netlist[end:])

    print(f"chain {arguments.chain}: {moved.replace(chr(92), '')} takes SI from {source.strip()}, "
          f"bypassing {bypassed.replace(chr(92), '')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
