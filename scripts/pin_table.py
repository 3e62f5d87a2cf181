#!/usr/bin/env python3
import argparse
import math
import re
import sys

from check_views import read_def_pins, side_of
from layout_common import CheckError, def_statements, plain, read_header

EDGE_ORDER = ["west", "north", "east", "south", "over the die"]
# Pin layers and the track direction that holds their pins, with the M7
# reservation as a grid of its own (every third track)
PIN_LAYERS = {"M4": "Y", "M5": "X", "M6": "Y"}
RESERVED_LAYER = "M7"
ORIENTATIONS = [("R0", False, False), ("MY", True, False), ("MX", False, True), ("R180", True, True)]


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Pin table and placement grid of the block from its final DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--run", required=True, help="the run that made the DEF, named in the table's note")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        header = read_header(args.def_path)
        tracks = {key: (grids[0][0], grids[0][2]) for key, grids in header["tracks"].items()}
        dbu = header["dbu"]
        die = header["die"]
        width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
        pins = read_def_pins(args.def_path, dbu, die[:2])
        directions = {plain(words[1]): words[words.index("DIRECTION") + 1].lower()
                      for words in def_statements(args.def_path, "PINS") if "DIRECTION" in words}

        # PINS BY BUS
        buses = {}
        for name, shapes in pins.items():
            base, bit = bus_of(name)
            edge = side_of(shapes, width, height)
            layers = sorted({layer for layer, _ in shapes})
            bus = buses.setdefault(base, {"bits": [], "edges": set(), "layers": set(), "along": [],
                                          "direction": directions.get(name, "?")})
            bus["bits"].append(bit)
            bus["edges"].add(edge)
            bus["layers"].update(layers)
            for _, (x1, y1, x2, y2) in shapes:
                bus["along"].append((y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2)
        rows = [["Port", "Direction", "Bits", "Edge", "Layers", "From (um)", "To (um)"]]
        for base, bus in sorted(buses.items(), key=lambda item: (EDGE_ORDER.index(sorted(item[1]["edges"])[0])
                                                                   if sorted(item[1]["edges"])[0] in EDGE_ORDER
                                                                   else 9, min(item[1]["along"]))):
            bits = [b for b in bus["bits"] if b is not None]
            name = f"``{base}[{max(bits)}:{min(bits)}]``" if bits else f"``{base}``"
            edges = "/".join(sorted(bus["edges"]))
            span = ("straps", "") if edges == "over the die" else (f"{min(bus['along']):.3f}",
                                                                    f"{max(bus['along']):.3f}")
            rows.append([name, bus["direction"], str(len(bus["bits"])), edges, ", ".join(sorted(bus["layers"])),
                         *span])

        # TRACKS OF THE PIN LAYERS
        grids = {}
        track_rows = [["Layer", "Pins on", "Offset (um)", "Pitch (um)", "Pins on a track"]]
        for layer, axis in PIN_LAYERS.items():
            offset, pitch = tracks[(layer, axis)]
            centres = []
            for shapes in pins.values():
                for shape_layer, (x1, y1, x2, y2) in shapes:
                    if shape_layer == layer:
                        centres.append(round((x1 + x2) / 2 * dbu) if axis == "X" else round((y1 + y2) / 2 * dbu))
            on_track = sum(1 for c in centres if (c - offset) % pitch == 0)
            grids[layer] = (axis, offset, pitch)
            track_rows.append([layer, "x" if axis == "X" else "y", f"{offset / dbu:.3f}", f"{pitch / dbu:.3f}",
                               f"{on_track} of {len(centres)}"])
        offset, pitch = tracks[(RESERVED_LAYER, "X")]
        grids[f"{RESERVED_LAYER} reserved"] = ("X", offset, 3 * pitch)
        track_rows.append([f"{RESERVED_LAYER} reserved", "x", f"{offset / dbu:.3f}", f"{3 * pitch / dbu:.3f}",
                           "no pins"])

        # ORIENTATIONS
        # An instance keeps every grid on the chip's tracks (the same offsets
        # from the chip's origin) when its origin O meets, for each grid,
        # O + image(offset) = offset modulo the pitch.
        size = {"X": die[2] - die[0], "Y": die[3] - die[1]}
        orientation_rows = [["Orientation", "Origin x (um)", "Origin y (um)"]]
        for orientation, flip_x, flip_y in ORIENTATIONS:
            cells = []
            for axis, flipped in (("X", flip_x), ("Y", flip_y)):
                needs = {name: ((2 * offset - size[axis]) % pitch if flipped else 0, pitch)
                         for name, (grid_axis, offset, pitch) in grids.items() if grid_axis == axis}
                period = math.lcm(*(pitch for _, pitch in needs.values()))
                fits = [origin for origin in range(period)
                        if all((origin - residue) % pitch == 0 for residue, pitch in needs.values())]
                if fits:
                    cells.append(f"{fits[0] / dbu:.3f} + {period / dbu:.3f}k")
                else:
                    parts = [f"{name} needs {residue / dbu:.3f} + {pitch / dbu:.3f}k"
                             for name, (residue, pitch) in sorted(needs.items())]
                    cells.append("none: " + ", ".join(parts))
            orientation_rows.append([orientation, *cells])
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"pin_table: {type(error).__name__}: {error}", file=sys.stderr)
        return 1

    lines = [f".. Generated by scripts/pin_table.py from the final DEF of {args.run} (make pin_table). "
             "Do not edit.", ""]
    lines += [f"The die is {width:.3f} x {height:.3f} um. Positions are pin centres from the die's south-west "
              "corner, along the edge.", ""]
    lines += rst_table(rows) + [""]
    lines += ["Pin centres and the M7 reservation lie on these track grids, counted from the die's south-west "
              "corner:", ""]
    lines += rst_table(track_rows) + [""]
    lines += ["An instance keeps every grid above on the chip's tracks, with the chip's tracks at the same offsets "
              "from its origin, when its origin lies at:", ""]
    lines += rst_table(orientation_rows)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_table: {args.out}: {len(pins)} pins in {len(buses)} ports")
    for row in orientation_rows[1:]:
        print("pin_table: " + " | ".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
