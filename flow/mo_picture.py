#!/usr/bin/env python3
# ==================================================================
# mo_picture.py   DEF of the metal-only ECO's spares and new wires
# ==================================================================
"""Writes a copy of the final DEF that keeps only the spare cells in
use and the nets that the ECO routed, with their wires, and prints the
region that holds them in um, for the picture."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: mo_picture.py FINAL_DEF IN_USE NETS OUT_DEF")
    final, in_use, nets_file, out = sys.argv[1:]
    spares = {line.split()[0] for line in open(in_use) if line.strip()}
    changed = {line.strip() for line in open(nets_file) if line.strip()}
    text = open(final).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS\n", text, re.S | re.M)
    cells = re.split(r"(?m)^(?=\s*- )", components.group(1))
    kept_cells = [cell for cell in cells if cell.strip() and cell.split()[1] in spares]
    if len(kept_cells) != len(spares):
        sys.exit(f"mo_picture: {len(kept_cells)} of {len(spares)} spare cells found")
    text = (text[:components.start()] + f"COMPONENTS {len(kept_cells)} ;\n" + "".join(kept_cells)
            + "END COMPONENTS\n" + text[components.end():])

    # Changed nets, with the pins of other cells taken out
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    entries = [entry for entry in re.split(r"(?m)^(?=\s*- )", nets.group(1))
               if entry.strip() and entry.split()[1] in changed]
    if len(entries) != len(changed):
        sys.exit(f"mo_picture: {len(entries)} of {len(changed)} changed nets found")
    pin = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    kept_nets = []
    points = []
    for entry in entries:
        head, _, wiring = entry.partition("+ ")
        head = pin.sub(lambda match: match.group(0) if match.group(1) in spares else "", head)
        kept_nets.append(head + "+ " + wiring)
        # A point of "*" repeats the coordinate of the point before it.
        wires = re.sub(r"RECT\s*\([^)]*\)", "", wiring)
        last = (0, 0)
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", wires):
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(last)
    text = text[:nets.start()] + f"NETS {len(kept_nets)} ;\n" + "".join(kept_nets) + "END NETS\n" + text[nets.end():]
    open(out, "w").write(text)

    for cell in kept_cells:
        x, y = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", cell).groups()
        points.append((int(x), int(y)))
    margin = 3 * units
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    print(" ".join(f"{value / units:.2f}" for value in
                   (max(0, min(xs) - margin), max(0, min(ys) - margin), max(xs) + margin, max(ys) + margin)))


if __name__ == "__main__":
    main()
