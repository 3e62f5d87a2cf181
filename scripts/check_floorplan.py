#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib
from collections import defaultdict

from layout_common import CHECK_ERRORS, CheckError, Report, could_not_run, def_statements, plain, read_header

TARGET_UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 1.0
MACRO_HALO_UM = 1.08
MIN_ROW_UM = 14.0
CHAIN_COUNT = 16
CHAIN_CLOCKS = ["core_clk"] * 15 + ["ring_clk"]
SCAN_ENABLE_FANOUT = 64
SYNC_FIRST_STAGE = re.compile(r"(^|[./])meta(\$|\[|$)")
CONTEXT_MASTER = "fakeram_256x64"
RESIDUE_MASTER = "fakeram_256x128"
PLOAM_MASTER = "fakeram7_128x64"
WITHDRAWN = re.compile(r"256x256")

# Pin sides and layers by port name
PIN_RULES = [
    (re.compile(r"^in_"), "west", {"M4", "M6"}),
    (re.compile(r"^(pb|ploam)_"), "east", {"M4", "M6"}),
    (re.compile(r"^(bwm|dbru|ring_in|ring_out)_"), "north", {"M5"}),
    (re.compile(r"^(core_clk|ring_clk|core_rst_n|ring_rst_n)$"), "north", {"M5"}),
    (re.compile(r"^scan_"), "south", {"M5"}),
]
CLOCK_PINS = {"core_clk", "ring_clk", "core_rst_n", "ring_rst_n"}


# LEF

def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": None, "class": "", "outputs": set()}
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not pin:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    cells[name]["outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


# DEF

def read_def(path):
    header = read_header(path)
    layout = {"dbu": header["dbu"], "die": header["die"], "rows": header["rows"],
              "tracks": {key: grids[-1] for key, grids in header["tracks"].items()},
              "components": {}, "pins": {}, "blockages": [], "vias": {}, "special": [], "nets": {}}

    for words in def_statements(path, "COMPONENTS"):
        name, master = plain(words[1]), words[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        layout["components"][name] = (master, place)

    for words in def_statements(path, "PINS"):
        name = plain(words[1])
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]), int(words[at + 3]))
        special = "SPECIAL" in words
        layout["pins"][name] = {"layers": layers, "place": place, "special": special}

    try:
        for words in def_statements(path, "BLOCKAGES"):
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            kind = "routing" if "LAYER" in words else "placement"
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            density = None
            if "PARTIAL" in words:
                density = float(words[words.index("PARTIAL") + 1])
            box = tuple(numbers[-4:])
            layout["blockages"].append({"kind": kind, "layer": layer, "box": box, "density": density})
    except CheckError:
        pass

    try:
        for words in def_statements(path, "VIAS"):
            rects = []
            for i, word in enumerate(words):
                if word == "RECT":
                    rects.append((words[i + 1], tuple(int(words[i + k]) for k in (3, 4, 7, 8))))
            layout["vias"][words[1]] = rects
    except CheckError:
        pass
    return layout


def read_special_shapes(path, layout):
    """M7 shapes of the supply nets, with the vias expanded."""
    shapes = []
    for words in def_statements(path, "SPECIALNETS"):
        net = words[1]
        text = " ".join(words)
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
            parts = segment.split()
            layer, width = parts[0], int(parts[1])
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", segment)
            tail = segment.split(")")[-1].split()
            via = tail[0] if tail and tail[0] not in (";", "+") else None
            coordinates = []
            for x, y in points:
                last = coordinates[-1] if coordinates else (0, 0)
                coordinates.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if via and coordinates:
                x, y = coordinates[-1]
                for via_layer, (x1, y1, x2, y2) in layout["vias"].get(via, []):
                    if via_layer == "M7":
                        shapes.append((net, "via", (x + x1, y + y1, x + x2, y + y2)))
            elif layer == "M7" and len(coordinates) == 2:
                (xa, ya), (xb, yb) = coordinates
                half = width // 2
                shapes.append((net, "wire", (min(xa, xb) - half, min(ya, yb) - half,
                                             max(xa, xb) + half, max(ya, yb) + half)))
    return shapes


def read_nets(path):
    nets = {}
    for words in def_statements(path, "NETS"):
        pins = []
        i = 2
        while i < len(words) and words[i] != "+" and words[i] != ";":
            if words[i] == "(":
                pins.append((plain(words[i + 1]), words[i + 2]))
                i += 4
            else:
                i += 1
        nets[plain(words[1])] = pins
    return nets


# CHECKS

def area_of(layout, cells, predicate):
    total = 0.0
    for master, _ in layout["components"].values():
        cell = cells.get(master)
        if cell is None:
            raise CheckError(f"no LEF for {master}")
        if predicate(master, cell):
            width, height = cell["size"]
            total += width * height
    return total


def core_box(layout):
    rows = layout["rows"]
    if not rows:
        raise CheckError("no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 270)


def check_utilization(report, floorplan, placed, cells):
    dbu = floorplan["dbu"]
    left, bottom, right, top = core_box(floorplan)
    core = (right - left) * (top - bottom) / dbu / dbu
    def is_macro(master, cell):
        return cell["class"].startswith("BLOCK")
    def is_logic(master, cell):
        return not is_macro(master, cell) and "WELLTAP" not in cell["class"]
    used = area_of(floorplan, cells, is_macro) + area_of(floorplan, cells, is_logic)
    utilization = 100.0 * used / core
    report.check("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% of a {core:.0f} um2 core at the floorplan "
                 f"(target {TARGET_UTILIZATION}% +-{UTILIZATION_TOLERANCE})")
    placed_used = area_of(placed, cells, is_macro) + area_of(placed, cells, is_logic)
    print(f"INFO utilization after placement: {100.0 * placed_used / core:.2f}%")
    width = (right - left) / dbu
    height = (top - bottom) / dbu
    report.check("aspect", abs(width / height - 1.6) <= 0.03,
                 f"core {width:.3f} x {height:.3f} um, {width / height:.3f}:1, long side east-west")


def macro_boxes(layout, cells):
    boxes = {}
    for name, (master, place) in layout["components"].items():
        cell = cells[master]
        if not cell["class"].startswith("BLOCK"):
            continue
        if place is None:
            raise CheckError(f"macro {name} is not placed")
        x, y, orient = place
        width, height = cell["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        dbu = layout["dbu"]
        boxes[name] = (master, orient, (x, y, x + round(width * dbu), y + round(height * dbu)))
    return boxes


def check_macros(report, layout, cells, memory_masters):
    boxes = macro_boxes(layout, cells)
    dbu = layout["dbu"]
    by_master = defaultdict(list)
    for name, (master, orient, box) in boxes.items():
        by_master[master].append((name, orient, box))
    masters = set(by_master)
    report.check("macro list", masters <= set(memory_masters) and not any(WITHDRAWN.search(m) for m in masters),
                 f"masters {sorted(masters)} against the memory list {sorted(memory_masters)}")

    contexts = sorted(by_master.get(CONTEXT_MASTER, []))
    residues = sorted(by_master.get(RESIDUE_MASTER, []))
    ploams = by_master.get(PLOAM_MASTER, [])
    banks = defaultdict(dict)
    for name, orient, box in residues:
        match = re.match(r"^(.*)_(lo|hi)([./].*)?$", name)
        if not match:
            report.check("residue names", False, f"{name} is not a lo or hi half")
            continue
        banks[match.group(1)][match.group(2)] = (name, orient, box)
    report.check("macro count", len(contexts) == len(banks) and len(residues) == 2 * len(banks)
                 and len(ploams) == 1 and len(banks) >= 2,
                 f"{len(contexts)} context, {len(residues)} residue in {len(banks)} banks, {len(ploams)} PLOAMu")

    left, bottom, right, top = core_box(layout)
    die = layout["die"]
    faults = []
    for bank, halves in sorted(banks.items()):
        if set(halves) != {"lo", "hi"}:
            faults.append(f"{bank} lacks a half")
            continue
        lower, upper = halves["lo"], halves["hi"]
        if lower[1] != "FN" or upper[1] != "N":
            faults.append(f"{bank} is {lower[1]}/{upper[1]}, not MY/R0 face to face")
        channel = (upper[2][0] - lower[2][2]) / dbu
        if not 8.0 <= channel <= 14.0:
            faults.append(f"{bank} pin channel {channel:.2f} um")
        for name, _, box in (lower, upper):
            if box[1] != bottom:
                faults.append(f"{name} is not on the south edge")
    for name, orient, box in contexts:
        if orient != "N":
            faults.append(f"{name} is {orient}, pins not facing west")
    if contexts:
        column = {box[0] for _, _, box in contexts}
        stack = sorted(box[1] for _, _, box in contexts)
        if len(column) != 1 or stack[0] != bottom:
            faults.append("context macros are not one column on the south edge")
    row = [box for _, _, box in contexts + residues]
    if row and (min(b[0] for b in row) + max(b[2] for b in row)) / 2 < (die[0] + die[2]) / 2:
        faults.append("the reassembly row is not in the east half")
    pairs = [box for _, _, box in residues]
    for name, orient, box in ploams:
        if orient != "N" or right - box[2] > 0.5 * dbu:
            faults.append(f"{name} is not on the east edge with pins facing west")
        if pairs and box[1] < max(b[3] for b in pairs):
            faults.append(f"{name} is not north of the residue pairs")
    names = sorted(boxes)
    for i, first in enumerate(names):
        a = boxes[first][2]
        if a[0] < left or a[1] < bottom or a[2] > right or a[3] > top:
            faults.append(f"{first} leaves the core")
        if a[1] % round(0.048 * dbu) or a[0] % round(0.054 * dbu):
            faults.append(f"{first} is off the site and M4 track grid")
        for second in names[i + 1:]:
            b = boxes[second][2]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append(f"{first} overlaps {second}")
    report.check("macro placement", not faults, "; ".join(faults) or
                 f"{len(banks)} face-to-face residue pairs, context column, PLOAMu on the east edge")
    return boxes


def check_keepouts(report, floorplan, placed, cells):
    dbu = placed["dbu"]
    boxes = macro_boxes(placed, cells)
    halo = round(MACRO_HALO_UM * dbu) - 1
    near = []
    for x1, y, x2 in placed["rows"]:
        for name, (_, _, box) in boxes.items():
            if x1 < box[2] + halo and box[0] - halo < x2 and y < box[3] + halo and box[1] - halo < y + 270:
                near.append(name)
    report.check("macro halos", not near, f"{len(near)} rows inside a {MACRO_HALO_UM} um halo"
                 + (f", first by {near[0]}" if near else ""))
    short = [r for r in placed["rows"] if (r[2] - r[0]) < MIN_ROW_UM * dbu]
    report.check("short rows", not short, f"{len(short)} row pieces under {MIN_ROW_UM} um, which would get no tap")

    steering = [b for b in floorplan["blockages"] if b["kind"] == "placement" and b["density"]]
    banks = sum(1 for m, _, _ in boxes.values() if m == CONTEXT_MASTER)
    report.check("pin face keep-outs", len(steering) >= banks + 2,
                 f"{len(steering)} partial placement blockages at macro pin faces in the floorplan "
                 f"(at least {banks + 2})")


def pin_side(place, die):
    x, y = place
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, layout):
    die = layout["die"]
    dbu = layout["dbu"]
    faults = []
    checked = 0
    for name, pin in sorted(layout["pins"].items()):
        if pin["special"]:
            if set(pin["layers"]) != {"M9"}:
                faults.append(f"supply pin {name} on {sorted(set(pin['layers']))}")
            continue
        if pin["place"] is None:
            faults.append(f"{name} is not placed")
            continue
        rule = next((r for r in PIN_RULES if r[0].search(name)), None)
        if rule is None:
            faults.append(f"{name} has no side")
            continue
        _, side, layers = rule
        found = pin_side(pin["place"], die)
        if found != side:
            faults.append(f"{name} on the {found} edge, not {side}")
        if not set(pin["layers"]) <= layers:
            faults.append(f"{name} on {pin['layers']}, not {sorted(layers)}")
        if name in CLOCK_PINS:
            middle = (die[0] + die[2]) / 2
            if abs(pin["place"][0] - middle) > 0.1 * (die[2] - die[0]):
                faults.append(f"{name} is not at the middle of the north edge")
        checked += 1
    data = [(int(m.group(1)), pin["place"][1]) for name, pin in layout["pins"].items()
            if (m := re.fullmatch(r"in_data\[(\d+)\]", name)) and pin["place"]]
    data.sort()
    if data and any(b[1] <= a[1] for a, b in zip(data, data[1:])):
        faults.append("in_data is not in byte-lane order (bit 255 north, bit 0 south)")
    report.check("pin sides", not faults and checked > 0,
                 "; ".join(faults[:8]) + (f" and {len(faults) - 8} more" if len(faults) > 8 else "")
                 if faults else f"{checked} signal pins on their edges and layers, supply on M9")


def check_reservation(report, layout, shapes):
    grid = layout["tracks"].get(("M7", "X"))
    if grid is None:
        raise CheckError("no M7 track grid")
    start, count, step = grid
    die = layout["die"]
    reserved = [start + k * step for k in range(0, count, 3)]
    blockages = {}
    for blockage in layout["blockages"]:
        if blockage["kind"] == "routing" and blockage["layer"] == "M7":
            x1, y1, x2, y2 = blockage["box"]
            blockages[(x1 + x2) // 2] = (x1, y1, x2, y2)
    missing = [x for x in reserved if x not in blockages
               or blockages[x][1] > die[1] or blockages[x][3] < die[3]
               or blockages[x][0] > x - 16 or blockages[x][2] < x + 16]
    report.check("M7 reservation", not missing and len(reserved) > 0,
                 f"{len(reserved) - len(missing)} of {len(reserved)} reserved tracks (every third of {count}) "
                 "blocked over the whole die")
    wires = [s for s in shapes if s[1] == "wire"]
    crossing = 0
    for _, _, (x1, _, x2, _) in shapes:
        first = max(0, (x1 - start + step - 1) // step)
        for k in range(first, count):
            track = start + k * step
            if track - 16 >= x2:
                break
            if k % 3 == 0 and track + 16 > x1:
                crossing += 1
                break
    report.check("M7 supply", not wires and crossing == 0,
                 f"{len(shapes)} M7 via pads of the M6 to M8 stacks, {crossing} on reserved tracks, "
                 f"{len(wires)} M7 supply wires")


def check_scan(report, layout, nets, chain_path, cells):
    chains = []
    with open(chain_path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[3], "in": words[5],
                               "out": words[7], "length": int(words[9]), "flops": []})
            elif chains:
                chains[-1]["flops"].append(line.strip())
            else:
                raise CheckError(f"{chain_path}: flop before any chain")
    faults = []
    if len(chains) != CHAIN_COUNT:
        faults.append(f"{len(chains)} chains, not {CHAIN_COUNT}")
    for index, chain in enumerate(chains):
        if chain["index"] != index or chain["clock"] != CHAIN_CLOCKS[index] \
                or chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            faults.append(f"chain {index} is {chain['clock']} on {chain['in']}/{chain['out']}")
        if chain["length"] != len(chain["flops"]) or not chain["flops"]:
            faults.append(f"chain {index} lists {len(chain['flops'])} flops for length {chain['length']}")
        if any(SYNC_FIRST_STAGE.search(flop) for flop in chain["flops"]):
            faults.append(f"chain {index} holds a synchronizer first stage")
        if chain["flops"] and SYNC_FIRST_STAGE.search(chain["flops"][-1]):
            faults.append(f"chain {index} ends on a synchronizer first stage")
    core = [len(c["flops"]) for c in chains if c["clock"] == "core_clk"]
    if core and max(core) - min(core) > 2:
        faults.append(f"core chains range from {min(core)} to {max(core)} flops")

    scan_flops = {name for name, (master, _) in layout["components"].items() if master.startswith("SDFH")}
    listed = [flop for chain in chains for flop in chain["flops"]]
    if len(listed) != len(set(listed)) or set(listed) != scan_flops:
        faults.append(f"chains list {len(set(listed))} flops, the layout has {len(scan_flops)} scan flops")

    # Connectivity: scan in, QN to SI along the chain, and scan out, through
    # any repeaters that repair put on a link.
    net_of = {}
    loads_of = defaultdict(set)
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            master = layout["components"].get(inst, (None,))[0]
            if inst == "PIN" or pin not in cells.get(master, {"outputs": set()})["outputs"]:
                loads_of[net].add((inst, pin))

    def repeater(inst):
        return re.match(r"(BUF|INV|HB|CKINV)", layout["components"].get(inst, ("",))[0])

    def reaches(net, target, depth=16):
        if net is None or depth == 0:
            return False
        for load in loads_of.get(net, ()):
            if load == target:
                return True
            inst = load[0]
            if inst != "PIN" and repeater(inst):
                master = layout["components"][inst][0]
                if any(reaches(net_of.get((inst, out)), target, depth - 1) for out in cells[master]["outputs"]):
                    return True
        return False

    broken = 0
    for chain in chains:
        previous = ("PIN", chain["in"])
        for flop in chain["flops"]:
            if not reaches(net_of.get(previous), (flop, "SI")):
                broken += 1
            previous = (flop, "QN")
        if not reaches(net_of.get(previous), ("PIN", chain["out"])):
            broken += 1
    if broken:
        faults.append(f"{broken} chain links are not wired as listed")
    report.check("scan chains", not faults, "; ".join(faults[:6]) or
                 f"{len(chains)} chains ({', '.join(str(len(c['flops'])) for c in chains)} flops), "
                 "wired as listed, no synchronizer first stage")

    # scan_en reaches every scan flop through a buffer tree.
    root = net_of.get(("PIN", "scan_en"))
    reached = set()
    widest = 0
    pending = [root] if root else []
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = loads_of.get(net, set())
        widest = max(widest, len(loads))
        for inst, pin in loads:
            master = layout["components"].get(inst, ("",))[0]
            if master.startswith("SDFH") and pin == "SE":
                reached.add(inst)
            elif repeater(inst):
                outputs = [net_of.get((inst, p)) for p in cells[master]["outputs"]]
                pending.extend(n for n in outputs if n)
    report.check("scan enable tree", root is not None and reached == scan_flops and widest <= SCAN_ENABLE_FANOUT,
                 f"scan_en reaches {len(reached)} of {len(scan_flops)} scan flops, "
                 f"at most {widest} loads on one net (limit {SCAN_ENABLE_FANOUT})")


def check_layers(report, setup_path, limits_path):
    with open(setup_path) as handle:
        text = handle.read()
    found = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    top = limits.get("routing", {}).get("top_layer")
    report.check("routing layers", bool(found) and found.group(1) == "M1" and found.group(2) == top,
                 f"flow signals on {found.group(1) + '-' + found.group(2) if found else 'no layers'}, "
                 f"limit top layer {top}")


def main():
    parser = argparse.ArgumentParser(
        description="Hold the placed layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--results", help="flow results folder with the DEFs and scan_chains.txt")
    parser.add_argument("--floorplan-def", help="default: RESULTS/2_1_floorplan.def")
    parser.add_argument("--def", dest="placed_def", help="default: RESULTS/3_place.def")
    parser.add_argument("--chains", help="default: RESULTS/scan_chains.txt")
    parser.add_argument("--memory-list", help="Tcl memory list; its .lef paths are read")
    parser.add_argument("--platform", help="platform folder with the cell LEFs")
    parser.add_argument("--setup", default="flow/setup.tcl")
    parser.add_argument("--limits", default="signoff/xgtc_rx.limits.toml")
    parser.add_argument("--only", type=lambda text: text.split(","),
                        help="comma-separated groups (pins, macros) to run alone on the DEF of --def, "
                             "such as a final DEF; macros needs --memory-list and --platform")
    args = parser.parse_args()

    report = Report()
    try:
        placed_path = args.placed_def or os.path.join(args.results, "3_place.def")
        groups = args.only or []
        unknown = set(groups) - {"pins", "macros"}
        if unknown:
            raise CheckError(f"no group {', '.join(sorted(unknown))}; --only takes pins and macros")
        if groups != ["pins"]:
            with open(args.memory_list) as handle:
                memory_text = handle.read()
            memory_lefs = re.findall(r"[^\s{}\"]+\.lef\b", memory_text)
            memory_masters = [os.path.basename(p)[:-4] for p in memory_lefs]
            cell_lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
            if not memory_lefs or not cell_lefs:
                raise CheckError("no memory or cell LEFs found")
            cells = read_lef_cells(cell_lefs + memory_lefs)
        if groups:
            layout = read_def(placed_path)
            if "macros" in groups:
                check_macros(report, layout, cells, memory_masters)
            if "pins" in groups:
                check_pins(report, layout)
        else:
            floorplan = read_def(args.floorplan_def or os.path.join(args.results, "2_1_floorplan.def"))
            placed = read_def(placed_path)
            nets = read_nets(placed_path)
            shapes = read_special_shapes(placed_path, placed)
            check_utilization(report, floorplan, placed, cells)
            check_macros(report, placed, cells, memory_masters)
            check_keepouts(report, floorplan, placed, cells)
            check_pins(report, placed)
            check_reservation(report, placed, shapes)
            check_scan(report, placed, nets, args.chains or os.path.join(args.results, "scan_chains.txt"), cells)
            check_layers(report, args.setup, args.limits)
    except CHECK_ERRORS as error:
        return could_not_run(error)
    return report.verdict()


if __name__ == "__main__":
    sys.exit(main())
