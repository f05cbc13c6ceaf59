#!/usr/bin/env python3
"""Share of SLVT cells in each level's final netlist and in the whole design."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import final_views  # noqa: E402

LIMIT_PCT = 25.0
LANES = 8
INSTANCE = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.M)
# Taps, fill and decap are physical only and are not counted.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    with open(path) as file:
        text = file.read()
    flavours = Counter()
    for cell, flavour in INSTANCE.findall(text):
        if not PHYSICAL.match(cell):
            flavours[flavour] += 1
    return flavours


def line(name, flavours):
    total = sum(flavours.values())
    share = 100.0 * flavours["SL"] / total if total else 0.0
    print(f"{name:22} {total:8d} {flavours['R']:8d} {flavours['L']:8d} {flavours['SL']:8d} "
          f"{share:7.1f}%")
    return share, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist")
    parser.add_argument("--top-netlist")
    arguments = parser.parse_args()
    problems = []

    levels = {}
    for level, given in (("zae_lane", arguments.lane_netlist), ("zae_top", arguments.top_netlist)):
        path, source = (given, "given") if given else final_views.netlist(level)
        if path is None:
            problems.append(source)
            continue
        print(f"slvt-share: {level} netlist {final_views.relative(path)} ({source})")
        levels[level] = count(path)

    print(f"\n{'level':22} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'share':>8}")
    for level, flavours in levels.items():
        share, total = line(level, flavours)
        if total == 0:
            problems.append(f"{level}: no standard cells in the netlist")
        elif share > LIMIT_PCT:
            problems.append(f"{level}: SLVT is {share:.1f}% of cells, above {LIMIT_PCT:.0f}%")
    if len(levels) == 2:
        whole = levels["zae_top"] + Counter({flavour: LANES * number
                                             for flavour, number in levels["zae_lane"].items()})
        share, _ = line(f"whole (top + {LANES} lanes)", whole)
        if share > LIMIT_PCT:
            problems.append(f"whole design: SLVT is {share:.1f}% of cells, above {LIMIT_PCT:.0f}%")
    else:
        problems.append("the whole design can't be counted without both final netlists")

    print()
    for problem in problems:
        print(f"slvt-share: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("slvt-share: PASS")


main()
