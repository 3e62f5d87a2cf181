#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import klayout.db as db

from layout_common import CHECK_ERRORS, CheckError, Report, could_not_run
from check_m7_reservation import LAYER, read_header, read_lef


# LAYER NUMBERS
# The GDS numbers of M7 come from the layer map in the platform's KLayout
# technology file (entries such as 'M7 : 70/0' and 'M7.PIN : 70/251'). Labels
# are text and carry no metal, so they are left out.
def layer_numbers(technology):
    with open(technology) as handle:
        text = handle.read()
    found = re.findall(rf"'{LAYER}(\.[A-Z]+)?\s*:\s*(\d+)/(\d+)'", text)
    numbers = [(purpose or "", int(layer), int(datatype)) for purpose, layer, datatype in found
               if purpose != ".LABEL"]
    if not any(purpose == "" for purpose, _, _ in numbers):
        raise CheckError(f"no {LAYER} entry in the layer map of {technology}")
    return numbers


def main():
    parser = argparse.ArgumentParser(
        description=f"Hold every third {LAYER} track free of any {LAYER} shape in a GDS.")
    parser.add_argument("gds")
    parser.add_argument("track_def", help=f"DEF whose DIEAREA and {LAYER} TRACKS give the reserved tracks")
    parser.add_argument("--platform", required=True,
                        help="platform folder with KLayout/*.lyt and the technology LEF")
    args = parser.parse_args()

    report = Report()
    try:
        header = read_header(args.track_def)
        def_dbu = header["dbu"]
        technology_lef = glob.glob(os.path.join(args.platform, "lef", "asap7_tech_*.lef"))
        lyt = glob.glob(os.path.join(args.platform, "KLayout", "*.lyt"))
        if len(technology_lef) != 1 or len(lyt) != 1:
            raise CheckError(f"technology LEF or KLayout .lyt not found under {args.platform}")
        width, _, _ = read_lef(technology_lef, def_dbu)
        numbers = layer_numbers(lyt[0])

        if not os.path.isfile(args.gds):
            raise CheckError(f"{args.gds}: no such file")
        layout = db.Layout()
        layout.read(args.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{args.gds} has {len(tops)} top cells")
        top = tops[0]
        scale = 1.0 / (def_dbu * layout.dbu)

        # M7 metal, flattened
        metal = db.Region()
        read = []
        for purpose, layer, datatype in numbers:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            shapes = db.Region(top.begin_shapes_rec(index))
            read.append(f"{LAYER}{purpose} {layer}/{datatype}: {shapes.count()}")
            metal += shapes
        if metal.is_empty():
            raise CheckError(f"no {LAYER} shape in {args.gds} on "
                             f"{', '.join(f'{l}/{d}' for _, l, d in numbers)}, not even the supply's via pads")

        # Reserved tracks over the whole die
        tracks = sorted(set(header["tracks"]))
        reserved = tracks[0::3]
        half = width / 2
        die = header["die"]
        bands = db.Region()
        for track in reserved:
            bands.insert(db.Box(round((track - half) * scale), round(die[1] * scale),
                                round((track + half) * scale), round(die[3] * scale)))

        hits = metal & bands
        boxes = sorted((polygon.bbox().left, polygon.bbox().bottom) for polygon in hits.each_merged())
        report.check(f"{LAYER} reservation in the GDS", hits.is_empty(),
                     f"{len(boxes)} {'area' if len(boxes) == 1 else 'areas'} of {LAYER} metal on one of "
                     f"{len(reserved)} reserved tracks "
                     f"(every third of {len(tracks)}, {width / def_dbu:.3f} um wide, from {args.track_def}); "
                     f"read {', '.join(read)} in cell {top.name}"
                     + ("; first at " + ", ".join(f"({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um"
                                                   for x, y in boxes[:6]) if boxes else ""))
    except CHECK_ERRORS as error:
        return could_not_run(error)
    return report.verdict()


if __name__ == "__main__":
    sys.exit(main())
