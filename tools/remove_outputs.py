#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat Verilog netlist with some outputs of its top turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], dest="ports")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.compile(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"error: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", match.end())
    if end < 0:
        sys.exit(f"error: module {args.top} in {args.netlist} has no endmodule")

    names = [name.strip() for name in match.group(1).split(",")]
    body = text[match.end():end]
    for port in args.ports:
        if port not in names:
            sys.exit(f"error: {args.top} has no port {port}")
        names.remove(port)

        # OUTPUT TO WIRE
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire {found.group(2) or ''}{port};", body)
        if count != 1:
            sys.exit(f"error: {port} of {args.top} is not declared once as an output")

    ports = ",\n    ".join(names)
    text = text[:match.start()] + f"module {args.top} ({ports});" + body + text[end:]
    with open(args.output, "w") as target:
        target.write(text)
    removed = ", ".join(args.ports) if args.ports else "nothing"
    print(f"{args.output}: {removed} taken off {args.top}")


if __name__ == "__main__":
    main()
