"""Where each level's final netlist, parasitics and database are found."""

import glob
import os

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BUILD = os.path.join(ROOT, "build")
STAGE_DATABASES = ("6_final.odb", "5_route.odb", "5_1_grt.odb", "4_cts.odb", "3_place.odb",
                   "2_floorplan.odb")


def relative(path):
    return os.path.relpath(path, ROOT)


def results(level):
    return os.path.join(BUILD, level, "results", "asap7", level, "base")


def signoff_file(level, *parts):
    """Newest file that a sign-off run wrote for the level's current database, or None.

    A run's folder belongs to the level whose database its layout export read. A file older
    than that database comes from an earlier layout and is passed over.
    """
    database_path = os.path.join(results(level), "6_final.odb")
    built = os.path.getmtime(database_path) if os.path.isfile(database_path) else None
    found = []
    for export in glob.glob(os.path.join(BUILD, "signoff", "*", "layout", "export.tcl")):
        with open(export) as handle:
            if f'"{database_path}"' not in handle.read():
                continue
        path = os.path.join(os.path.dirname(os.path.dirname(export)), *parts)
        if os.path.isfile(path) and (built is None or os.path.getmtime(path) >= built):
            found.append(path)
    return max(found, key=os.path.getmtime) if found else None


def netlist(level):
    """(path, source) of the level's final netlist, or (None, reason)."""
    path = signoff_file(level, "layout", "final.v")
    if path:
        return path, "sign-off"
    path = os.path.join(results(level), "6_final.v")
    if os.path.isfile(path):
        return path, "flow"
    return None, f"{level} not routed (no sign-off final.v and no 6_final.v)"


# sign-off names its extractions after the kit's corners
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF", "typ": "TT"}


def spef(level, corner):
    """(path, source) of the level's parasitics at a corner, or (None, reason)."""
    path = signoff_file(level, "parasitics", f"{SIGNOFF_CORNERS.get(corner, corner)}.spef")
    if path:
        return path, "sign-off"
    path = os.path.join(results(level), "6_final.spef")
    if os.path.isfile(path):
        return path, "flow, one extraction for both corners"
    return None, f"{level} has no parasitics"


def database(level, earliest="6_final.odb"):
    """(path, stage) of the level's latest database, no earlier than the stage given."""
    allowed = STAGE_DATABASES[:STAGE_DATABASES.index(earliest) + 1]
    for name in allowed:
        path = os.path.join(results(level), name)
        if os.path.isfile(path):
            return path, name
    return None, f"{level} has no database at {earliest} or later"
