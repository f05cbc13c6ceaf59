#!/usr/bin/env python3
"""Whole-hierarchy slack from the hand-off folder alone, against flat timing of the same run."""

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SESSION = os.path.join(ROOT, "scripts", "handoff_timing.tcl")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
LIMIT_PS = 1.0
SESSION_TIMEOUT_S = 3600


def needed_files(handoff):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    files = [os.path.join(handoff, "zae_top", "zae_top.v"), os.path.join(handoff, "zae_lane", "zae_lane.v"),
             os.path.join(platform, "fakeram7_256x256.lib"), os.path.join(platform, "fakeram_256x64.lib")]
    for corner in CORNERS:
        for level in ("zae_top", "zae_lane"):
            files.append(os.path.join(handoff, level, f"{level}_{corner}.spef"))
        for mode in MODES:
            files.append(os.path.join(handoff, "zae_top", f"zae_top_{mode}_{corner}.sdc"))
    return files


def slack_line(log_path):
    """(WNS, TNS, hold) in ps from a session log's result line, or a reason why there is none."""
    if not os.path.isfile(log_path):
        return f"no log {log_path}"
    with open(log_path) as handle:
        lines = [line.split() for line in handle if line.startswith("result slack ")]
    if len(lines) != 1 or len(lines[0]) != 5:
        return f"no single result slack line in {log_path}"
    try:
        return tuple(float(value) for value in lines[0][2:5])
    except ValueError:
        return f"unreadable result slack line in {log_path}"


def run_session(handoff, mode, corner, work):
    environment = dict(os.environ, ZAE_HANDOFF=handoff, ZAE_LEVEL="zae_top", ZAE_MODE=mode,
                       ZAE_CORNER=corner)
    log_path = os.path.join(work, f"zae_top_{mode}_{corner}.log")
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            run = subprocess.run(["sta", "-no_splash", "-exit", SESSION], cwd=ROOT, env=environment,
                                 stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
            code = run.returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, log_path, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--flat", required=True, help="flat timing's work folder with its session logs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    handoff = os.path.abspath(arguments.handoff)
    os.makedirs(arguments.work, exist_ok=True)
    problems = []

    # inputs
    missing = [path for path in needed_files(handoff) if not os.path.isfile(path)]
    for path in missing:
        print(f"handoff-timing: FAIL missing {path}")
    if missing:
        sys.exit(1)
    flat = {}
    for mode in MODES:
        for corner in CORNERS:
            figures = slack_line(os.path.join(arguments.flat, f"zae_top_{mode}_{corner}.log"))
            if isinstance(figures, str):
                problems.append(f"{mode} {corner}: flat timing has {figures}")
            else:
                flat[(mode, corner)] = figures

    # sessions
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        futures = {session: pool.submit(run_session, handoff, *session, arguments.work)
                   for session in sessions}
    handoff_figures = {}
    for (mode, corner), future in futures.items():
        code, log_path, seconds = future.result()
        print(f"handoff-timing: {mode} {corner} session {seconds / 60:.1f} min, log {log_path}")
        with open(log_path) as handle:
            text = handle.read()
        figures = slack_line(log_path)
        if code is None:
            problems.append(f"{mode} {corner}: the session timed out after {SESSION_TIMEOUT_S} s")
        elif code != 0 or isinstance(figures, str):
            problems.append(f"{mode} {corner}: the session failed (exit {code}, log {log_path})")
        elif "not found" in text:
            line = next(line for line in text.splitlines() if "not found" in line)
            problems.append(f"{mode} {corner}: the hand-off SDC names something that does not exist: {line}")
        else:
            handoff_figures[(mode, corner)] = figures
        for line in text.splitlines():
            if line.startswith("result worst "):
                delay, slack, start, end = line.split()[2:6]
                print(f"handoff-timing: {mode} {corner} worst {'setup' if delay == 'max' else 'hold'} "
                      f"{float(slack):.1f} ps from {start} to {end}")

    # comparison
    print(f"\nhandoff-timing: hand-off views against flat timing (ps, limit {LIMIT_PS:.0f} ps apart)")
    print(f"{'mode':6} {'corner':6} {'WNS':>8} {'flat':>8} {'apart':>6} {'hold':>8} {'flat':>8} {'apart':>6}")
    for mode, corner in sessions:
        ours, theirs = handoff_figures.get((mode, corner)), flat.get((mode, corner))
        if ours is None or theirs is None:
            print(f"{mode:6} {corner:6} {'none' if ours is None else f'{ours[0]:8.1f}':>8} "
                  f"{'none' if theirs is None else f'{theirs[0]:8.1f}':>8}")
            continue
        cells = []
        for index, name in ((0, "WNS"), (2, "hold")):
            apart = ours[index] - theirs[index]
            cells.append(f"{ours[index]:8.1f} {theirs[index]:8.1f} {round(apart, 1) + 0.0:6.1f}")
            if abs(apart) > LIMIT_PS:
                problems.append(f"{mode} {corner}: {name} {ours[index]:.1f} ps against "
                                f"{theirs[index]:.1f} ps in flat timing, {abs(apart):.1f} ps apart")
        print(f"{mode:6} {corner:6} " + " ".join(cells))

    print()
    for problem in problems:
        print(f"handoff-timing: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("handoff-timing: PASS")


main()
