"""Run-time copies of the ASAP7 kit's simulation models for Icarus."""

import os
import re

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog")
FLAVOURS = ("R", "L", "SL")
RAMS = ("fakeram7_256x256", "fakeram_256x64")
FLOP_DELAY_NS = 0.05

BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")


def stdcell_files():
    folder = os.path.join(KIT, "stdcell")
    return sorted(os.path.join(folder, name) for name in os.listdir(folder)
                  if name.startswith("asap7sc7p5t_") and name.endswith(".v"))


def write_cells(path):
    """One file with every kit cell in each threshold flavour, and each primitive once."""
    primitives = {}
    modules = {}
    for name in stdcell_files():
        with open(name) as file:
            text = file.read()
        for match in BLOCK.finditer(text):
            kind, cell = match.group(1), match.group(2)
            body = match.group(0)
            if kind == "primitive":
                primitives.setdefault(cell, body)
                continue
            # The cells have no delays, so a flop whose clock passes more buffers would take its
            # neighbour's new value on the same edge. A small clock-to-output delay avoids that.
            if FLOP.match(cell):
                body = re.sub(r"^(\s*buf) (\((Q|QN), int_fwire_IQN?\);)",
                              rf"\1 #{FLOP_DELAY_NS} \2", body, flags=re.M)
            modules[cell] = body

    with open(path, "w") as file:
        file.write("`timescale 1ns/10ps\n")
        for body in primitives.values():
            file.write(body + "\n\n")
        for cell, body in sorted(modules.items()):
            if not cell.endswith("_ASAP7_75t_R"):
                continue
            stem = cell[:-1]
            for flavour in FLAVOURS:
                file.write("`celldefine\n" + body.replace(cell, stem + flavour, 1)
                           + "\n`endcelldefine\n\n")
    return path


def write_rams(folder):
    """The kit's SRAM models without their specify blocks, which Icarus can't parse."""
    paths = []
    for ram in RAMS:
        with open(os.path.join(KIT, ram + ".v")) as file:
            text = file.read()
        text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
        # The kit model ORs each write into the old word, which keeps an unwritten X.
        # Ours overwrite it, as the testbench's copy does.
        text = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
        path = os.path.join(folder, ram + ".v")
        with open(path, "w") as file:
            file.write("`timescale 1ns/10ps\n" + text)
        paths.append(path)
    return paths


def output_pins():
    """Output pin names of every kit cell, by cell name without its flavour."""
    outputs = {}
    for name in stdcell_files():
        with open(name) as file:
            text = file.read()
        for match in BLOCK.finditer(text):
            if match.group(1) != "module":
                continue
            found = re.findall(r"^\s*output\s+([^;]+);", match.group(0), re.M)
            pins = {pin.strip() for line in found for pin in line.split(",")}
            outputs[base_cell(match.group(2))] = pins
    return outputs


def base_cell(name):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)
