import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    layout = db.Layout()
    layout.read(args.def_path, options)
    top_cells = list(layout.each_top_cell())
    if len(top_cells) != 1:
        print(f"FAIL merge: {len(top_cells)} top cells after reading {args.def_path}")
        return 1
    top = layout.cell(top_cells[0])

    # ABSTRACTS OUT, LAYOUTS IN
    # Cells named like a LEF macro hold only the abstract. They are emptied and
    # filled again from the cell libraries, which merge into them by name.
    macros = lef_macros(args.lef[1:])
    emptied = []
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in macros:
            cell.clear()
            emptied.append(cell.name)
    for path in args.gds:
        layout.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for name in emptied:
        cell = layout.cell(name)
        if cell.is_empty() and not (allowed and allowed.fullmatch(name)):
            missing.append(name)
    if missing:
        print(f"FAIL merge: no layout for {len(missing)} cells, first {sorted(missing)[:5]}")
        return 1

    # Cells of the libraries that the design does not use are dropped.
    used = set(top.called_cells()) | {top.cell_index()}
    for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
        if cell_index not in used and layout.is_valid_cell_index(cell_index):
            if layout.cell(cell_index).is_top():
                layout.delete_cell_rec(cell_index)
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    layout.write(args.out, save_options)
    empty_cells = sorted(name for name in emptied if layout.cell(name).is_empty())
    print(f"merged {len(emptied)} cells into {top.name}, empty by rule: {empty_cells}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
