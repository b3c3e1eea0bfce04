#!/usr/bin/env python3
# ==================================================================
# drop_spares.py   Netlist copy without its unused spare cells
# ==================================================================
"""Copy a flat Verilog netlist without the spare cells (spare_*).

The spares of release 1.2 are not in the RTL and their outputs drive
nothing, so the proofs against the RTL would find a register without a
partner and gates without a cone. They are taken out of the proof's
copy only after every output of every spare has been found to drive no
cell, port or assign outside the spares. A spare that a metal change
has taken into use therefore stops the proof instead of being hidden,
unless the change lists it (--in-use FILE, lines of "SPARE NAME"): it
is then renamed to NAME, which no longer begins with spare_, and kept.
"""

import gzip
import re
import sys
from pathlib import Path

SPARE = "spare_"
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^ *([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(" + NAME + r")?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.*?);", re.M | re.S)
WIRE = re.compile(r"^ *wire\s+(" + NAME + r")\s*;\n", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def clean(name):
    return name.strip()


def output_pins(masters, libraries):
    """Output pins of each master, from the Liberty files."""
    found = {}
    for library in libraries:
        if masters <= set(found):
            break
        opener = gzip.open if library.endswith(".gz") else open
        cell = None
        pin = None
        with opener(library, "rt") as handle:
            for line in handle:
                if match := re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line):
                    cell = match[1] if match[1] in masters and match[1] not in found else None
                    if cell:
                        found[cell] = set()
                    pin = None
                elif cell is None:
                    continue
                elif match := re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line):
                    pin = match[1]
                elif pin and re.match(r"\s*direction\s*:\s*output\b", line):
                    found[cell].add(pin)
    missing = sorted(masters - set(found))
    if missing:
        raise SystemExit(f"drop_spares: no Liberty view of {', '.join(missing)}")
    for master, pins in found.items():
        if not pins:
            raise SystemExit(f"drop_spares: {master} has no output pin in its Liberty view")
    return found


def drop(text, libraries):
    instances = [(match, match[1], clean(match[2]))
                 for match in INSTANCE.finditer(text) if match[1] not in KEYWORDS]
    spares = [entry for entry in instances if entry[2].startswith(SPARE)]
    if not spares:
        return text, 0, 0

    # Names seen outside the spares: connections of other cells (SRAM
    # buses included), assigns and ports. Pin names are taken in too,
    # which can only make the test stricter.
    used = set()
    for match, _, name in instances:
        if not name.startswith(SPARE):
            used.update(clean(token) for token in re.findall(NAME, match[3]))
    for statement in ASSIGN.finditer(text):
        used.update(clean(token) for token in re.findall(NAME, statement[1]))
    header = text[text.index("(") + 1:text.index(");")]
    ports = {name.strip() for name in header.split(",")}

    outputs = output_pins({master for _, master, _ in spares}, libraries)
    spare_nets = set()
    loaded = []
    for match, master, name in spares:
        for pin in PIN.finditer(match[3]):
            if not pin[2]:
                continue
            net = clean(pin[2])
            spare_nets.add(net)
            if pin[1] in outputs[master]:
                if net in used or net.split("[")[0].lstrip("\\") in ports:
                    loaded.append(f"{name}/{pin[1]} on {net}")
    if loaded:
        raise SystemExit(f"drop_spares: {len(loaded)} spare outputs drive a load, first {loaded[0]}; "
                         "a spare in use must be renamed")

    # Nets that only spares touch, such as the tie nets, go with them.
    private = {net for net in spare_nets if net not in used and net not in ports}
    removed = {match.span() for match, _, _ in spares}
    removed |= {match.span() for match in WIRE.finditer(text) if clean(match[1]) in private}
    kept = []
    position = 0
    for start, end in sorted(removed):
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    return "".join(kept), len(spares), len(private)


def rename(text, path):
    """Spares in use take the names that the change gives them."""
    count = 0
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        spare, name = line.split()
        if not spare.startswith(SPARE) or name.startswith(SPARE):
            raise SystemExit(f"drop_spares: {path}: '{line}' must rename a spare_ cell to another name")
        target = f"\\{name} " if re.search(r"[^\w]", name) else name
        text, found = re.subn(r"^( *[A-Za-z_]\w*\s+)" + re.escape(spare) + r"(\s*\()",
                              lambda match: match[1] + target + match[2], text, flags=re.M)
        if found != 1:
            raise SystemExit(f"drop_spares: {spare} is in the netlist {found} times, not once")
        count += 1
    if not count:
        raise SystemExit(f"drop_spares: {path} lists no spare")
    print(f"drop_spares: {count} spare cells in use renamed after {path}")
    return text


def main():
    arguments = sys.argv[1:]
    in_use = None
    if arguments[:1] == ["--in-use"]:
        if len(arguments) < 2:
            raise SystemExit("drop_spares: --in-use needs a file")
        in_use, arguments = arguments[1], arguments[2:]
    if len(arguments) < 2:
        raise SystemExit("usage: drop_spares.py [--in-use FILE] NETLIST OUTPUT [LIBERTY ...]")
    source, target, libraries = arguments[0], arguments[1], arguments[2:]
    text = Path(source).read_text()
    if in_use:
        text = rename(text, in_use)
    text, cells, nets = drop(text, libraries)
    Path(target).write_text(text)
    if cells:
        print(f"drop_spares: {cells} spare cells and {nets} nets of their own taken out, no output in use")
    else:
        print("drop_spares: no spare cells")


if __name__ == "__main__":
    main()
