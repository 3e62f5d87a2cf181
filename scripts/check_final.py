#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from check_floorplan import core_box, read_def, read_lef_cells
from layout_common import CHECK_ERRORS, CheckError, Report, could_not_run

TARGET_UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 0.5
SLVT_MAX_PCT = 32.0
SLVT_SUFFIX = "_SL"


# CELL CLASSES
# Taps, fill and decaps carry no logic and are left out of both the cell
# count and the cell area. The kit's LEF gives taps CLASS CORE WELLTAP, and
# fill and decaps alike CLASS CORE SPACER, so decaps are told from fill by name.
def cell_kind(master, cell):
    if cell["class"].startswith("BLOCK"):
        return "macro"
    if "WELLTAP" in cell["class"]:
        return "tap"
    if "SPACER" in cell["class"]:
        return "decap" if master.startswith("DECAP") else "fill"
    return "logic"


def tally(layout, cells):
    count = {"macro": 0, "tap": 0, "fill": 0, "decap": 0, "logic": 0}
    area = dict.fromkeys(count, 0.0)
    slvt = 0
    for name, (master, place) in layout["components"].items():
        cell = cells.get(master)
        if cell is None:
            raise CheckError(f"no LEF for {master} ({name})")
        if cell["size"] is None:
            raise CheckError(f"LEF of {master} has no SIZE")
        kind = cell_kind(master, cell)
        count[kind] += 1
        area[kind] += cell["size"][0] * cell["size"][1]
        if kind == "logic" and master.endswith(SLVT_SUFFIX):
            slvt += 1
    return count, area, slvt


def core_area(layout):
    left, bottom, right, top = core_box(layout)
    return (right - left) * (top - bottom) / layout["dbu"] ** 2


def read_components(path):
    layout = read_def(path)
    if not layout["components"]:
        raise CheckError(f"{path} has no components")
    return layout


# UTILIZATION
def check_utilization(report, final_path, floorplan_path, cells):
    floorplan = read_components(floorplan_path)
    count, area, _ = tally(floorplan, cells)
    core = core_area(floorplan)
    start = 100.0 * (area["logic"] + area["macro"]) / core
    report.check("starting utilization", abs(start - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{start:.2f}% at the floorplan ({area['logic']:.2f} um2 of {count['logic']} cells and "
                 f"{area['macro']:.2f} um2 of {count['macro']} macros over a {core:.2f} um2 core), "
                 f"target {TARGET_UTILIZATION}% +-{UTILIZATION_TOLERANCE}")

    final = read_components(final_path)
    count, area, _ = tally(final, cells)
    core = core_area(final)
    used = area["logic"] + area["macro"]
    if count["logic"] == 0:
        raise CheckError(f"{final_path} has no standard cells")
    print(f"INFO utilization of {final_path}: {100.0 * used / core:.2f}% "
          f"({area['logic']:.0f} um2 of {count['logic']} cells and {area['macro']:.0f} um2 of "
          f"{count['macro']} macros over a {core:.0f} um2 core; left out {area['tap']:.0f} um2 of taps, "
          f"{area['decap']:.0f} um2 of decaps and {area['fill']:.0f} um2 of fill)")


# SLVT SHARE
def check_slvt(report, final_path, cells):
    final = read_components(final_path)
    count, _, slvt = tally(final, cells)
    if count["logic"] == 0:
        raise CheckError(f"{final_path} has no standard cells")
    share = 100.0 * slvt / count["logic"]
    report.check("SLVT share", share <= SLVT_MAX_PCT,
                 f"{slvt} of {count['logic']} standard cells are SLVT ({share:.2f}%, at most {SLVT_MAX_PCT}%); "
                 f"left out {count['tap']} taps, {count['fill']} fill and {count['decap']} decaps, "
                 f"and {count['macro']} macros")


def main():
    parser = argparse.ArgumentParser(description="Utilization and SLVT share of a placed or final layout.")
    parser.add_argument("--def", dest="final_def", required=True, help="final (or placed) DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--memory-list", required=True, help="Tcl memory list; its .lef paths are read")
    parser.add_argument("--platform", required=True, help="platform folder with the cell LEFs")
    parser.add_argument("--only", choices=["utilization", "slvt"], help="run one group alone")
    args = parser.parse_args()

    report = Report()
    try:
        with open(args.memory_list) as handle:
            memory_lefs = re.findall(r"[^\s{}\"]+\.lef\b", handle.read())
        cell_lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        if not memory_lefs or not cell_lefs:
            raise CheckError("no memory or cell LEFs found")
        cells = read_lef_cells(cell_lefs + memory_lefs)
        if args.only in (None, "utilization"):
            if not args.floorplan_def:
                raise CheckError("no floorplan DEF given for the starting utilization")
            check_utilization(report, args.final_def, args.floorplan_def, cells)
        if args.only in (None, "slvt"):
            check_slvt(report, args.final_def, cells)
    except CHECK_ERRORS as error:
        return could_not_run(error)
    return report.verdict()


if __name__ == "__main__":
    sys.exit(main())
