#!/usr/bin/env python3
"""clk_core to clk_lane skew at each lane's crossing registers, from flat timing's func sessions."""

import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LANES = 8
CORNERS = (("slow", "SS"), ("fast", "FF"))
LIMIT_PS = 100.0


def crossings(log_path):
    """{lane clock: result crossing fields} from one flat timing log, or a reason why there are none."""
    if not os.path.isfile(log_path):
        return f"no log {log_path}"
    found = {}
    with open(log_path) as handle:
        for line in handle:
            if line.startswith("result crossing "):
                fields = line.split()
                found[fields[2]] = fields[3:]
    return found


def registers(pair):
    """(clk_core register, clk_lane register, direction) from flat timing's pair text."""
    words = pair.split()
    if len(words) != 3 or words[1] not in ("->", "<-"):
        return None
    core, lane = words[0], words[2]
    return (core.removesuffix("/CLK"), lane.removesuffix("/CLK"),
            "core to lane" if words[1] == "->" else "lane to core")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="flat timing's work folder with its session logs")
    parser.add_argument("--out", required=True, help="the reStructuredText table to write")
    arguments = parser.parse_args()
    problems = []
    rows = []

    for corner, kit in CORNERS:
        log_path = os.path.join(arguments.flat, f"zae_top_func_{corner}.log")
        found = crossings(log_path)
        if isinstance(found, str):
            problems.append(f"{kit}: {found}")
            found = {}
        for lane in range(LANES):
            fields = found.get(f"clk_lane{lane}")
            row = {"lane": lane, "kit": kit}
            rows.append(row)
            if fields is None:
                problems.append(f"lane {lane} at {kit}: no crossing line in {log_path}")
                continue
            try:
                count = int(fields[0])
                low, high = float(fields[1]), float(fields[2])
            except (IndexError, ValueError):
                problems.append(f"lane {lane} at {kit}: unreadable crossing line in {log_path}")
                continue
            pair = registers(" ".join(fields[3:]))
            if count == 0 or pair is None:
                problems.append(f"lane {lane} at {kit}: no crossing register pair in {log_path}")
                continue
            core_lane = pair[0].split("/")[0]
            if not pair[1].startswith(f"u_lane{lane}/") or (core_lane.startswith("u_lane")
                                                            and core_lane != f"u_lane{lane}"):
                problems.append(f"lane {lane} at {kit}: {pair[0]} and {pair[1]} are not the ends of "
                                f"one path in lane {lane}")
                continue
            worst = low if abs(low) > abs(high) else high
            row.update(count=count, low=low, high=high, worst=worst, pair=pair)
            if abs(worst) > LIMIT_PS:
                problems.append(f"lane {lane} at {kit}: {worst:.1f} ps between {pair[0]} and {pair[1]}, "
                                f"limit {LIMIT_PS:.0f} ps")

    # table
    table = [("Lane", "Corner", "Path ends", "Range (ps)", "Worst (ps)", "Direction",
              "clk_core register", "clk_lane register")]
    for row in sorted(rows, key=lambda row: (row["lane"], row["kit"] != "SS")):
        if "worst" in row:
            table.append((str(row["lane"]), row["kit"], f"{row['count']:,}",
                          f"{row['low']:.1f} to {row['high']:.1f}", f"{row['worst']:.1f}",
                          row["pair"][2], f"``{row['pair'][0]}``", f"``{row['pair'][1]}``"))
        else:
            table.append((str(row["lane"]), row["kit"], "none", "none", "none", "", "", ""))
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in table[1:]]
    lines.append(rule)

    flat = os.path.relpath(os.path.abspath(arguments.flat), ROOT)
    failed = [row for row in rows if "worst" not in row or abs(row["worst"]) > LIMIT_PS]
    if problems:
        verdict = (f"The report fails: {len(failed)} of the {len(rows)} figures "
                   f"{'is' if len(failed) == 1 else 'are'} missing or over the limit.")
    else:
        worst_ss = max(abs(row["worst"]) for row in rows if row["kit"] == "SS")
        worst_ff = max(abs(row["worst"]) for row in rows if row["kit"] == "FF")
        verdict = (f"Every lane is within the limit at both corners, at most {worst_ss:.1f} ps at SS "
                   f"and {worst_ff:.1f} ps at FF.")
    text = [
        f".. Written by scripts/crossing_report.py (make crossing-report) from flat timing's func logs "
        f"in {flat}.",
        "",
        "Crossing skew between clk_core and clk_lane",
        "===========================================",
        "",
        "Each lane has registers on clk_core and on its own divided clock, clk_laneK, and every",
        "functional path between the two clocks runs from one such register to another. The skew",
        "of a pair is the clk_lane register's clock arrival less the clk_core register's, each",
        "arrival taken as the mean of its early and late arrival, so the SDC's symmetric derates",
        "cancel. Flat timing measures it over every pair, in both directions, on the whole",
        "hierarchy in func mode. Both ends of a pair lie in the lane, or the clk_core end at the",
        "top, and the report fails on any other pair. The limit is 100 ps at both corners, and the",
        "worst pair is the one furthest from zero.",
        "",
        *lines,
        "",
        verdict,
        "",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"crossing-report: wrote {arguments.out}")

    for problem in problems:
        print(f"crossing-report: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("crossing-report: PASS")


main()
