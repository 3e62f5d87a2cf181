#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);")


def read_cells(paths):
    cells = {}
    for path in paths:
        name = None
        for line in open(path):
            match = MODULE.match(line)
            if match:
                name = match.group(1)
                ports = [p.strip() for p in (match.group(2) or "").split(",") if p.strip()]
                cells[name] = {"ports": ports, "declarations": []}
                continue
            if name is None:
                continue
            match = DECLARATION.match(line)
            if match:
                cells[name]["declarations"].append(f"{match.group(1)} {match.group(2).strip()};")
            elif line.strip() and not line.strip().startswith("//"):
                name = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--suffix", action="append", default=[], help="threshold suffix, such as L or SL")
    parser.add_argument("models", nargs="+", help="the kit's RVT model files")
    args = parser.parse_args()

    cells = read_cells(args.models)
    if not cells:
        sys.exit("no RVT cell model found")

    # The kit has Verilog models for RVT cells only. Every L and SL cell gets a
    # wrapper around its R twin, which has the same function.
    with open(args.output, "w") as out:
        out.write(f"// Written by scripts/make_vt_models.py from {len(args.models)} kit model files.\n")
        out.write("`timescale 1ns/10ps\n")
        for suffix in args.suffix:
            for name, cell in sorted(cells.items()):
                ports = cell["ports"]
                header = f"({', '.join(ports)})" if ports else ""
                out.write(f"\nmodule {name}_ASAP7_75t_{suffix} {header};\n")
                for declaration in cell["declarations"]:
                    out.write(f"  {declaration}\n")
                connections = ", ".join(f".{p}({p})" for p in ports)
                out.write(f"  {name}_ASAP7_75t_R rvt ({connections});\n")
                out.write("endmodule\n")
    print(f"{len(cells)} cells, {len(args.suffix)} thresholds, written to {args.output}")


if __name__ == "__main__":
    main()
