#!/usr/bin/env python3
# ----------------------------------------------------------------------
# strip_ports.py
# Output ports taken off a netlist copy
# ----------------------------------------------------------------------

import argparse
import re
import sys


def strip(text, top, ports):
    header = re.compile(rf"(module\s+{re.escape(top)}\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"strip_ports: no module {top}")

    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:match.start(2)] + ",\n    ".join(kept) + text[match.end(2):]

    # The nets stay behind as wires, so the drivers keep their loads
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            sys.exit(f"strip_ports: {port} is not declared as an output of {top}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist without some of its output ports.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port to take off")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.input) as handle:
        text = handle.read()
    text = strip(text, args.top, args.port)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
