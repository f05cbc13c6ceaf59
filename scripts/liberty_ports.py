#!/usr/bin/env python3
"""zae_top's Liberty views against flat timing at the ports, setup and clock to output."""

import argparse
import bisect
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SESSION = os.path.join(ROOT, "scripts", "liberty_ports.tcl")
GROUPS = (("ing", "ingest (ing_*)"), ("cpl", "completion (cpl_*)"), ("s_axil", "AXI4-Lite (s_axil_*)"),
          ("ch0", "channel 0 (ch0_*)"))
CORNERS = (("slow", "SS"), ("fast", "FF"))
SESSION_TIMEOUT_S = 3600
PORT_DELAY = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$")


def group_of(port):
    return next((group for group, _ in GROUPS if port.startswith(group + "_")), None)


def groups(text, keyword):
    """(argument, body) of every Liberty group with this name in the text, nested ones included."""
    for match in re.finditer(r"\b%s\(([^)]*)\)\s*\{" % keyword, text):
        depth, index = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        yield match.group(1).strip('"'), text[match.end():index - 1]


def liberty_pins(path):
    """{port: (direction, [(related pin, timing type, {table: (index, values)})])} of a Liberty cell."""
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for name, body in groups(text, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        arcs = []
        for _, timing in groups(body, "timing"):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            tables = {table: (index_text, values) for table, index_text, values in re.findall(
                r'(\w+)\([^)]*\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\);', timing)}
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else None, tables))
        pins[name] = (direction, arcs)
    return pins


def at_load(table, load):
    """A one-axis Liberty table read at a load, in a straight line between its points."""
    index_text, values_text = table
    values = [float(value) for value in values_text.split(",")]
    if not index_text:
        return values[0]
    points = [float(value) for value in index_text.split(",")]
    position = min(max(bisect.bisect_left(points, load), 1), len(points) - 1)
    low, high = points[position - 1], points[position]
    share = (load - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def liberty_figures(path, loads):
    """{(group, direction): {port: ps}}: setup of the inputs, and clock to output of the outputs
    at their SDC load, the worse of rise and fall."""
    figures = {}
    for port, (direction, arcs) in liberty_pins(path).items():
        group = group_of(port)
        if group is None:
            continue
        for related, kind, tables in arcs:
            if direction == "input" and kind == "setup_rising":
                names, load = ("rise_constraint", "fall_constraint"), 0.0
            elif direction == "output" and kind == "rising_edge":
                names, load = ("cell_rise", "cell_fall"), loads[port]
            else:
                continue
            figure = max(at_load(tables[name], load) for name in names if name in tables)
            ports = figures.setdefault((group, direction), {})
            ports[port] = max(figure, ports.get(port, figure))
    return figures


def prepare(handoff, corner, work):
    """The SDC without driving cells or the measured ports' delays, the port list and the loads."""
    path = os.path.join(handoff, "zae_top", f"zae_top_func_{corner}.sdc")
    kept, ports, loads = [], {}, {}
    with open(path) as handle:
        for line in handle:
            stripped = line.rstrip("\n")
            load = re.match(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", stripped)
            if load:
                loads[load.group(2)] = float(load.group(1))
            if stripped.startswith("set_driving_cell "):
                continue
            delay = PORT_DELAY.match(stripped)
            if delay and group_of(delay.group(3)):
                ports[delay.group(3)] = (delay.group(1), delay.group(2))
                continue
            kept.append(line)
    sdc = os.path.join(work, f"zae_top_func_{corner}_ports.sdc")
    with open(sdc, "w") as handle:
        handle.writelines(kept)
    listing = os.path.join(work, f"ports_{corner}.txt")
    with open(listing, "w") as handle:
        for port, (direction, clock) in sorted(ports.items()):
            handle.write(f"{group_of(port)} {{{port}}} {direction} {clock}\n")
    return sdc, listing, loads


def run_session(handoff, corner, sdc, listing, work):
    environment = dict(os.environ, ZAE_HANDOFF=handoff, ZAE_LEVEL="zae_top", ZAE_CORNER=corner,
                       ZAE_SDC=sdc, ZAE_PORTS=listing)
    log_path = os.path.join(work, f"zae_top_func_{corner}.log")
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(["sta", "-no_splash", "-exit", SESSION], cwd=ROOT, env=environment,
                                  stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, log_path, time.monotonic() - started


def flat_figures(log_path):
    """{(pass, group, direction): {port: ps}} from a session's result lines."""
    figures = {}
    with open(log_path) as handle:
        for line in handle:
            if line.startswith("result "):
                _, run, group, port, direction, figure = line.split()[:6]
                figures.setdefault((run, group, direction), {})[port.strip("{}")] = float(figure)
    return figures


def worst(ports):
    """(ps, port) of the largest figure."""
    return max((figure, port) for port, figure in ports.items())


def table_lines(table):
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in table[1:]]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="the reStructuredText table to write")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    handoff = os.path.abspath(arguments.handoff)
    os.makedirs(arguments.work, exist_ok=True)
    problems = []

    # inputs
    needed = [os.path.join(handoff, "zae_top", f"zae_top_{corner}.lib") for corner, _ in CORNERS]
    needed += [os.path.join(handoff, "zae_top", f"zae_top_func_{corner}.sdc") for corner, _ in CORNERS]
    missing = [path for path in needed if not os.path.isfile(path)]
    for path in missing:
        print(f"liberty-ports: FAIL missing {path}")
    if missing:
        sys.exit(1)
    prepared = {corner: prepare(handoff, corner, arguments.work) for corner, _ in CORNERS}

    # flat sessions
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        futures = {corner: pool.submit(run_session, handoff, corner, *prepared[corner][:2], arguments.work)
                   for corner, _ in CORNERS}
    flat = {}
    for corner, kit in CORNERS:
        code, log_path, seconds = futures[corner].result()
        print(f"liberty-ports: {kit} session {seconds / 60:.1f} min, log {log_path}")
        with open(log_path) as handle:
            text = handle.read()
        if code is None:
            problems.append(f"{kit}: the session timed out after {SESSION_TIMEOUT_S} s")
        elif code != 0 or "liberty-ports: measured" not in text or "not found" in text:
            problems.append(f"{kit}: the session failed (exit {code}, log {log_path})")
        else:
            flat[corner] = flat_figures(log_path)

    # tables
    # The first gives each group's worst figure, the second the largest difference between the
    # view and flat timing without derates, port by port.
    summary = [("Ports", "Corner", "Setup, Liberty", "flat", "flat, no derates",
                "Clock to output, Liberty", "flat", "flat, no derates")]
    gaps = [("Ports", "Corner", "Setup", "at port", "Clock to output", "at port")]
    for group, title in GROUPS:
        for corner, kit in CORNERS:
            liberty = liberty_figures(os.path.join(handoff, "zae_top", f"zae_top_{corner}.lib"),
                                      prepared[corner][2])
            measured = flat.get(corner, {})
            row, gap_row = [title, kit], [title, kit]
            for direction, name in (("input", "setup"), ("output", "clock to output")):
                columns = (liberty.get((group, direction), {}), measured.get(("timed", group, direction), {}),
                           measured.get(("model", group, direction), {}))
                for ports, source in zip(columns, ("the Liberty view", "flat timing",
                                                   "flat timing without derates")):
                    if not ports:
                        problems.append(f"{title} at {kit}: no {name} figure in {source}")
                row += [f"{worst(ports)[0]:.1f}" if ports else "none" for ports in columns]
                shared = set(columns[0]) & set(columns[2])
                if shared:
                    gap, port = max((abs(columns[0][port] - columns[2][port]), port) for port in shared)
                    gap_row += [f"{columns[0][port] - columns[2][port]:.1f}", f"``{port}``"]
                else:
                    gap_row += ["none", ""]
            summary.append(tuple(row))
            gaps.append(tuple(gap_row))

    source = os.path.relpath(handoff, ROOT)
    text = [
        f".. Written by scripts/liberty_ports.py (make liberty-ports) from the hand-off folder {source}.",
        "",
        "zae_top's Liberty view against flat timing at the ports",
        "=======================================================",
        "",
        "The top's Liberty views are written a corner at a time from the top's SDC without its",
        "driving cells (make top-views). Flat timing here reads the hand-off netlists of both",
        "levels with each lane copy's parasitics and the hand-off SDC of the same corner, again",
        "without driving cells, and gives each measured port a zero delay at its clock's edge on",
        "clk_core. Setup is the worst over a group's inputs and over rise and fall, and counts",
        "from the clock edge at clk_core (a positive figure means the input must arrive that much",
        "before the edge). Clock to output is the latest arrival at a group's outputs after the",
        "edge, at the SDC's load of each port (10 fF). The columns without derates follow the",
        "Liberty writer, which drops the SDC's derates and leaves out clock uncertainty, so these",
        "are the figures that the view should match. Figures are in ps.",
        "",
        *table_lines(summary),
        "",
        "Port by port, the largest difference between the view and flat timing without derates",
        "(the view less flat timing) is:",
        "",
        *table_lines(gaps),
        "",
    ]
    if problems:
        text += ["Missing figures:", "", *[f"- {problem}" for problem in problems], ""]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"liberty-ports: wrote {arguments.out}")
    print("\n".join(table_lines(summary) + table_lines(gaps)))

    for problem in problems:
        print(f"liberty-ports: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("liberty-ports: PASS")


main()
