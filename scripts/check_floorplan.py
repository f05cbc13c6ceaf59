"""Floorplan and scan checks of the lane's placed database and flow settings."""

import fnmatch
import os
import re
import sys
import tomllib

import odb

# floorplan targets
UTILIZATION_PCT = 58.0
# The target holds for the final lane. The clock tree, hold buffers and repair after
# placement took the lane from 54.2% to 58.6% in build-13, so placement must leave room
# for them without leaving the outline far too large.
PLACED_GROWTH_PCT = 7.0
SRAM_MASTER = "fakeram7_256x256"
SRAM_ORIENT = "R0"
SRAM_KEEPOUT_UM = 5.0
SIGNAL_PIN_LAYER = "M5"
SUPPLY_PIN_LAYER = "M6"
LIMITS = os.path.join(os.path.dirname(os.path.abspath(sys.argv[0])), "..", "signoff",
                      "zae_lane.limits.toml")

# Each port pattern with its edge and the half of that edge it must lie in.
PIN_SIDES = [
    (["clk_core", "clk_lane", "rst_n", "bk_*", "uc_*", "sl_*", "st_*", "lr_active",
      "scan_*"], "north", "east"),
    (["ch_*"], "south", "west"),
]

# scan targets
SCAN_CHAINS = 4
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")

failures = []
notes = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def area_um2(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def cell_area(block, with_taps):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getName().startswith("DECAP"):
            continue
        if master.getType() == "CORE_WELLTAP" and not with_taps:
            continue
        total += area_um2(block, master)
    return total


def check_utilization(block, results):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    macro_area = sum(area_um2(block, inst.getMaster())
                     for inst in block.getInsts() if inst.getMaster().isBlock())
    tap_area = cell_area(block, True) - cell_area(block, False)
    placed = 100.0 * (cell_area(block, True) + macro_area) / core_area
    print(f"check_floorplan: utilization {placed:.1f}% as placed (tap area {tap_area:.1f} um2)")
    if not UTILIZATION_PCT - PLACED_GROWTH_PCT <= placed <= UTILIZATION_PCT:
        fail(f"utilization {placed:.1f}% as placed, outside {UTILIZATION_PCT - PLACED_GROWTH_PCT:.0f}% "
             f"to {UTILIZATION_PCT:.0f}% ahead of the tree and repair")


def check_macro(block):
    core = block.getCoreArea()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    if len(srams) != 1:
        fail(f"expected one {SRAM_MASTER}, found {len(srams)}")
        return
    sram = srams[0]
    box = sram.getBBox()
    if sram.getOrient() != SRAM_ORIENT:
        fail(f"SRAM orientation {sram.getOrient()}, not {SRAM_ORIENT}")
    if box.xMax() != core.xMax():
        fail(f"SRAM east edge at {um(block, box.xMax()):.3f} um, not on the core's "
             f"east edge at {um(block, core.xMax()):.3f} um")
    if sram.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"SRAM placement status {sram.getPlacementStatus()}")

    # keep-out on the west, north and south sides
    keepout = int(SRAM_KEEPOUT_UM * block.getDbUnitsPerMicron())
    x_low = box.xMin() - keepout
    y_low = box.yMin() - keepout
    y_high = box.yMax() + keepout
    if y_low < core.yMin():
        fail("SRAM keep-out reaches below the core")
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst != sram and inst.isPlaced()
                 and inst.getBBox().xMax() > x_low and inst.getBBox().xMin() < box.xMax()
                 and inst.getBBox().yMax() > y_low and inst.getBBox().yMin() < y_high]
    if intruders:
        fail(f"{len(intruders)} cells inside the SRAM keep-out, "
             f"for example {intruders[0]}")


def pin_boxes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box


def check_pins(block):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = list(pin_boxes(bterm))
        if not boxes:
            fail(f"port {name} has no pin")
            continue
        layers = {box.getTechLayer().getName() for box in boxes}
        if bterm.getSigType() in ("POWER", "GROUND"):
            if layers != {SUPPLY_PIN_LAYER}:
                fail(f"supply pin {name} on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")
            continue
        if layers != {SIGNAL_PIN_LAYER}:
            fail(f"pin {name} on {sorted(layers)}, not {SIGNAL_PIN_LAYER}")
        rule = [(edge, half) for patterns, edge, half in PIN_SIDES
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not rule:
            fail(f"port {name} has no pin side")
            continue
        edge, half = rule[0]
        for box in boxes:
            on_edge = box.yMax() == die.yMax() if edge == "north" else box.yMin() == die.yMin()
            centre = (box.xMin() + box.xMax()) / 2
            in_half = centre >= middle if half == "east" else centre <= middle
            if not (on_edge and in_half):
                fail(f"pin {name} at ({um(block, box.xMin()):.2f}, {um(block, box.yMin()):.2f})"
                     f" is not on the {half} half of the {edge} edge")


def scan_loads(net, seen):
    """Scan inputs reached from a net, through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif PASS_THROUGH.match(master) and inst.getName() not in seen:
            seen.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet():
                    found.extend(scan_loads(out.getNet(), seen))
    return found


def reaches_port(net, port, seen):
    """Whether a net drives the output port, through buffers and inverters."""
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and PASS_THROUGH.match(inst.getMaster().getName()) \
                and inst.getName() not in seen:
            seen.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() and reaches_port(out.getNet(), port, seen):
                    return True
    return False


def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"^(DFF|DHL|DLL|SDFL)", inst.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} flops without scan, for example {plain[0]}")
    if not flops:
        fail("no scan flops")
        return
    if os.environ.get("SCAN_CHAINS") != str(SCAN_CHAINS):
        fail(f"SCAN_CHAINS is {os.environ.get('SCAN_CHAINS')}, not {SCAN_CHAINS}")
    avoid_last = os.environ.get("SCAN_AVOID_LAST", "")

    on_chain = {}
    lengths = []
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            fail(f"scan_in[{chain}] is not connected")
            continue
        loads = scan_loads(port.getNet(), set())
        members = []
        while len(loads) == 1 and loads[0].getName() not in on_chain:
            flop = loads[0]
            on_chain[flop.getName()] = chain
            members.append(flop)
            out = flop.findITerm("QN").getNet()
            loads = scan_loads(out, set()) if out else []
        if loads:
            fail(f"chain {chain} forks or loops after {len(members)} flops")
            continue
        if not members:
            fail(f"chain {chain} has no flops")
            continue
        last = members[-1]
        if not reaches_port(last.findITerm("QN").getNet(), f"scan_out[{chain}]", set()):
            fail(f"chain {chain} does not end at scan_out[{chain}]")
        if avoid_last and fnmatch.fnmatchcase(last.getName(), avoid_last):
            fail(f"chain {chain} ends on a synchronizer's first stage, {last.getName()}")
        lengths.append(len(members))
        print(f"check_floorplan: chain {chain} has {len(members)} flops")

    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    if missing:
        fail(f"{len(missing)} scan flops on no chain, for example {missing[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {lengths} differ by more than one")


def check_layers(block):
    with open(LIMITS, "rb") as file:
        top_layer = tomllib.load(file)["routing"]["top_layer"]
    if os.environ.get("MAX_ROUTING_LAYER") != top_layer:
        fail(f"MAX_ROUTING_LAYER is {os.environ.get('MAX_ROUTING_LAYER')}, not {top_layer}")
    tech = block.getDataBase().getTech()
    top_level = tech.findLayer(top_layer).getRoutingLevel()

    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    fail(f"supply net {net.getName()} has a wire on {layer.getName()}")
                    return

    routed = 0
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                fail(f"net {net.getName()} is routed on {layer.getName()}")
                return
    if not routed:
        notes.append("no signal wires yet, so only the settings and pins were held to "
                     f"{top_layer}")


def main():
    results = os.environ["RESULTS_DIR"]
    database = os.path.join(results, os.environ.get("ZAE_CHECK_DATABASE", "3_place.odb"))
    print(f"check_floorplan: {database}")
    _, block = read_block(database)

    check_utilization(block, results)
    check_macro(block)
    check_pins(block)
    check_chains(block)
    check_layers(block)

    for note in notes:
        print(f"check_floorplan: note: {note}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
