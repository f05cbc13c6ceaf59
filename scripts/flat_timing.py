#!/usr/bin/env python3
"""Flat timing across the hierarchy: slack, insertion delay and skew in sta."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import final_views  # noqa: E402

ROOT = final_views.ROOT
SESSION = os.path.join(ROOT, "scripts", "flat_timing.tcl")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
INSERTION_LIMIT_PS = {"clk_core": 600.0}
DIVIDED_INSERTION_LIMIT_PS = 710.0
SKEW_LIMIT_PS = 100.0
CROSSING_SKEW_LIMIT_PS = 100.0


def run_session(level, mode, corner, views, work):
    environment = dict(os.environ, ZAE_LEVEL=level, ZAE_MODE=mode, ZAE_CORNER=corner,
                       ZAE_SDC=views["sdc"].get(mode) or "",
                       ZAE_LANE_NETLIST=views["lane_netlist"],
                       ZAE_LANE_SPEF=views["lane_spef"][corner],
                       ZAE_TOP_NETLIST=views.get("top_netlist") or "",
                       ZAE_TOP_SPEF=(views.get("top_spef") or {}).get(corner) or "")
    log_path = os.path.join(work, f"{level}_{mode}_{corner}.log")
    with open(log_path, "w") as log:
        run = subprocess.run(["sta", "-no_splash", "-exit", SESSION], cwd=ROOT, env=environment,
                             stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as file:
        lines = [line.split() for line in file if line.startswith("result ")]
    return run.returncode, lines, log_path


def insertion_limit(clock):
    return INSERTION_LIMIT_PS.get(clock, DIVIDED_INSERTION_LIMIT_PS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top-netlist", help="time the top from this netlist instead of its final one")
    parser.add_argument("--top-spef", help="the top's own parasitics for both corners")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--func-sdc", help="in place of the level's own func SDC")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    problems = []

    # views
    views = {"lane_spef": {}, "sdc": {"func": arguments.func_sdc}}
    lane_netlist, source = ((arguments.lane_netlist, "given") if arguments.lane_netlist
                            else final_views.netlist("zae_lane"))
    if lane_netlist is None:
        print(f"flat-timing: FAIL {source}")
        sys.exit(1)
    views["lane_netlist"] = lane_netlist
    print(f"flat-timing: zae_lane netlist {final_views.relative(lane_netlist)} ({source})")
    for corner in CORNERS:
        path, source = final_views.spef("zae_lane", corner)
        if path is None:
            print(f"flat-timing: FAIL {source}")
            sys.exit(1)
        views["lane_spef"][corner] = path
        print(f"flat-timing: zae_lane {corner} parasitics {final_views.relative(path)} ({source})")

    if arguments.top_netlist:
        top_netlist, source = arguments.top_netlist, "given"
    else:
        top_netlist, source = final_views.netlist("zae_top")
    if top_netlist is None:
        problems.append(source)
        level = "zae_lane"
        print("flat-timing: the top is not routed, so only the lane is timed, alone, from its "
              "own SDC (its clock pins get the SDC's source latency, not the top's tree)")
    else:
        level = "zae_top"
        views["top_netlist"] = top_netlist
        print(f"flat-timing: zae_top netlist {final_views.relative(top_netlist)} ({source})")
        views["top_spef"] = {}
        for corner in CORNERS:
            if arguments.top_netlist:
                path, source = (arguments.top_spef, "given") if arguments.top_spef else (None, "")
            else:
                path, source = final_views.spef("zae_top", corner)
            if path is None:
                problems.append(f"top not routed: no parasitics of the top at {corner}")
                print(f"flat-timing: zae_top {corner} parasitics: none, its own nets are unannotated")
            else:
                views["top_spef"][corner] = path
                print(f"flat-timing: zae_top {corner} parasitics {final_views.relative(path)} ({source})")

    # sessions
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        futures = {session: pool.submit(run_session, level, *session, views, arguments.work)
                   for session in sessions}
    results = {}
    for session, future in futures.items():
        code, lines, log_path = future.result()
        results[session] = lines
        if code != 0 or not any(line[1] == "slack" for line in lines):
            problems.append(f"the {session[0]} {session[1]} session failed "
                            f"(log {final_views.relative(log_path)})")

    # slack
    print(f"\nflat-timing: slack of {level}{' with every lane' if level == 'zae_top' else ''} (ps)")
    print(f"{'mode':6} {'corner':6} {'WNS':>8} {'TNS':>10} {'hold':>8}")
    for mode, corner in sessions:
        for line in results[(mode, corner)]:
            if line[1] != "slack":
                continue
            setup, total, hold = (float(value) for value in line[2:5])
            print(f"{mode:6} {corner:6} {setup:8.1f} {total:10.1f} {hold:8.1f}")
            if setup < 0 or hold < 0:
                problems.append(f"{mode} {corner}: WNS {setup:.1f} ps, TNS {total:.1f} ps, "
                                f"hold {hold:.1f} ps")

    # insertion and skew
    print(f"\nflat-timing: clock arrival at the flops in func, mean of early and late (ps)")
    print(f"{'clock':19} {'corner':6} {'flops':>6} {'insertion':>9} {'limit':>6} {'skew':>6} "
          f"{'limit':>6}  latest flop")
    for corner in CORNERS:
        for line in sorted(results[("func", corner)], key=lambda item: item[2]):
            if line[1] != "arrival":
                continue
            clock, count, late, late_pin, early = line[2], int(line[3]), float(line[4]), line[5], float(line[6])
            # A divider's registers count for insertion and stand apart from the skew
            # (flat_timing.tcl).
            generators = clock.endswith("/generators")
            limit = insertion_limit(clock.split("/")[0])
            skew = late - early
            print(f"{clock:19} {corner:6} {count:6d} {late:9.1f} {limit:6.0f} "
                  f"{skew:6.1f} {'-' if generators else f'{SKEW_LIMIT_PS:.0f}':>6}  {late_pin}")
            if late > limit:
                problems.append(f"{clock} {corner}: insertion {late:.1f} ps at {late_pin}, "
                                f"limit {limit:.0f} ps")
            if skew > SKEW_LIMIT_PS and not generators:
                problems.append(f"{clock} {corner}: skew {skew:.1f} ps, limit {SKEW_LIMIT_PS:.0f} ps")

    # lane clock pins
    if level == "zae_top":
        print(f"\nflat-timing: clk_lane less clk_core at each lane's clock pins, mean of early and late (ps)")
        print(f"{'mode':6} {'corner':6} " + " ".join(f"{'lane ' + str(lane):>7}" for lane in range(8)))
        for mode, corner in sessions:
            offsets = {int(line[2]): line[3:] for line in results[(mode, corner)] if line[1] == "pin_offset"}
            cells = []
            for lane in range(8):
                fields = offsets.get(lane)
                if fields is None or len(fields) != 3:
                    cells.append(f"{'none':>7}")
                    problems.append(f"{mode} {corner}: no clock pin offset for lane {lane}")
                else:
                    cells.append(f"{float(fields[2]):7.1f}")
            print(f"{mode:6} {corner:6} " + " ".join(cells))

    # crossings
    print(f"\nflat-timing: clk_core to clk_lane skew at the crossing registers "
          f"(clk_lane arrival less clk_core arrival, ps)")
    lane_clocks = sorted({line[2] for corner in CORNERS for line in results[("func", corner)]
                          if line[1] == "crossing"})
    print(f"{'lane clock':12} " + " ".join(f"{corner + ' range':>16} {corner + ' worst':>11}"
                                            for corner in CORNERS))
    for clock in lane_clocks:
        cells = []
        for corner in CORNERS:
            line = next((line for line in results[("func", corner)]
                         if line[1] == "crossing" and line[2] == clock), None)
            if line is None or int(line[3]) == 0:
                cells.append(f"{'none':>16} {'':>11}")
                problems.append(f"{clock} {corner}: no crossing registers found")
                continue
            low, high = float(line[4]), float(line[5])
            worst = low if abs(low) > abs(high) else high
            cells.append(f"{f'{low:.1f} .. {high:.1f}':>16} {worst:11.1f}")
            if abs(worst) > CROSSING_SKEW_LIMIT_PS:
                problems.append(f"{clock} {corner}: {worst:.1f} ps between "
                                f"{' '.join(line[6:])}, limit {CROSSING_SKEW_LIMIT_PS:.0f} ps")
        print(f"{clock:12} " + " ".join(cells))
    if not lane_clocks:
        problems.append("no lane clock found in func")
    for corner in CORNERS:
        for line in results[("func", corner)]:
            if line[1] == "crossing_stray":
                problems.append(f"{line[2]} {corner}: {line[3]} path(s) whose ends lie outside the lane, "
                                f"such as {' '.join(line[4:])}")

    print()
    for problem in problems:
        print(f"flat-timing: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("flat-timing: PASS")


main()
