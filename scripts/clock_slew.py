#!/usr/bin/env python3
"""Clock-path slew against the SDC's own limit, where an SDC sets one."""

import argparse
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import final_views  # noqa: E402

ROOT = final_views.ROOT
SESSION = os.path.join(ROOT, "scripts", "clock_slew.tcl")
LEVELS = ("zae_lane", "zae_top")
CORNERS = ("slow", "fast")
LIMIT_CALL = re.compile(r"^\s*set_max_transition\b[^\n]*-clock_path", re.M)


def mode_constraints(level):
    with open(os.path.join(ROOT, "signoff", f"{level}.toml"), "rb") as file:
        configuration = tomllib.load(file)
    return [(mode["name"], sdc) for mode in configuration.get("mode", []) for sdc in mode["sdc"]]


def sets_limit(path):
    with open(os.path.join(ROOT, path)) as file:
        return bool(LIMIT_CALL.search(file.read()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", help="one SDC in place of the sign-off configurations' own")
    parser.add_argument("--level", choices=LEVELS, default="zae_lane")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    if arguments.sdc:
        candidates = [(arguments.level, arguments.mode, arguments.sdc)]
    else:
        candidates = [(level, mode, sdc) for level in LEVELS for mode, sdc in mode_constraints(level)]
    limited = [candidate for candidate in candidates if sets_limit(candidate[2])]
    if not limited:
        print("clock-slew: no SDC sets a clock-path slew limit (set_max_transition -clock_path), "
              f"so there is nothing to measure; read {', '.join(sdc for _, _, sdc in candidates)}")
        return

    problems = []
    print(f"{'level':9} {'mode':6} {'corner':6} {'clock':11} {'pins':>6} {'worst ps':>9} "
          f"{'limit':>6}  pin")
    for level, mode, sdc in limited:
        lane_netlist, source = final_views.netlist("zae_lane")
        top_netlist, top_source = final_views.netlist("zae_top")
        if lane_netlist is None:
            problems.append(source)
            continue
        if level == "zae_top" and top_netlist is None:
            problems.append(f"{sdc} limits the clock slew, but the top is not routed: {top_source}")
            continue
        for corner in CORNERS:
            lane_spef, _ = final_views.spef("zae_lane", corner)
            top_spef, _ = final_views.spef("zae_top", corner) if level == "zae_top" else (None, "")
            environment = dict(os.environ, ZAE_LEVEL=level, ZAE_MODE=mode, ZAE_CORNER=corner,
                               ZAE_SDC=sdc, ZAE_LANE_NETLIST=lane_netlist,
                               ZAE_LANE_SPEF=lane_spef or "", ZAE_TOP_NETLIST=top_netlist or "",
                               ZAE_TOP_SPEF=top_spef or "")
            log_path = os.path.join(arguments.work, f"{level}_{mode}_{corner}.log")
            with open(log_path, "w") as log:
                run = subprocess.run(["sta", "-no_splash", "-exit", SESSION], cwd=ROOT,
                                     env=environment, stdout=log, stderr=subprocess.STDOUT)
            with open(log_path) as file:
                results = [line.split() for line in file if line.startswith("result ")]
            if run.returncode != 0 or not results:
                problems.append(f"{level} {mode} {corner}: no slew measured "
                                f"(log {final_views.relative(log_path)})")
                continue
            for result in results:
                if result[1] == "unsupported":
                    problems.append(f"{sdc}: a clock-path limit on objects other than clocks: "
                                    f"{' '.join(result[2:])}")
                    continue
                clock, limit, count, worst, pin = result[2], float(result[3]), int(result[4]), \
                    float(result[5]), result[6]
                print(f"{level:9} {mode:6} {corner:6} {clock:11} {count:6d} {worst:9.1f} "
                      f"{limit:6.1f}  {pin}")
                if worst > limit:
                    problems.append(f"{level} {mode} {corner} {clock}: {worst:.1f} ps at {pin}, "
                                    f"limit {limit:.1f} ps")

    print()
    for problem in problems:
        print(f"clock-slew: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("clock-slew: PASS")


main()
