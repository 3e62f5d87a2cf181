#!/usr/bin/env python3
import argparse
import bisect
import glob
import os
import re
import sys

from layout_common import CHECK_ERRORS, CheckError, Report, could_not_run, def_statements
from check_m7_reservation import read_def_vias, read_header, read_lef, read_rules, rotate, routing_shapes, shift, tokens

RESERVED_LAYER = "M7"
RESERVED_CUTS = {"V6", "V7"}
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M8"]
SUPPLY_LAYER = "M9"
# A pin may leave its layer unblocked this many pitches around it
PIN_CLEARANCE_PITCHES = 2


# LEF
def read_abstract(path):
    macro = {"name": None, "size": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro["name"] is not None:
                    raise CheckError(f"{path} holds more than one macro")
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [float(v) for v in words[1:] if re.fullmatch(r"-?[\d.]+", v)]
                if len(values) != 4 or layer is None:
                    raise CheckError(f"{path}: unreadable line: {line.strip()}")
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obs"].setdefault(layer, []).append(box)
                else:
                    raise CheckError(f"{path}: RECT outside a pin or the obstructions")
            elif words[0] == "POLYGON":
                raise CheckError(f"{path}: polygons are not read")
            elif words[0] == "END" and len(words) > 1 and section == "pin" and pin is not None \
                    and macro["pins"].get(words[1]) is pin:
                section = None
                pin = None
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
    if macro["name"] is None or macro["size"] is None:
        raise CheckError(f"{path} has no MACRO with a SIZE")
    return macro


# DEF
def read_def_pins(path, dbu, origin):
    """Each pin's (layer, box) shapes in um from the die's lower left corner."""
    pins = {}
    for words in def_statements(path, "PINS"):
        text = tokens(words)
        name = text[1].replace("\\", "")
        ports = []
        at = 2
        while at < len(text):
            if text[at] == "+" and text[at + 1] == "PORT":
                ports.append({"shapes": [], "place": None})
            elif text[at] == "+" and text[at + 1] == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "place": None})
                values = []
                stop = at + 3
                while stop < len(text) and text[stop] not in ("+", ";"):
                    if re.fullmatch(r"-?\d+", text[stop]) and text[stop - 1] not in ("MASK", "SPACING",
                                                                                      "DESIGNRULEWIDTH"):
                        values.append(int(text[stop]))
                    stop += 1
                ports[-1]["shapes"].append((text[at + 2], (min(values[0::2]), min(values[1::2]),
                                                           max(values[0::2]), max(values[1::2]))))
                at = stop
                continue
            elif text[at] == "+" and text[at + 1] in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"shapes": [], "place": None})
                ports[-1]["place"] = (int(text[at + 3]), int(text[at + 4]), text[at + 6])
            at += 1
        shapes = []
        for port in ports:
            if port["place"] is None:
                raise CheckError(f"DEF pin {name} is not placed")
            x, y, orient = port["place"]
            for layer, box in port["shapes"]:
                box = shift(rotate(box, orient), x - origin[0], y - origin[1])
                shapes.append((layer, tuple(v / dbu for v in box)))
        pins[name] = shapes
    return pins


# OTHER VIEWS
def liberty_pins(path):
    """Signal pin names and directions of the one cell of a Liberty file."""
    pins = {}
    cells = 0
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*(cell|bus|pin)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match and match[1] == "cell":
                cells += 1
                name = None
            elif match and match[1] == "bus":
                name = None
            elif match:
                name = match[2]
                pins[name] = None
            elif name and re.match(r"\s*direction\s*:", line) and pins[name] is None:
                pins[name] = line.split(":")[1].strip(" ;\n")
    if cells != 1:
        raise CheckError(f"{path} holds {cells} cells, not one")
    return pins


def netlist_ports(path, module):
    """Port bits and directions of one module of a Verilog netlist."""
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
                inside = True
            elif inside and re.match(r"\s*(endmodule|wire\b)", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if match:
                    direction, high, low, name = match.groups()
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"{path} declares no port of {module}")
    return ports


def supply_names(pins):
    return {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}


# GEOMETRY
def side_of(shapes, width, height, tolerance=1e-3):
    sides = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 <= tolerance:
            sides.add("west")
        if x2 >= width - tolerance:
            sides.add("east")
        if y1 <= tolerance:
            sides.add("south")
        if y2 >= height - tolerance:
            sides.add("north")
    if not sides:
        sides.add("over the die")
    return "/".join(sorted(sides))


def union_area(boxes, clip):
    """Area of the union of boxes within clip, by vertical slabs."""
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3])) for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    area = 0.0
    ordered = sorted(boxes)
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in ordered if b[0] < right and b[2] > left)
        covered = 0.0
        low = high = None
        for start, stop in spans:
            if high is None or start > high:
                if high is not None:
                    covered += high - low
                low, high = start, stop
            else:
                high = max(high, stop)
        if high is not None:
            covered += high - low
        area += covered * (right - left)
    return area


def same_box(first, second, tolerance=1e-3):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def main():
    parser = argparse.ArgumentParser(description="Hold the LEF abstract to the final DEF and the M7 reservation.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True, help="platform folder with the technology LEF")
    parser.add_argument("--lib", action="append", default=[], help="a timing model whose pins must be the LEF's")
    parser.add_argument("--netlist", action="append", default=[], help="a netlist whose ports must be the LEF's")
    args = parser.parse_args()

    report = Report()
    try:
        abstract = read_abstract(args.lef)
        header = read_header(args.def_path)
        dbu = header["dbu"]
        die = header["die"]
        width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
        technology = glob.glob(os.path.join(args.platform, "lef", "asap7_tech_*.lef"))
        if len(technology) != 1:
            raise CheckError("technology LEF not found")
        track_width, vias, _ = read_lef(technology, dbu)
        pitches = {}
        layer = None
        with open(technology[0]) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                    layer = words[1]
                elif layer and words[:1] == ["PITCH"]:
                    pitches[layer] = float(words[1])

        # SIZE
        size = abstract["size"]
        report.check("LEF size", abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
                     f"{size[0]} x {size[1]} um in the LEF, die {width} x {height} um in the DEF")

        # PINS
        def_pins = read_def_pins(args.def_path, dbu, die[:2])
        lef_pins = abstract["pins"]
        missing = sorted(set(def_pins) - set(lef_pins))
        extra = sorted(set(lef_pins) - set(def_pins))
        faults = []
        for name in sorted(set(def_pins) & set(lef_pins)):
            expected = def_pins[name]
            written = lef_pins[name]["shapes"]
            expected_layers = sorted({l for l, _ in expected})
            written_layers = sorted({l for l, _ in written})
            expected_side = side_of(expected, width, height)
            written_side = side_of(written, width, height)
            if written_layers != expected_layers:
                faults.append(f"{name} on {','.join(written_layers)}, DEF {','.join(expected_layers)}")
            elif written_side != expected_side:
                faults.append(f"{name} on the {written_side} edge, DEF {expected_side}")
            elif len(written) != len(expected) or not all(
                    any(l == m and same_box(b, c) for m, c in written) for l, b in expected):
                faults.append(f"{name} shapes differ from the DEF's")
        sides = {}
        for name, shapes in def_pins.items():
            key = f"{side_of(shapes, width, height)} {','.join(sorted({l for l, _ in shapes}))}"
            sides[key] = sides.get(key, 0) + 1
        detail = (f"{len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF "
                  f"({'; '.join(f'{count} {key}' for key, count in sorted(sides.items()))})")
        if missing:
            detail += f"; missing from the LEF: {', '.join(missing[:8])}"
        if extra:
            detail += f"; not in the DEF: {', '.join(extra[:8])}"
        if faults:
            detail += f"; {len(faults)} differ: {'; '.join(faults[:8])}"
        report.check("pins", not missing and not extra and not faults, detail)

        supply = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
        off_layer = [name for name, pin in supply.items() if {l for l, _ in pin["shapes"]} != {SUPPLY_LAYER}]
        report.check("supply pins", len(supply) == 2 and not off_layer,
                     ", ".join(f"{name} {len(pin['shapes'])} {SUPPLY_LAYER} straps" for name, pin in supply.items())
                     + (f"; not on {SUPPLY_LAYER} alone: {', '.join(off_layer)}" if off_layer else ""))

        # PORTS OF THE OTHER VIEWS
        signals = {name: pin["direction"].lower() for name, pin in lef_pins.items()
                   if pin["use"] not in ("POWER", "GROUND")}
        for kind, path, reader in ([("timing model", path, liberty_pins) for path in args.lib]
                                   + [("netlist", path, lambda p: netlist_ports(p, abstract["name"]))
                                      for path in args.netlist]):
            ports = {name: direction for name, direction in reader(path).items()
                     if name not in supply_names(lef_pins)}
            differ = sorted(name for name in set(ports) | set(signals) if ports.get(name) != signals.get(name))
            report.check(f"{kind} ports", not differ,
                         f"{os.path.basename(path)}: {len(ports)} signal ports, {len(signals)} in the LEF"
                         + (f"; {len(differ)} differ in name or direction: {', '.join(differ[:8])}" if differ else ""))

        # OBSTRUCTIONS OVER THE BLOCKED LAYERS
        die_box = (0.0, 0.0, width, height)
        open_layers = []
        for layer in BLOCKED_LAYERS:
            clearance = PIN_CLEARANCE_PITCHES * pitches[layer]
            allowed = [(b[0] - clearance, b[1] - clearance, b[2] + clearance, b[3] + clearance)
                       for pin in lef_pins.values() for l, b in pin["shapes"] if l == layer]
            covered = union_area(abstract["obs"].get(layer, []) + allowed, die_box)
            if covered < width * height * (1 - 1e-9):
                open_layers.append(f"{layer} leaves {width * height - covered:.3f} um2 open")
        report.check("obstructions", not open_layers,
                     f"{', '.join(BLOCKED_LAYERS)} blocked over the die but for {PIN_CLEARANCE_PITCHES} pitches "
                     f"around their pins" + (f"; {'; '.join(open_layers)}" if open_layers else ""))

        # M7 RESERVATION
        tracks = sorted(set(header["tracks"]))
        reserved = [(t - die[0]) / dbu for t in tracks[0::3]]
        half = track_width / 2 / dbu
        shapes = [(f"obstruction on {l}", b) for l, boxes in abstract["obs"].items()
                  if l == RESERVED_LAYER or l in RESERVED_CUTS for b in boxes]
        shapes += [(f"pin {name} on {l}", b) for name, pin in lef_pins.items() for l, b in pin["shapes"]
                   if l == RESERVED_LAYER or l in RESERVED_CUTS]
        hits = []
        blocked = set()
        for kind, box in shapes:
            first = bisect.bisect_right(reserved, box[0] - half + 1e-6)
            over = []
            for track in reserved[first:]:
                if track - half >= box[2] - 1e-6:
                    break
                over.append(track)
            blocked.update(over)
            if over and len(hits) < 8:
                hits.append(f"{kind} at x {box[0]:.3f} to {box[2]:.3f} um over {len(over)} reserved tracks "
                            f"from {over[0]:.3f} um")
        report.check(f"{RESERVED_LAYER} reservation in the LEF", not blocked,
                     f"{len(blocked)} of {len(reserved)} reserved tracks (every third of {len(tracks)}, "
                     f"x = {reserved[0]:.3f} + {3 * (tracks[1] - tracks[0]) / dbu:.3f}k um) under "
                     f"{len(shapes)} {RESERVED_LAYER}, {'/'.join(sorted(RESERVED_CUTS))} obstructions and pin shapes"
                     + (f"; {'; '.join(hits)}" if hits else ""))

        # M7 IN USE
        read_def_vias(args.def_path, vias)
        rules = read_rules(args.def_path)
        obstructions = abstract["obs"].get(RESERVED_LAYER, [])
        columns = {}
        for box in obstructions:
            columns.setdefault(box[0], []).append(box)
        starts = sorted(columns)
        widest = max((b[2] - b[0] for b in obstructions), default=0.0)
        used = 0
        uncovered = []
        for section, special in (("SPECIALNETS", True), ("NETS", False)):
            for words in def_statements(args.def_path, section):
                text = tokens(words)
                net_width = track_width
                if "NONDEFAULTRULE" in text:
                    net_width = rules.get(text[text.index("NONDEFAULTRULE") + 1], track_width)
                for kind, box in routing_shapes(text, vias, net_width, special):
                    if kind == "via cut":
                        continue
                    used += 1
                    x1, y1, x2, y2 = ((box[0] - die[0]) / dbu, (box[1] - die[1]) / dbu,
                                      (box[2] - die[0]) / dbu, (box[3] - die[1]) / dbu)
                    first = bisect.bisect_left(starts, x2 - widest - 1e-6)
                    last = bisect.bisect_right(starts, x1 + 1e-6)
                    inside = any(o[2] >= x2 - 1e-6 and o[1] <= y1 + 1e-6 and o[3] >= y2 - 1e-6
                                 for start in starts[first:last] for o in columns[start])
                    if not inside:
                        uncovered.append(f"{kind} of {text[1]} at ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f})")
        report.check(f"{RESERVED_LAYER} obstructions", not uncovered,
                     f"{used - len(uncovered)} of {used} {RESERVED_LAYER} shapes of the DEF lie inside the "
                     f"{len(obstructions)} obstructions" + (f"; {'; '.join(uncovered[:8])}" if uncovered else ""))
    except CHECK_ERRORS as error:
        return could_not_run(error)
    return report.verdict()


if __name__ == "__main__":
    sys.exit(main())
