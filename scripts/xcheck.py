#!/usr/bin/env python3
"""Four-state start-up simulation of the RTL top in Icarus."""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_cells  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TESTBENCH = os.path.join(ROOT, "tests", "xcheck_tb.sv")


def fail(message):
    print(f"xcheck: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=ROOT, help="folder that holds rtl/, design.json's files")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    with open(os.path.join(ROOT, "design.json")) as file:
        design = json.load(file)
    sources = [os.path.join(arguments.rtl, name) for name in design["files"]]
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        fail(f"missing RTL file {missing[0]}")
    print(f"xcheck: {len(sources)} RTL files from {os.path.relpath(arguments.rtl, ROOT)}, "
          f"top {design['top']}")

    # The RTL instantiates RVT kit cells only, so the kit's files serve as they are.
    rams = sim_cells.write_rams(arguments.work)
    image = os.path.join(arguments.work, "xcheck.vvp")
    command = ["iverilog", "-g2012", "-gno-specify", "-o", image, "-s", "xcheck_tb",
               TESTBENCH, *sources, *sim_cells.stdcell_files(), *rams]
    build = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(arguments.work, "build.log"), "w") as file:
        file.write(" ".join(command) + "\n" + build.stdout + build.stderr)
    if build.returncode != 0:
        # Icarus also says "sorry" for constructs that it only simulates less precisely.
        warning_only = ("sorry: ifnone", "sorry: constant selects")
        errors = [line.replace(ROOT + "/", "") for line in build.stderr.splitlines()
                  if line.strip() and not any(text in line for text in warning_only)]
        for line in errors[:30]:
            print(f"xcheck: {line}")
        places = sorted({match.group(1) for line in errors
                         if (match := re.match(r"(\S+?:\d+):", line))})
        fail(f"the RTL does not compile in Icarus, at {', '.join(places)}")

    log_path = os.path.join(arguments.work, "sim.log")
    with open(log_path, "w") as log:
        run = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as file:
        lines = file.read().splitlines()
    checked = []
    for line in lines:
        if match := re.match(r"output (\S+): (.*)", line):
            checked.append(match.group(1))
            if "FAIL" in match.group(2):
                print(f"xcheck: {match.group(1)} {match.group(2)}")
        elif line.startswith("XCHECK"):
            print(f"xcheck: {line}")
    print(f"xcheck: outputs checked ({len(checked)}): {', '.join(checked)}")
    verdict = [line for line in lines if line.startswith("XCHECK ")]
    if run.returncode != 0 or len(verdict) != 1 or not verdict[0].startswith("XCHECK PASS"):
        fail(f"a control output is unknown after reset, or the simulation stopped "
             f"(log {os.path.relpath(log_path, ROOT)})")
    print("xcheck: PASS")


main()
