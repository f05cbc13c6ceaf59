#!/usr/bin/env python3
"""Collect both levels' hand-off views into one folder a level."""

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import final_views  # noqa: E402

ROOT = final_views.ROOT
BUILD = final_views.BUILD
CORNERS = ("slow", "fast", "typ")
MODES = ("func", "shift")


def view_files(level):
    """(name in the hand-off folder, source path or None, how it was found) for each view."""
    results = final_views.results(level)
    if level == "zae_lane":
        views = os.path.join(BUILD, "zae_lane", "views")
        lef = os.path.join(views, "zae_lane.lef")
        libs = {corner: os.path.join(views, f"zae_lane_{corner}.lib") for corner in CORNERS}
    else:
        variants = os.path.join(BUILD, level, "results", "asap7", level)
        lef = os.path.join(variants, "view_slow", f"{level}.lef")
        libs = {corner: os.path.join(variants, f"view_{corner}", f"{level}_{corner}.lib")
                for corner in CORNERS}

    files = [(f"{level}.gds", os.path.join(results, "6_final.gds"), "flow"),
             (f"{level}.lef", lef, "abstract")]
    for corner in CORNERS:
        files.append((f"{level}_{corner}.lib", libs[corner], f"timing model, {corner} alone"))
    netlist, source = final_views.netlist(level)
    files.append((f"{level}.v", netlist, source))
    for corner in CORNERS:
        spef, source = final_views.spef(level, corner)
        files.append((f"{level}_{corner}.spef", spef, source))
    for mode in MODES:
        files.append((f"{level}_{mode}.sdc", os.path.join(ROOT, "constraints", f"{level}_{mode}.sdc"),
                      "constraints"))
    return files


def notch_of(def_path):
    """(x, y) in um of the PHY notch, the hard placement blockage at the die's northeast corner."""
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    for box in re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
        x_low, y_low, x_high, y_high = (int(value) for value in box)
        if (x_high, y_high) == (die[2], die[3]):
            return x_low / units, y_low / units
    return None


def cut_notch(lef_path, notch):
    """Obstruct the L on every layer instead of the whole die, leaving the PHY notch free."""
    with open(lef_path) as handle:
        text = handle.read()
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    whole = re.compile(r"^(\s*)RECT\s+0 0 %s %s ;$" % (re.escape(f"{width:g}"), re.escape(f"{height:g}")), re.M)
    x, y = notch
    text, count = whole.subn(lambda match: f"{match.group(1)}RECT  0 0 {width:g} {y:g} ;\n"
                             f"{match.group(1)}RECT  0 {y:g} {x:g} {height:g} ;", text)
    with open(lef_path, "w") as handle:
        handle.write(text)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    missing = []

    for level in ("zae_lane", "zae_top"):
        folder = os.path.join(arguments.out, level)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)
        for name, path, source in view_files(level):
            if not path or not os.path.isfile(path):
                missing.append(f"{level}/{name}: {path or source}")
                continue
            shutil.copyfile(path, os.path.join(folder, name))
            print(f"handoff: {level}/{name} from {final_views.relative(path)} ({source})")

    # The top's abstract covers its whole bounding box on every layer, the notch included.
    top_def = os.path.join(final_views.results("zae_top"), "6_final.def")
    top_lef = os.path.join(arguments.out, "zae_top", "zae_top.lef")
    notch = notch_of(top_def) if os.path.isfile(top_def) else None
    if notch is None:
        missing.append(f"zae_top/zae_top.lef: no PHY notch found in {final_views.relative(top_def)}")
    elif os.path.isfile(top_lef):
        count = cut_notch(top_lef, notch)
        print(f"handoff: zae_top/zae_top.lef obstructs the L only on {count} layers, "
              f"notch from x {notch[0]:g} y {notch[1]:g} um")
        if count == 0:
            missing.append("zae_top/zae_top.lef: no whole-die obstruction to cut")

    for line in missing:
        print(f"handoff: missing {line}")
    if missing:
        print("handoff: FAIL")
        sys.exit(1)
    print(f"handoff: {final_views.relative(arguments.out)} complete")


if __name__ == "__main__":
    main()
