#!/usr/bin/env python3
"""Collect both levels' hand-off views into one folder a level."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import final_views  # noqa: E402

ROOT = final_views.ROOT
CORNERS = ("slow", "fast", "typ")
MODES = ("func", "shift")
SDC_SESSION = os.path.join(ROOT, "scripts", "handoff_sdc.tcl")
SDC_READ_BACK = os.path.join(ROOT, "scripts", "handoff_sdc_read.tcl")
SESSION_TIMEOUT_S = 3600


def view_files(level):
    """(name in the hand-off folder, source path or None, how it was found) for each view."""
    results = final_views.results(level)
    if level == "zae_lane":
        views = os.path.join(final_views.BUILD, "zae_lane", "views")
        lef = os.path.join(views, "zae_lane.lef")
        libs = {corner: os.path.join(views, f"zae_lane_{corner}.lib") for corner in CORNERS}
    else:
        variants = os.path.join(final_views.BUILD, level, "results", "asap7", level)
        lef = os.path.join(variants, "view_slow", f"{level}.lef")
        libs = {corner: os.path.join(variants, f"view_{corner}", f"{level}_{corner}.lib")
                for corner in CORNERS}

    files = [(f"{level}.gds", os.path.join(results, "6_final.gds"), "flow"),
             (f"{level}.lef", lef, "abstract")]
    for corner in CORNERS:
        files.append((f"{level}_{corner}.lib", libs[corner], f"timing model, {corner} alone"))
    netlist, source = final_views.netlist(level)
    files.append((f"{level}.v", netlist, source))
    for corner in CORNERS:
        spef, source = final_views.spef(level, corner)
        files.append((f"{level}_{corner}.spef", spef, source))
    return files


def run_sta(script, environment, log_path):
    """The session's exit code, or None when it ran out of time."""
    with open(log_path, "w") as log:
        try:
            run = subprocess.run(["sta", "-no_splash", "-exit", script], cwd=ROOT, env=environment,
                                 stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return None
    return run.returncode


def session_problem(code, log_path, marker):
    """Why a session failed, or None."""
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    unresolved = [line for line in lines if "not found" in line]
    if code is None:
        return f"timed out after {SESSION_TIMEOUT_S} s"
    if code != 0 or not any(line.startswith(marker) for line in lines):
        return f"session failed (exit {code})"
    if unresolved:
        return f"names something that does not exist: {unresolved[0]}"
    return None


def write_sdc(out, work, level, mode, corner):
    """Problems with one level's SDC for a mode and corner, written and then read back."""
    name = f"{level}_{mode}_{corner}.sdc"
    path = os.path.join(out, level, name)
    source = os.path.join("constraints", f"{level}_{mode}.sdc")
    written = os.path.join(work, name)
    log_path = os.path.join(work, f"{level}_{mode}_{corner}.log")
    views = dict(os.environ, ZAE_HANDOFF=out, ZAE_LEVEL=level, ZAE_CORNER=corner)

    code = run_sta(SDC_SESSION, dict(views, ZAE_MODE=mode, ZAE_SDC=os.path.join(ROOT, source),
                                     ZAE_OUTPUT=written), log_path)
    problem = session_problem(code, log_path, "handoff-sdc: written")
    if problem:
        return [f"{level}/{name}: {problem} (log {final_views.relative(log_path)})"]
    with open(written) as handle:
        text = handle.read()
    if re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival", text, re.M):
        return [f"{level}/{name}: write_sdc left a call of the sign-off's procedures"]
    with open(path, "w") as handle:
        handle.write(f"# {level} {mode} at {corner} ({final_views.SIGNOFF_CORNERS[corner]}), ps and fF: "
                     f"written by scripts/handoff.py (write_sdc in scripts/handoff_sdc.tcl) from {source} "
                     f"on this folder's netlists and {corner} parasitics\n")
        handle.write(text)

    # read back in a session without the sign-off's procedures
    read_log = os.path.join(work, f"{level}_{mode}_{corner}_read.log")
    code = run_sta(SDC_READ_BACK, dict(views, ZAE_SDC=path), read_log)
    problem = session_problem(code, read_log, "handoff-sdc: read back")
    if problem:
        return [f"{level}/{name}: does not read in a plain session, {problem} "
                f"(log {final_views.relative(read_log)})"]
    references = sorted({match for match in re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text)})
    print(f"handoff: {level}/{name} from {source}, {len(references)} reference registers")
    return []


def notch_of(def_path):
    """(x, y) in um of the PHY notch, the hard placement blockage at the die's northeast corner."""
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    for box in re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
        x_low, y_low, x_high, y_high = (int(value) for value in box)
        if (x_high, y_high) == (die[2], die[3]):
            return x_low / units, y_low / units
    return None


def cut_notch(lef_path, notch):
    """Obstruct the L on every layer instead of the whole die, leaving the PHY notch free."""
    with open(lef_path) as handle:
        text = handle.read()
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    whole = re.compile(r"^(\s*)RECT\s+0 0 %s %s ;$" % (re.escape(f"{width:g}"), re.escape(f"{height:g}")), re.M)
    x, y = notch
    text, count = whole.subn(lambda match: f"{match.group(1)}RECT  0 0 {width:g} {y:g} ;\n"
                             f"{match.group(1)}RECT  0 {y:g} {x:g} {height:g} ;", text)
    with open(lef_path, "w") as handle:
        handle.write(text)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", default=final_views.BUILD, help="the build folder to collect from")
    parser.add_argument("--work", help="session logs; default BUILD/checks/handoff_sdc")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    final_views.BUILD = os.path.abspath(arguments.build)
    out = os.path.abspath(arguments.out)
    work = os.path.abspath(arguments.work or os.path.join(final_views.BUILD, "checks", "handoff_sdc"))
    os.makedirs(work, exist_ok=True)
    missing = []

    for level in ("zae_lane", "zae_top"):
        folder = os.path.join(out, level)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)
        for name, path, source in view_files(level):
            if not path or not os.path.isfile(path):
                missing.append(f"{level}/{name}: {path or source}")
                continue
            shutil.copyfile(path, os.path.join(folder, name))
            print(f"handoff: {level}/{name} from {final_views.relative(path)} ({source})")

    # The top's abstract covers its whole bounding box on every layer, the notch included.
    top_def = os.path.join(final_views.results("zae_top"), "6_final.def")
    top_lef = os.path.join(out, "zae_top", "zae_top.lef")
    notch = notch_of(top_def) if os.path.isfile(top_def) else None
    if notch is None:
        missing.append(f"zae_top/zae_top.lef: no PHY notch found in {final_views.relative(top_def)}")
    elif os.path.isfile(top_lef):
        count = cut_notch(top_lef, notch)
        print(f"handoff: zae_top/zae_top.lef obstructs the L only on {count} layers, "
              f"notch from x {notch[0]:g} y {notch[1]:g} um")
        if count == 0:
            missing.append("zae_top/zae_top.lef: no whole-die obstruction to cut")

    for line in missing:
        print(f"handoff: missing {line}")
    if missing:
        print("handoff: FAIL")
        sys.exit(1)

    # SDC
    # Each SDC is resolved in a session of its own corner, because the register nearest the
    # mean clock arrival, which every port budget counts from, is not the same at each corner.
    # The top's longest sessions go first.
    sessions = [(level, mode, corner) for level in ("zae_top", "zae_lane") for mode in MODES
                for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        futures = [pool.submit(write_sdc, out, work, *session) for session in sessions]
    problems = [problem for future in futures for problem in future.result()]
    for problem in problems:
        print(f"handoff: FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"handoff: {final_views.relative(out)} complete")


if __name__ == "__main__":
    main()
