#!/usr/bin/env python3
# ============================================================================
# flow_stamp.py : stage results kept by input content, not dates
# ============================================================================
"""Keeps ORFS results of a level that were made from the same inputs.

ORFS decides by file dates. A fresh checkout makes every source newer than
the build, so every stage would run again although nothing changed. Each
level records a digest of its inputs in two tiers, synthesis and layout.
Before a run, 'restore' compares the digests with the checkout. For each
tier that matches, the tier's results are dated after the sources, in their
old order, so that make keeps them. A tier that differs keeps its old dates
and the later stages' results are removed, so that the flow runs it again.
"""

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_WORK = os.path.join(ROOT, "build", "flow")
PARTITION = os.path.join(FLOW_WORK, "txa_subblock", "views")

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEVELS = ["txa_subblock", "txa_top"]


def verilog_files(level):
    """The level's RTL as ORFS resolves VERILOG_FILES from its config.mk."""
    printed = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f", os.path.join(FLOW_HOME, "Makefile"),
         f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk", "print-VERILOG_FILES"],
        capture_output=True, text=True, check=True).stdout
    for line in printed.splitlines():
        if line.startswith("VERILOG_FILES: "):
            files = line.split(": ", 1)[1].split()
            if files:
                return [os.path.relpath(name, ROOT) for name in files]
    sys.exit(f"flow_stamp: no VERILOG_FILES printed for {level}")


# Settings that synthesis reads, from config.mk and flow.mk
SYNTH_SETTINGS = re.compile(r"^(export\s+)?(DESIGN_NAME|PLATFORM|ASAP7_USE_VT|CORNER|ADDITIONAL_LIBS|"
                            r"ADDITIONAL_LEFS|VERILOG_FILES|SYNTH_\w+|ABC_\w+|ADDER_MAP_FILE|"
                            r"SDC_FILE|FLOW_DONT_USE|SRAM_LIBS|PARTITION)\b")


def tier_inputs(level, tier):
    patterns = [f"flow/{level}/config.mk", f"flow/sdc/{level}.sdc", "flow/flow.mk"]
    if tier == "synth":
        patterns += verilog_files(level)
    else:
        patterns += [f"flow/{level}/*.tcl", "flow/common/*"]
    files = []
    for pattern in patterns:
        matched = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not matched:
            sys.exit(f"flow_stamp: no input matches {pattern}")
        files += matched
    if level == "txa_top":
        views = sorted(glob.glob(os.path.join(PARTITION, "*")))
        if tier == "synth":
            views = [name for name in views if name.endswith("_slow.lib")]
        files += views
    return files


def settings_text(name):
    """The synthesis settings of a make file, with their continuation lines."""
    kept = []
    taking = False
    with open(name) as stream:
        for line in stream:
            if not taking:
                taking = bool(SYNTH_SETTINGS.match(line))
            if taking:
                kept.append(line)
                taking = line.rstrip().endswith("\\")
    return "".join(kept).encode()


# GDSII records whose data are the dates of the library and of each cell
GDS_DATED = (0x01, 0x05)


def gds_without_dates(content):
    """A GDSII stream with the dates of BGNLIB and BGNSTR set to zero.

    ORFS merges a level's GDS again at every finish, since its merge depends
    on a phony target, and the new stream differs from the old one only in
    these dates. Read with them, the partition's GDS in views/ made every
    later top run start again from its floorplan."""
    data = bytearray(content)
    at = 0
    while at + 4 <= len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4:
            if length == 0 and not any(data[at:]):
                break
            sys.exit(f"flow_stamp: malformed GDSII record at byte {at}")
        if data[at + 2] in GDS_DATED:
            data[at + 4:at + length] = bytes(length - 4)
        at += length
    return bytes(data)


def digest(files, tier):
    summary = hashlib.sha256()
    for name in files:
        summary.update(os.path.relpath(name, ROOT).encode() + b"\0")
        if tier == "synth" and name.endswith(".mk"):
            content = settings_text(name)
        else:
            with open(name, "rb") as stream:
                content = stream.read()
            if name.endswith(".gds"):
                content = gds_without_dates(content)
        summary.update(hashlib.sha256(content).digest())
    return summary.hexdigest()


def level_files(level):
    folders = ["results", "logs", "reports", "objects"]
    found = []
    for folder in folders:
        for path, _, names in os.walk(os.path.join(FLOW_WORK, level, folder)):
            found += [os.path.join(path, name) for name in names]
    return found


def is_synth_result(name):
    base = os.path.basename(name)
    return base.startswith("1_") or base.startswith("synth") or "/objects/" in name


def stamp_path(level, tier):
    return os.path.join(FLOW_WORK, level, f"stamp.{tier}")


def matches(level, tier):
    path = stamp_path(level, tier)
    if not os.path.exists(path):
        return False
    with open(path) as stream:
        return stream.read().strip() == digest(tier_inputs(level, tier), tier)


def restore(level):
    keep_synth = matches(level, "synth")
    keep_layout = keep_synth and matches(level, "layout")
    files = level_files(level)
    kept = [name for name in files if keep_layout or (keep_synth and is_synth_result(name))]
    kept_set = set(kept)
    removed = [name for name in files if name not in kept_set and
               ("/results/" in name or "/logs/" in name)]

    # Later results of a changed tier go, since their dates may still be new
    for name in removed:
        os.remove(name)

    now = time.time_ns()
    for rank, name in enumerate(sorted(kept, key=lambda n: os.stat(n).st_mtime_ns)):
        stamp = now + 1000 * (rank + 1)
        os.utime(name, ns=(stamp, stamp))
    print(f"flow_stamp: {level} synthesis {'kept' if keep_synth else 'to run'}, "
          f"layout {'kept' if keep_layout else 'to run'} ({len(kept)} files dated, "
          f"{len(removed)} removed)")


def record(level, tier):
    with open(stamp_path(level, tier), "w") as stream:
        stream.write(digest(tier_inputs(level, tier), tier) + "\n")
    if tier == "layout":
        keep_gds(level)


# A level's merged GDS files, and where their recorded bytes are kept
FINAL_GDS = ["6_1_merged.gds", "6_final.gds"]


def keep_gds(level):
    """Keeps the bytes of a final GDS whose layout did not change.

    Each finish merges the GDS again (see gds_without_dates), and sign-off
    judges a GDS by its checksum, so the same layout merged again would no
    longer be the file that a sign-off run passed, nor the partition's GDS
    that the top's sign-off matches against it. At each record of the
    layout tier, a final GDS that equals the kept one but for its dates
    takes the kept bytes back; any other is kept as it is, for the next
    record."""
    results = os.path.join(FLOW_WORK, level, "results", "asap7", level, "base")
    kept_dir = os.path.join(FLOW_WORK, level, "kept")
    for name in FINAL_GDS:
        made = os.path.join(results, name)
        kept = os.path.join(kept_dir, name)
        if not os.path.exists(made):
            continue
        with open(made, "rb") as stream:
            made_bytes = stream.read()
        if os.path.exists(kept):
            with open(kept, "rb") as stream:
                kept_bytes = stream.read()
            if kept_bytes == made_bytes:
                continue
            if gds_without_dates(kept_bytes) == gds_without_dates(made_bytes):
                with open(made, "wb") as stream:
                    stream.write(kept_bytes)
                print(f"flow_stamp: {level} {name} merged again with other dates only; "
                      f"the kept bytes stand")
                continue
        os.makedirs(kept_dir, exist_ok=True)
        with open(kept, "wb") as stream:
            stream.write(made_bytes)
        print(f"flow_stamp: {level} {name} kept as made")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["restore", "record"])
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("tier", nargs="?", choices=["synth", "layout"])
    args = parser.parse_args()
    os.makedirs(os.path.join(FLOW_WORK, args.level), exist_ok=True)
    if args.action == "restore":
        restore(args.level)
    else:
        if args.tier is None:
            sys.exit("flow_stamp: record needs a tier")
        record(args.level, args.tier)


if __name__ == "__main__":
    main()
