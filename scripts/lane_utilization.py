"""Lane utilization in its placed or final database, against the floorplan target."""

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(sys.argv[0])))
import final_views  # noqa: E402

TARGET_PCT = 58.0
TOLERANCE_PCT = 1.0


def main():
    given = os.environ.get("ZAE_CHECK_DATABASE", "")
    path, stage = (given, "given") if given else final_views.database("zae_lane", "3_place.odb")
    if path is None or not os.path.isfile(path):
        print(f"lane-utilization: FAIL {stage if path is None else 'no database ' + path}")
        sys.exit(1)
    print(f"lane-utilization: {final_views.relative(path)} ({stage})")

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    def area(master):
        return master.getWidth() / micron * master.getHeight() / micron

    core = block.getCoreArea()
    core_area = core.dx() / micron * core.dy() / micron
    cells = taps = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getName().startswith("DECAP"):
            continue
        if master.isBlock():
            macros += area(master)
        elif master.getType() == "CORE_WELLTAP":
            taps += area(master)
        else:
            cells += area(master)
    if core_area <= 0 or cells == 0:
        print("lane-utilization: FAIL the database has no core or no cells")
        sys.exit(1)

    utilization = 100.0 * (cells + taps + macros) / core_area
    print(f"lane-utilization: core {core_area:.1f} um2, cells {cells:.1f}, taps {taps:.1f}, "
          f"macro {macros:.1f} um2")
    print(f"lane-utilization: {utilization:.1f}% against {TARGET_PCT:.0f}% "
          f"(tolerance {TOLERANCE_PCT:.0f} point)")
    if abs(utilization - TARGET_PCT) > TOLERANCE_PCT:
        print(f"lane-utilization: FAIL {utilization:.1f}% is more than {TOLERANCE_PCT:.0f} point "
              f"from {TARGET_PCT:.0f}%")
        sys.exit(1)
    print("lane-utilization: PASS")


main()
