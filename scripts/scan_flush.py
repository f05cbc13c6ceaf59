#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's final netlist."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import final_views  # noqa: E402
import sim_cells  # noqa: E402

ROOT = final_views.ROOT
TESTBENCH = os.path.join(ROOT, "tests", "scan_flush_tb.sv")
CHAIN_PORTS = {"zae_lane": 4, "zae_top": 40}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def fail(message):
    print(f"scan-flush: FAIL {message}")
    sys.exit(1)


# netlist reading
class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokenize(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(token):
    size, value = token.split("'", 1)
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    width = int(size) if size else 32
    digits = digits.replace("_", "")
    if base == "d":
        text = f"{int(digits):b}"
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        text = "".join(digit * step if digit in "xXzZ?" else f"{int(digit, 1 << step):0{step}b}"
                       for digit in digits)
    text = text.rjust(width, "0")[-width:]
    return [f"const:{digit.lower()}" for digit in text]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' at token {self.index}")
        self.index += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        else:
            low = high
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            if re.fullmatch(r"\d+", self.peek()) and self.tokens[self.index + 1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            found = []
            while True:
                found += self.expression(module)
                if self.take() == "}":
                    return found
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = self.take()
        if self.peek() == "[":
            high, low = self.range()
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.skip_to(")")
        self.take(";")
        while self.peek() != "endmodule":
            token = self.take()
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                cell = token
                if self.peek() == "#":
                    self.take()
                    self.take("(")
                    depth = 1
                    while depth:
                        depth += {"(": 1, ")": -1}.get(self.take(), 0)
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
        self.take("endmodule")
        return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(tokenize(path))
        while parser.peek():
            if parser.peek() == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                parser.take()
    return modules


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{i}]" for i in range(high, low + step, step)]
    return [port]


# flattening
class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        parent = self.parent.setdefault(name, name)
        if parent == name:
            return name
        root = self.find(parent)
        self.parent[name] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def flatten(modules, top):
    nets = Nets()
    cells = []

    def local(prefix, bit):
        return bit if bit.startswith("const:") else prefix + bit

    def walk(module, prefix, connections):
        for bit, outside in connections.items():
            nets.join(prefix + bit, outside)
        for left, right in module.assigns:
            for first, second in zip(left, right):
                nets.join(local(prefix, first), local(prefix, second))
        for cell, name, pins in module.instances:
            name = name.lstrip("\\")
            if cell in modules:
                child = modules[cell]
                inner = {}
                for pin, bits in pins.items():
                    for bit, outside in zip(port_bits(child, pin), bits):
                        inner[bit] = local(prefix, outside)
                walk(child, f"{prefix}{name}/", inner)
            else:
                scalar = {pin: local(prefix, bits[0]) for pin, bits in pins.items() if len(bits) == 1}
                cells.append((prefix + name, cell, scalar))

    walk(modules[top], "", {})
    return nets, cells


# chain tracing
def build_loads(nets, cells, outputs):
    loads = {}
    drives = {}
    for name, cell, pins in cells:
        pin_outputs = outputs.get(sim_cells.base_cell(cell), set())
        for pin, net in pins.items():
            net = nets.find(net)
            if pin in pin_outputs:
                drives.setdefault(name, {})[pin] = net
            else:
                loads.setdefault(net, []).append((name, cell, pin))
    return loads, drives


def follow(net, loads, drives, out_nets):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters,
    each with the number of inverters passed (mod 2)."""
    flops = []
    ports = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in out_nets:
            ports.append((out_nets[net], parity))
        for name, cell, pin in loads.get(net, []):
            base = sim_cells.base_cell(cell)
            if pin == "SI" and SCAN_FLOP.match(base):
                flops.append((name, parity))
            elif PASS_THROUGH.match(base) and pin == "A":
                for output in drives.get(name, {}).values():
                    stack.append((output, parity ^ base.startswith("INV")))
    return flops, ports


def declared_plain(level):
    """The flow's SCAN_KEEP_PLAIN name patterns for a level."""
    with open(os.path.join(ROOT, "flow", level, "config.mk")) as file:
        for line in file:
            match = re.match(r"\s*export\s+SCAN_KEEP_PLAIN\s*[:?]?=\s*(.*)", line)
            if match:
                return match.group(1).split()
    return []


def trace_chains(nets, cells, outputs, width, keep_plain):
    loads, drives = build_loads(nets, cells, outputs)
    scan_flops = {name for name, cell, _ in cells if SCAN_FLOP.match(sim_cells.base_cell(cell))}
    out_nets = {}
    for k in range(width):
        out_nets.setdefault(nets.find(f"scan_out[{k}]"), []).append(k)

    chains = {}
    problems = []
    on_chain = {}
    for k in range(width):
        net = nets.find(f"scan_in[{k}]")
        parity = 0
        members = []
        while True:
            flops, ports = follow(net, loads, drives, out_nets)
            if len(flops) > 1:
                problems.append(f"chain {k} forks after {len(members)} flops "
                                f"({', '.join(name for name, _ in flops[:3])})")
                break
            if flops:
                name, step = flops[0]
                if name in on_chain:
                    problems.append(f"chain {k} runs into chain {on_chain[name]} at {name}")
                    break
                on_chain[name] = k
                members.append(name)
                # SDFH has only QN, so every stage inverts.
                parity ^= step ^ 1
                net = drives.get(name, {}).get("QN")
                if net is None:
                    problems.append(f"chain {k}: {name} drives nothing")
                    break
                continue
            ends = [(index, step) for indices, step in ports for index in indices]
            if not members:
                problems.append(f"chain {k}: scan_in[{k}] reaches no scan flop")
            elif not ends:
                problems.append(f"chain {k} stops after {len(members)} flops at {members[-1]}, "
                                "short of any scan_out")
            elif [index for index, _ in ends] != [k]:
                problems.append(f"chain {k} ends at scan_out{[index for index, _ in ends]}")
            else:
                chains[k] = (len(members), parity ^ ends[0][1], members)
            break

    # Flops that the flow keeps out of scan by name (SCAN_KEEP_PLAIN) are listed, and any
    # other plain flop is a problem, as is a name pattern that keeps nothing.
    plain = sorted(name for name, cell, _ in cells if PLAIN_FLOP.match(sim_cells.base_cell(cell)))
    kept = [name for name in plain
            if any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern) for pattern in keep_plain)]
    unexpected = [name for name in plain if name not in kept]
    if unexpected:
        problems.append(f"{len(unexpected)} flops have no scan, for example {unexpected[0]}")
    for pattern in keep_plain:
        if not any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern) for name in kept):
            problems.append(f"SCAN_KEEP_PLAIN pattern {pattern} keeps no flop")
    if kept:
        print(f"scan-flush: {len(kept)} flops kept out of scan by SCAN_KEEP_PLAIN "
              f"({' '.join(keep_plain)}), for example {kept[0]}")
    missing = sorted(scan_flops - set(on_chain))
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")
    return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CHAIN_PORTS))
    parser.add_argument("--lane-netlist", help="in place of the lane's final netlist")
    parser.add_argument("--top-netlist", help="in place of the top's final netlist")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    top = arguments.level
    width = CHAIN_PORTS[top]
    os.makedirs(arguments.work, exist_ok=True)
    given = {"zae_lane": arguments.lane_netlist, "zae_top": arguments.top_netlist}
    netlists = []
    for level in (["zae_top"] if top == "zae_top" else []) + ["zae_lane"]:
        path, source = (given[level], "given") if given[level] else final_views.netlist(level)
        if path is None:
            fail(source)
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        print(f"scan-flush: {level} netlist {final_views.relative(path)} ({source})")
        netlists.append(path)

    # chains from the netlist
    modules = read_netlists(netlists)
    if top not in modules:
        fail(f"{top}: the netlists hold no module {top}")
    nets, cells = flatten(modules, top)
    chains, problems = trace_chains(nets, cells, sim_cells.output_pins(), width, declared_plain(top))
    for problem in problems:
        print(f"scan-flush: {top}: {problem}")
    print(f"scan-flush: {top}: {len(cells)} cells, {len(chains)} of {width} chains traced")

    table = os.path.join(arguments.work, "chains.txt")
    with open(table, "w") as file:
        for k, (length, inverted, _) in sorted(chains.items()):
            file.write(f"{k} {length} {inverted}\n")
    with open(os.path.join(arguments.work, "chain_members.txt"), "w") as file:
        for k, (length, _, members) in sorted(chains.items()):
            file.write(f"chain {k} length {length}\n")
            file.writelines(f"  {name}\n" for name in members)
    if not chains:
        fail(f"{top}: no chain to simulate")

    # simulation
    cell_models = sim_cells.write_cells(os.path.join(arguments.work, "cells.v"))
    rams = sim_cells.write_rams(arguments.work)
    image = os.path.join(arguments.work, "scan_flush.vvp")
    defines = ["-DZAE_TOP"] if top == "zae_top" else []
    command = ["iverilog", "-g2012", "-gno-specify", "-o", image, "-s", "scan_flush_tb", *defines,
               TESTBENCH, *netlists, cell_models, *rams]
    build = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(arguments.work, "build.log"), "w") as file:
        file.write(" ".join(command) + "\n" + build.stdout + build.stderr)
    if build.returncode != 0:
        errors = [line for line in build.stderr.splitlines() if "sorry: ifnone" not in line]
        print("\n".join(errors[:20]))
        fail(f"{top}: Icarus could not build the netlist")

    log_path = os.path.join(arguments.work, "sim.log")
    with open(log_path, "w") as log:
        run = subprocess.run(["vvp", "-n", image, f"+chains={table}"], stdout=log,
                             stderr=subprocess.STDOUT)
    with open(log_path) as file:
        lines = file.read().splitlines()
    for line in lines:
        if line.startswith(("chain ", "SCAN FLUSH")):
            print(f"scan-flush: {top}: {line}")
    verdict = [line for line in lines if line.startswith("SCAN FLUSH ")]
    if run.returncode != 0 or verdict != ["SCAN FLUSH PASS"]:
        fail(f"{top}: the simulation did not pass (log {final_views.relative(log_path)})")
    if problems:
        fail(f"{top}: {len(problems)} chain problems in the netlist")
    print(f"scan-flush: {top}: PASS, {len(chains)} chains, "
          f"{sum(length for length, _, _ in chains.values())} flops")


main()
