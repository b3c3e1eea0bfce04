#!/usr/bin/env python3
# ==================================================================
# strip_port.py   Netlist copy without one output port
# ==================================================================
"""Copy a flat Verilog netlist and turn one output port into a wire.

The equivalence checker compares outputs by name, and the scan outputs
exist only after stitching, so they are taken off both designs.
"""

import re
import sys


def strip(text, port):
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    names = [name.strip() for name in header.split("(", 1)[1].split(",")]
    kept = [name for name in names if name and name != port]
    if len(kept) == len([name for name in names if name]):
        raise SystemExit(f"strip_port: no port {port} in the module header")
    header = header.split("(", 1)[0] + "(" + ",\n    ".join(kept) + "\n"
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", body)
    if count != 1:
        raise SystemExit(f"strip_port: no single output declaration of {port}")
    return header + body


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: strip_port.py NETLIST PORT OUTPUT")
    source, port, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, port))


if __name__ == "__main__":
    main()
