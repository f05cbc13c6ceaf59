"""Widths of the channels between the lane partitions in the top's database."""

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(sys.argv[0])))
import final_views  # noqa: E402

LIMIT_UM = 12.0
LANE_MASTER = "zae_lane"


def main():
    given = os.environ.get("ZAE_CHECK_DATABASE", "")
    path, stage = (given, "given") if given else final_views.database("zae_top", "2_floorplan.odb")
    if path is None or not os.path.isfile(path):
        print(f"channel-widths: FAIL {stage if path is None else 'no database ' + path}")
        sys.exit(1)
    print(f"channel-widths: {final_views.relative(path)} ({stage})")

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    lanes = {inst.getName(): inst.getBBox() for inst in block.getInsts()
             if inst.getMaster().getName() == LANE_MASTER and inst.isPlaced()}
    if len(lanes) != 8:
        print(f"channel-widths: FAIL {len(lanes)} placed lanes, not 8")
        sys.exit(1)

    # The west column is the westmost lanes, and the south row stands beside it.
    westmost = min(box.xMin() for box in lanes.values())
    half_width = min(box.xMax() - box.xMin() for box in lanes.values()) // 2
    west = sorted((name for name, box in lanes.items() if box.xMin() < westmost + half_width),
                  key=lambda name: lanes[name].yMin())
    south = sorted((name for name in lanes if name not in west), key=lambda name: lanes[name].xMin())
    if len(west) != 4 or len(south) != 4:
        print(f"channel-widths: FAIL {len(west)} lanes on the west edge and {len(south)} beside "
              "them, not four and four")
        sys.exit(1)
    print(f"channel-widths: west column {', '.join(west)} (south to north), "
          f"south row {', '.join(south)} (west to east)")

    # channels
    # The lowest west lane is raised by one channel for the west lanes' channel wires, the west
    # column and the south row are one channel apart, and so is each lane from its neighbour.
    channels = [("below " + west[0], "die edge", lanes[west[0]].yMin() - die.yMin())]
    for lower, upper in zip(west, west[1:]):
        channels.append((lower, upper, lanes[upper].yMin() - lanes[lower].yMax()))
    channels.append((west[0], south[0], lanes[south[0]].xMin() - lanes[west[0]].xMax()))
    for left, right in zip(south, south[1:]):
        channels.append((left, right, lanes[right].xMin() - lanes[left].xMax()))

    problems = []
    print(f"\n{'channel':28} {'width um':>9} {'limit':>6}")
    for first, second, width in channels:
        width_um = width / micron
        print(f"{first + ' / ' + second:28} {width_um:9.3f} {LIMIT_UM:6.1f}")
        if width_um > LIMIT_UM + 0.0005:
            problems.append(f"{first} / {second} is {width_um:.3f} um wide, above {LIMIT_UM:.0f} um")
        elif width_um <= 0:
            problems.append(f"{first} / {second} has no channel ({width_um:.3f} um)")

    print()
    for problem in problems:
        print(f"channel-widths: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("channel-widths: PASS")


main()
