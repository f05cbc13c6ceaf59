#!/usr/bin/env python3
"""Phase of clk_cfg and the lane clocks after the align pulse, in RTL and in the top's netlists."""

import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import final_views  # noqa: E402
import sim_cells  # noqa: E402

ROOT = final_views.ROOT
TESTBENCH = os.path.join(ROOT, "tests", "divider_phase_tb.sv")
KINDS = ("rtl", "synth", "final")
NETLIST_FILES = {"synth": "1_2_yosys.v", "final": "6_final.v"}
LANES = 8
RUN_EDGES = 400
SELF_TEST_LANE = 5

DIVIDER_FLOP = re.compile(
    r"^\s*(\w+)\s+\\(u_clocking\.u_(?:lane_div(\d)\.count\[(\d)\]|cfg_div\.(?:phase|clk_out))\S*)\s",
    re.M)
INVERTED_DATA = re.compile(r"^\s*not\s*\(\s*int_fwire_d\s*,\s*delayed_D\s*\)\s*;", re.M)

# Each lane starts one count ahead of the lane before it, and the rotation moves every lane
# through all four counts. Every offset from the third edge after the release meets each
# rotation, both clk_cfg states, both pulse lengths and each second pulse. The second pulse
# never falls a whole lane period after S, where a reload would leave the phase as it was.
OFFSETS = (3, 4, 5, 6)
SECOND_GAPS = (5, 6, 7, 41)


def runs():
    table = []
    for rotation in range(4):
        for offset in OFFSETS:
            table.append({
                "lanes": [(lane + rotation) % 4 for lane in range(LANES)],
                "cfg": (rotation + offset) % 2,
                "offset": offset,
                "pulse": 1 if rotation < 2 else 3,
                "second": SECOND_GAPS[(rotation + offset) % 4],
            })
    return table


def shown(path):
    path = os.path.abspath(path)
    return final_views.relative(path) if path.startswith(ROOT + os.sep) else path


def say(text):
    print(f"divider-phase: {text}", flush=True)


# divider start state
def rtl_start(path):
    lines = ["task force_start();"]
    lines += [f"  force dut.u_clocking.u_lane_div{lane}.count = "
              f"start_lanes[{2 * lane + 1}:{2 * lane}];" for lane in range(LANES)]
    lines += ["  force dut.u_clocking.u_cfg_div.phase = start_cfg;", "endtask", "",
              "task release_start();"]
    lines += [f"  release dut.u_clocking.u_lane_div{lane}.count;" for lane in range(LANES)]
    lines += ["  release dut.u_clocking.u_cfg_div.phase;", "endtask"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def netlist_start(path, top_netlist, cell_models):
    """Forces for the divider flops of a netlist, or the reason that there are none.

    A forced cell pin forces the whole net in Icarus, which also clocks every other flop on
    it, so the force goes on the cell's own inverted data net and edge 1 loads it.
    """
    with open(top_netlist) as file:
        found = DIVIDER_FLOP.findall(file.read())
    lane_bits = {(int(lane), int(bit)): (cell, name) for cell, name, lane, bit in found if lane}
    cfg = [(cell, name) for cell, name, lane, _ in found if not lane]
    expected = {(lane, bit) for lane in range(LANES) for bit in range(2)}
    if set(lane_bits) != expected or len(cfg) != 1 or len(found) != 2 * LANES + 1:
        return None, (f"found {len(lane_bits)} of {2 * LANES} lane divider flops and {len(cfg)} "
                      "clk_cfg divider flops by name")

    with open(cell_models) as file:
        models = file.read()
    for cell, name in list(lane_bits.values()) + cfg:
        body = re.search(rf"^module {re.escape(cell)}\b.*?^endmodule", models, re.M | re.S)
        if not body or not INVERTED_DATA.search(body.group(0)):
            return None, f"{name} is a {cell}, whose model has no int_fwire_d = ~D to force"

    forces = []
    releases = []
    for (lane, bit), (_, name) in sorted(lane_bits.items()):
        forces.append(f"  force dut.\\{name} .int_fwire_d = ~start_lanes[{2 * lane + bit}];")
        releases.append(f"  release dut.\\{name} .int_fwire_d;")
    forces.append(f"  force dut.\\{cfg[0][1]} .int_fwire_d = ~start_cfg;")
    releases.append(f"  release dut.\\{cfg[0][1]} .int_fwire_d;")
    with open(path, "w") as file:
        file.write("task force_start();\n" + "\n".join(forces) + "\nendtask\n\n"
                   "task release_start();\n" + "\n".join(releases) + "\nendtask\n")
    example = lane_bits[(0, 0)]
    return f"{2 * LANES + 1} flops, for example {example[1]} ({example[0]})", None


# bad copy
def bad_copy(rtl_root, work, lane):
    """A copy of the RTL in which one lane's divider loads 0 in place of 1."""
    copy = os.path.join(work, "bad_rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(rtl_root, "rtl"), os.path.join(copy, "rtl"))
    original = os.path.join(rtl_root, "rtl", "zae_clock_div4.sv")
    bad_module = os.path.join(copy, "rtl", "zae_clock_div4_bad.sv")
    clocking = os.path.join(copy, "rtl", "zae_clocking.sv")
    with open(bad_module, "w") as file:
        subprocess.run(["sed", "-e", "s/^module zae_clock_div4 (/module zae_clock_div4_bad (/",
                        "-e", "/if (load) begin/{n;s/count <= 2'd1;/count <= 2'd0;/}", original],
                       stdout=file, check=True)
    subprocess.run(["sed", "-i", f"s/zae_clock_div4 u_lane_div{lane} (/zae_clock_div4_bad u_lane_div{lane} (/",
                    clocking], check=True)

    with open(bad_module) as file:
        module = file.read()
    with open(clocking) as file:
        instance = file.read()
    if (filecmp.cmp(original, bad_module, shallow=False)
            or filecmp.cmp(os.path.join(rtl_root, "rtl", "zae_clocking.sv"), clocking, shallow=False)
            or "module zae_clock_div4_bad (" not in module
            or not re.search(r"if \(load\) begin\s*count <= 2'd0;", module)
            or f"zae_clock_div4_bad u_lane_div{lane} (" not in instance
            or instance.count("zae_clock_div4_bad ") != 1):
        return None
    return copy, bad_module


# simulation
def build(kind, work, sources, start_file):
    image = os.path.join(work, "divider_phase.vvp")
    command = ["iverilog", "-g2012", "-gno-specify", "-I", os.path.dirname(start_file), "-o", image,
               "-s", "divider_phase_tb", TESTBENCH, *sources]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "build.log"), "w") as file:
        file.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        warning_only = ("sorry: ifnone", "sorry: constant selects")
        errors = [line for line in result.stderr.splitlines()
                  if line.strip() and not any(text in line for text in warning_only)]
        for line in errors[:20]:
            say(f"{kind}: {line}")
        return None
    return image


def simulate(kind, work, image, run, number, timeout):
    state = sum(count << (2 * lane) for lane, count in enumerate(run["lanes"]))
    label = (f"{kind} start lanes {''.join(str(count) for count in run['lanes'])} cfg {run['cfg']} "
             f"offset {run['offset']}")
    arguments = [f"+lanes={state:04x}", f"+cfg={run['cfg']}", f"+offset={run['offset']}",
                 f"+pulse={run['pulse']}", f"+second={run['second']}", f"+edges={RUN_EDGES}"]
    log_path = os.path.join(work, f"run{number:02d}.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["vvp", "-n", image, *arguments], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        say(f"{label}: FAIL, timed out after {timeout} s ({shown(log_path)})")
        return None
    with open(log_path) as file:
        lines = file.read().splitlines()
    verdicts = [line for line in lines if line.startswith("DIVIDER PHASE ")]
    faults = [line[len("FAIL "):] for line in lines if line.startswith("FAIL ")]
    if returncode != 0 or len(verdicts) != 1:
        say(f"{label}: FAIL, no verdict (exit {returncode}, {shown(log_path)})")
        return None
    if verdicts[0] == "DIVIDER PHASE PASS" and not faults:
        say(f"{label}: PASS, {run['pulse']}-cycle pulse, second pulse at S+{run['second']} "
            f"ignored, clk_cfg and 8 lane clocks right at every core edge to S+{RUN_EDGES}")
        return []
    failed = []
    if verdicts[0] != "DIVIDER PHASE PASS":
        failed = verdicts[0][len("DIVIDER PHASE FAIL "):].split(", ")
    first = faults[0] if faults else verdicts[0]
    if len(failed) == 1 and first.startswith(failed[0] + ":"):
        say(f"{label}: FAIL {first} ({shown(log_path)})")
    else:
        say(f"{label}: FAIL {', '.join(failed) or 'without a failed clock'}, first {first} "
            f"({shown(log_path)})")
    return failed or ["unnamed"]


def run_kind(kind, work, sources, start_file, timeout):
    """Failed clocks of each run (None for a run without a verdict), or None without a bench."""
    started = time.time()
    image = build(kind, work, sources, start_file)
    if image is None:
        say(f"{kind}: FAIL, Icarus could not build the bench "
            f"({shown(os.path.join(work, 'build.log'))})")
        return None
    built = time.time()
    results = [simulate(kind, work, image, run, number, timeout) for number, run in enumerate(runs())]
    say(f"{kind}: built in {built - started:.0f} s, {len(results)} runs in {time.time() - built:.0f} s")
    return results


def rtl_sources(rtl_root, extra=()):
    with open(os.path.join(ROOT, "design.json")) as file:
        design = json.load(file)
    return [os.path.join(rtl_root, name) for name in design["files"]] + list(extra)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--kinds", default=",".join(KINDS), help="any of rtl, synth and final")
    parser.add_argument("--rtl", default=ROOT, help="folder that holds rtl/")
    for level in ("top", "lane"):
        for kind, name in NETLIST_FILES.items():
            parser.add_argument(f"--{level}-{kind}",
                                default=os.path.join(final_views.results(f"zae_{level}"), name))
    parser.add_argument("--bad-lane", type=int, choices=range(LANES),
                        help="run the RTL alone, on a copy in which this lane's divider loads 0")
    parser.add_argument("--self-test", action="store_true",
                        help=f"pass only if the copy with lane {SELF_TEST_LANE} loading 0 fails on that lane")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one simulation")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    bad_lane = SELF_TEST_LANE if arguments.self_test else arguments.bad_lane
    kinds = ["rtl"] if bad_lane is not None else arguments.kinds.split(",")
    unknown = [kind for kind in kinds if kind not in KINDS]
    if unknown:
        say(f"FAIL, unknown kind {unknown[0]}")
        sys.exit(1)

    outcomes = {}
    for kind in kinds:
        kind_work = os.path.join(arguments.work, kind)
        os.makedirs(kind_work, exist_ok=True)
        start_file = os.path.join(kind_work, "divider_start.svh")
        label = kind
        if kind == "rtl":
            extra = []
            rtl_root = arguments.rtl
            if bad_lane is not None:
                copy = bad_copy(arguments.rtl, kind_work, bad_lane)
                if copy is None:
                    say(f"FAIL, the sed edits left the RTL copy without lane {bad_lane}'s changed load")
                    sys.exit(1)
                rtl_root, bad_module = copy
                extra = [bad_module]
                label = f"rtl with lane {bad_lane} loading 0"
                say(f"{label}: copy in {shown(rtl_root)}, differs from rtl/ in "
                    f"zae_clocking.sv and the new zae_clock_div4_bad.sv")
            sources = rtl_sources(rtl_root, extra)
            missing = [name for name in sources if not os.path.isfile(name)]
            if missing:
                say(f"rtl: FAIL, missing RTL file {missing[0]}")
                outcomes[kind] = None
                continue
            rtl_start(start_file)
            sources += sim_cells.stdcell_files() + sim_cells.write_rams(kind_work)
        else:
            top = getattr(arguments, f"top_{kind}")
            lane = getattr(arguments, f"lane_{kind}")
            missing = [path for path in (top, lane) if not os.path.isfile(path)]
            if missing:
                say(f"{kind}: FAIL, no netlist {missing[0]}")
                outcomes[kind] = None
                continue
            say(f"{kind}: top {top}, lane {lane}")
            cells = sim_cells.write_cells(os.path.join(kind_work, "cells.v"))
            found, problem = netlist_start(start_file, top, cells)
            if problem:
                say(f"{kind}: FAIL, {problem}")
                outcomes[kind] = None
                continue
            say(f"{kind}: start state forced on {found}")
            sources = [top, lane, cells, *sim_cells.write_rams(kind_work)]
        outcomes[kind] = run_kind(label, kind_work, sources, start_file, arguments.timeout)

    results = [result for kind in kinds for result in (outcomes[kind] or [None])]
    if bad_lane is not None:
        caught = sum(result == [f"lane {bad_lane}"] for result in results)
        every = outcomes["rtl"] is not None and caught == len(results)
        if every:
            say(f"every run of the copy failed on lane {bad_lane} alone")
        else:
            say(f"{caught} of {len(results)} runs of the copy failed on lane {bad_lane} alone")
        if arguments.self_test:
            say(f"self-test {'PASS' if every else 'FAIL'}, lane {bad_lane} loading 0 "
                f"{'is' if every else 'is not'} caught in every run")
            sys.exit(0 if every else 1)

    failed = sum(result != [] for result in results)
    counts = ", ".join(f"{kind} {len(outcomes[kind]) if outcomes[kind] is not None else 'not run'}"
                       for kind in kinds)
    if failed:
        say(f"FAIL, {failed} of {len(results)} runs failed or gave no verdict ({counts})")
        sys.exit(1)
    say(f"PASS, {len(results)} runs ({counts})")


main()
