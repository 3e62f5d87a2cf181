#!/usr/bin/env python3
import argparse
import bisect
import glob
import os
import re
import sys

from check_floorplan import CheckError, Report, def_statements

LAYER = "M7"
CUT_LAYERS = {"V6", "V7"}
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r"[()]|[^\s()]+")


def tokens(words):
    return TOKEN.findall(" ".join(words))


def number(word):
    return int(round(float(word)))


def points(text, start, stop):
    """Integer coordinates inside the parentheses of text[start:stop]."""
    values = []
    inside = False
    for word in text[start:stop]:
        if word in ("(", ")"):
            inside = word == "("
        elif inside:
            values.append(int(word))
    return values


def bounding(values):
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


# GEOMETRY
def rotate(box, orient):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    (ax, ay), (bx, by) = (turn(x, y) for x, y in corners)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def shift(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# LEF
def read_lef(paths, dbu):
    """M7 width, via shapes and the M7 shapes of each macro, in DEF units."""
    width = None
    vias = {}
    masters = {}
    for path in paths:
        with open(path) as handle:
            words = handle.read().replace(";", " ; ").split()
        index = 0
        block = None
        name = None
        layer = None
        while index < len(words):
            word = words[index]
            if block is None and word in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"):
                block, name, layer = word, words[index + 1], None
                if block == "VIA":
                    vias[name] = []
                elif block == "MACRO":
                    masters[name] = {"size": None, "shapes": []}
                index += 1
            elif block is None and word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                block = name = word
            elif block is not None and word == "END" and index + 1 < len(words) and words[index + 1] == name:
                block = None
                index += 1
            elif block == "LAYER" and name == LAYER and word == "WIDTH" and width is None:
                width = number(float(words[index + 1]) * dbu)
            elif block in ("VIA", "MACRO") and word == "LAYER":
                layer = words[index + 1]
            elif block == "MACRO" and word == "SIZE":
                masters[name]["size"] = (float(words[index + 1]) * dbu, float(words[index + 3]) * dbu)
            elif block in ("VIA", "MACRO") and word in ("RECT", "POLYGON") and (block == "VIA" or layer in CUT_LAYERS | {LAYER}):
                start = index + 1
                if words[start] == "MASK":
                    start += 2
                stop = words.index(";", start)
                values = [float(v) * dbu for v in words[start:stop]]
                xs, ys = values[0::2], values[1::2]
                box = tuple(number(v) for v in (min(xs), min(ys), max(xs), max(ys)))
                if block == "VIA":
                    vias[name].append((layer, box))
                else:
                    masters[name]["shapes"].append((layer, box))
            index += 1
    if width is None:
        raise CheckError(f"no {LAYER} width in the LEFs")
    return width, vias, {name: master for name, master in masters.items() if master["shapes"]}


# DEF
def read_header(path):
    header = {"tracks": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                header["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                header["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[0] == "TRACKS" and words[1] == "X" and words[words.index("LAYER") + 1:][:1] == [LAYER]:
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                header["tracks"].extend(start + k * step for k in range(count))
            elif words[0] == "COMPONENTS":
                break
    if "dbu" not in header or "die" not in header:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    if not header["tracks"]:
        raise CheckError(f"{path} has no TRACKS X for {LAYER}")
    return header


def read_def_vias(path, vias):
    """Add the VIAS section's vias, fixed or generated by a rule."""
    try:
        statements = list(def_statements(path, "VIAS"))
    except CheckError:
        return
    for words in statements:
        name = words[1]
        shapes = []
        text = tokens(words[2:])
        if "VIARULE" in text:
            values = {}
            for key, size in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4),
                              ("ROWCOL", 2), ("ORIGIN", 2), ("OFFSET", 4)):
                if key in text:
                    at = text.index(key)
                    values[key] = text[at + 1:at + 1 + size]
            bottom, cut, top = values["LAYERS"]
            cut_x, cut_y = (int(v) for v in values["CUTSIZE"])
            space_x, space_y = (int(v) for v in values.get("CUTSPACING", ["0", "0"]))
            rows, columns = (int(v) for v in values.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(v) for v in values.get("ORIGIN", ["0", "0"]))
            enclosure = [int(v) for v in values["ENCLOSURE"]]
            offset = [int(v) for v in values.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, (enclose_x, enclose_y), (offset_x, offset_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4]),
                    (cut, (0, 0), (0, 0))):
                box = (-half_x - enclose_x, -half_y - enclose_y, half_x + enclose_x, half_y + enclose_y)
                shapes.append((layer, tuple(number(v) for v in shift(box, origin_x + offset_x, origin_y + offset_y))))
        else:
            for at, word in enumerate(text):
                if word in ("RECT", "POLYGON"):
                    layer = text[at + 1]
                    stop = at + 2
                    while stop < len(text) and text[stop] not in ("+", ";"):
                        stop += 1
                    shapes.append((layer, bounding(points(text, at + 2, stop))))
        vias[name] = shapes


def read_rules(path):
    """M7 widths of the DEF's non-default rules."""
    widths = {}
    try:
        statements = list(def_statements(path, "NONDEFAULTRULES"))
    except CheckError:
        return widths
    for words in statements:
        text = tokens(words)
        for at, word in enumerate(text):
            if word == "LAYER" and text[at + 1] == LAYER and text[at + 2] == "WIDTH":
                widths[text[1]] = int(text[at + 3])
    return widths


def routing_shapes(text, vias, default_width, special):
    """(kind, box) of every M7 wire, via landing and rectangle in one NETS or SPECIALNETS statement."""
    shapes = []
    layer = None
    width = default_width
    previous = None
    mode = None
    at = 0
    while at < len(text):
        word = text[at]
        if word in ("+", "NEW"):
            keyword = text[at + 1] if word == "+" else "NEW"
            if mode == "route" and keyword in ("SHAPE", "STYLE", "MASK"):
                at += 3
            elif word == "NEW" or keyword in ROUTING_KEYWORDS:
                mode = "route"
                at += 1 if word == "NEW" else 2
                layer = text[at]
                if special:
                    at += 1
                    width = int(text[at])
                at += 1
                previous = None
            elif keyword in ("RECT", "POLYGON") and special:
                layer = text[at + 2]
                stop = at + 3
                while text[stop] not in ("+", ";", "NEW"):
                    stop += 1
                if layer in CUT_LAYERS | {LAYER}:
                    shapes.append(("special shape", bounding(points(text, at + 3, stop))))
                mode = None
                at = stop
                continue
            elif keyword == "VIA" and special:
                name = text[at + 2]
                orient = "N"
                at += 3
                if text[at] in ORIENTS:
                    orient = text[at]
                    at += 1
                while text[at] == "(":
                    x, y = int(text[at + 1]), int(text[at + 2])
                    shapes.extend(via_shapes(vias, name, orient, x, y))
                    at += 4
                mode = None
                continue
            else:
                mode = None
                at += 2
            continue
        if mode != "route":
            at += 1
            continue
        if word in ("SHAPE", "STYLE", "TAPERRULE", "MASK"):
            at += 2
        elif word == "TAPER":
            width = default_width
            at += 1
        elif word == "(":
            close = text.index(")", at)
            values = text[at + 1:close]
            x = previous[0] if values[0] == "*" and previous else int(values[0])
            y = previous[1] if values[1] == "*" and previous else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            point = (x, y, extension)
            if previous and layer == LAYER:
                shapes.append(("special wire" if special else "wire", wire_box(previous, point, width)))
            previous = point
            at = close + 1
        elif word == "RECT":
            close = text.index(")", at)
            dx1, dy1, dx2, dy2 = (int(v) for v in text[at + 2:close])
            if layer == LAYER and previous:
                shapes.append(("patch", shift((dx1, dy1, dx2, dy2), previous[0], previous[1])))
            at = close + 1
        elif word == "VIRTUAL":
            close = text.index(")", at)
            previous = (int(text[at + 2]), int(text[at + 3]), width // 2)
            at = close + 1
        elif word == ";":
            at += 1
        else:
            name = word
            orient = "N"
            at += 1
            if at < len(text) and text[at] in ORIENTS:
                orient = text[at]
                at += 1
            if previous is None:
                raise CheckError(f"via {name} without a point")
            array = (1, 1, 0, 0)
            if at < len(text) and text[at] == "DO":
                array = (int(text[at + 1]), int(text[at + 3]), int(text[at + 5]), int(text[at + 6]))
                at += 7
            for column in range(array[0]):
                for row in range(array[1]):
                    shapes.extend(via_shapes(vias, name, orient, previous[0] + column * array[2],
                                             previous[1] + row * array[3]))
            metals = {l for l, _ in vias[name] if l.startswith("M")}
            if layer in metals and len(metals) == 2:
                layer = (metals - {layer}).pop()
    return shapes


def via_shapes(vias, name, orient, x, y):
    if name not in vias:
        raise CheckError(f"via {name} is defined neither in the LEFs nor in the DEF")
    return [("via landing" if layer == LAYER else "via cut", shift(rotate(box, orient), x, y))
            for layer, box in vias[name] if layer == LAYER or layer in CUT_LAYERS]


def wire_box(start, end, width):
    (xa, ya, ea), (xb, yb, eb) = start, end
    half = width // 2
    if xa == xb:
        low, high = (ya, ea), (yb, eb)
        if yb < ya:
            low, high = high, low
        return (xa - half, low[0] - low[1], xa + half, high[0] + high[1])
    low, high = (xa, ea), (xb, eb)
    if xb < xa:
        low, high = high, low
    return (low[0] - low[1], ya - half, high[0] + high[1], ya + half)


def pin_shapes(path):
    shapes = []
    for words in def_statements(path, "PINS"):
        text = tokens(words)
        place = None
        ports = []
        at = 0
        while at < len(text):
            if text[at] == "PORT":
                ports.append({"boxes": [], "place": None})
            elif text[at] in ("LAYER", "POLYGON") and text[at - 1] == "+":
                layer = text[at + 1]
                stop = at + 2
                while text[stop] not in ("+", ";"):
                    stop += 1
                if not ports:
                    ports.append({"boxes": [], "place": None})
                if layer in CUT_LAYERS | {LAYER}:
                    ports[-1]["boxes"].append(bounding(points(text, at + 2, stop)))
                at = stop
                continue
            elif text[at] in ("PLACED", "FIXED", "COVER") and text[at - 1] == "+":
                place = (int(text[at + 2]), int(text[at + 3]), text[at + 5])
                if ports:
                    ports[-1]["place"] = place
            at += 1
        for port in ports:
            where = port["place"] or place
            for box in port["boxes"]:
                if where is None:
                    raise CheckError(f"pin {text[1]} has an {LAYER} shape and no placement")
                shapes.append(("pin", shift(rotate(box, where[2]), where[0], where[1])))
    return shapes


def cell_shapes(path, masters):
    shapes = []
    if not masters:
        return shapes
    for words in def_statements(path, "COMPONENTS"):
        master = masters.get(words[2])
        if master is None:
            continue
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        if place is None:
            raise CheckError(f"{words[1]} has {LAYER} shapes and is not placed")
        width, height = master["size"]
        outline = rotate((0, 0, number(width), number(height)), place[2])
        for layer, box in master["shapes"]:
            turned = rotate(box, place[2])
            shapes.append(("cell shape", shift(turned, place[0] - outline[0], place[1] - outline[1])))
    return shapes


def reserved_blockages(path, header, reserved, half):
    covered = set()
    die = header["die"]
    for words in def_statements(path, "BLOCKAGES"):
        text = tokens(words)
        if "LAYER" not in text or text[text.index("LAYER") + 1] != LAYER:
            continue
        values = points(text, 0, len(text))
        for corner in range(0, len(values) - 3, 4):
            x1, y1, x2, y2 = bounding(values[corner:corner + 4])
            if y1 > die[1] or y2 < die[3]:
                continue
            first = bisect.bisect_left(reserved, x1 + half)
            for track in reserved[first:]:
                if track + half > x2:
                    break
                covered.add(track)
    return covered


def main():
    parser = argparse.ArgumentParser(description=f"Hold every third {LAYER} track of a DEF free of any {LAYER} shape.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True, help="platform folder with the technology and cell LEFs")
    parser.add_argument("--memory-list", required=True, help="Tcl memory list; its .lef paths are read")
    args = parser.parse_args()

    report = Report()
    try:
        header = read_header(args.def_path)
        dbu = header["dbu"]
        with open(args.memory_list) as handle:
            memory_lefs = re.findall(r"[^\s{}\"]+\.lef\b", handle.read())
        technology = glob.glob(os.path.join(args.platform, "lef", "asap7_tech_*.lef"))
        cell_lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        if len(technology) != 1 or not cell_lefs or not memory_lefs:
            raise CheckError("technology, cell or memory LEFs not found")
        width, vias, masters = read_lef(technology + cell_lefs + memory_lefs, dbu)
        read_def_vias(args.def_path, vias)
        rules = read_rules(args.def_path)
        half = width // 2

        # Reserved tracks
        tracks = sorted(set(header["tracks"]))
        reserved = tracks[0::3]
        covered = reserved_blockages(args.def_path, header, reserved, half)
        report.check("reservation blockages", len(covered) == len(reserved),
                     f"{len(covered)} of {len(reserved)} reserved tracks (every third of {len(tracks)} "
                     f"{LAYER} tracks, x = {reserved[0]} + {3 * (tracks[1] - tracks[0])}k) have a routing "
                     f"blockage over the whole die height")

        # Shapes
        shapes = []
        counts = {}
        # A statement that names neither the layer nor a via that reaches it has no shape on it.
        relevant = {LAYER} | {name for name, parts in vias.items()
                              if any(layer == LAYER or layer in CUT_LAYERS for layer, _ in parts)}
        for section, special in (("SPECIALNETS", True), ("NETS", False)):
            read = 0
            for words in def_statements(args.def_path, section):
                read += 1
                if relevant.isdisjoint(words) and not any("(" in word and word != "(" for word in words):
                    continue
                text = tokens(words)
                net_width = width
                if "NONDEFAULTRULE" in text:
                    rule = text[text.index("NONDEFAULTRULE") + 1]
                    net_width = rules.get(rule, width)
                for kind, box in routing_shapes(text, vias, net_width, special):
                    shapes.append((text[1], kind, box))
            counts[section] = read
        for kind, box in pin_shapes(args.def_path):
            shapes.append(("pin", kind, box))
        for kind, box in cell_shapes(args.def_path, masters):
            shapes.append(("cell", kind, box))

        hits = []
        for net, kind, box in shapes:
            first = bisect.bisect_right(reserved, box[0] - half)
            if first < len(reserved) and reserved[first] - half < box[2]:
                hits.append(f"{kind} of {net} at x {box[0] / dbu:.3f} to {box[2] / dbu:.3f} um "
                            f"over the track at {reserved[first] / dbu:.3f} um")
        kinds = {}
        for _, kind, _ in shapes:
            kinds[kind] = kinds.get(kind, 0) + 1
        if not shapes:
            raise CheckError(f"no {LAYER} shape found, not even the supply's via pads")
        report.check(f"{LAYER} reservation", not hits,
                     f"{len(hits)} of {len(shapes)} {LAYER} and via shapes on a reserved track "
                     f"({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}; "
                     f"{counts['NETS']} nets and {counts['SPECIALNETS']} special nets read)"
                     + ("; " + "; ".join(hits[:8]) if hits else ""))
    except (CheckError, OSError, KeyError, ValueError, IndexError, TypeError, StopIteration) as error:
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        return 1
    if report.failed:
        print(f"{report.failed} checks failed")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
