#!/usr/bin/env python3
# ==================================================================
# mo_splice.py   Metal-only ECO: routed nets into the ECO's DEF
# ==================================================================

import argparse
import re
import sys


def net_entries(path):
    """NETS section of a DEF: the lines before it, each net's text, the lines after it."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"mo_splice: {path} has no NETS section")

    order = []
    entries = {}
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1)
            order.append(name)
            entries[name] = []
        elif name is None:
            sys.exit(f"mo_splice: {path}: text before the first net: {line.strip()}")
        entries[name].append(line)
    return lines[:start + 1], order, entries, lines[end:]


def via_names(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    return set(re.findall(r"^\s*- (\S+)", match.group(1), re.M)) if match else set()


def used_vias(text):
    return set(re.findall(r"\)\s+(\w+)\s*$", text, re.M))


def wire_lengths(entry):
    """Length of a net's wires per layer in DEF units, and its vias."""
    lengths = {}
    vias = 0
    for statement in re.split(r"\b(?:ROUTED|NEW)\s+", "".join(entry))[1:]:
        layer = statement.split()[0]
        body = re.sub(r"RECT\s*\([^)]*\)", "", statement)
        points = []
        last = (0, 0)
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", body):
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(last)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)
        vias += len(re.findall(r"\)\s+VIA\w*", body))
    return lengths, vias


def supply_pins_last(head):
    """PINS section with the supply pins after the signal pins."""
    text = "".join(head)
    match = re.search(r"^PINS \d+ ;\n(.*?)^END PINS\n", text, re.S | re.M)
    if not match:
        sys.exit("mo_splice: no PINS section")
    entries = re.split(r"(?m)^(?=\s*- )", match.group(1))
    supply = [entry for entry in entries if re.search(r"\+ USE (POWER|GROUND)", entry)]
    if len(supply) != 2:
        sys.exit(f"mo_splice: {len(supply)} supply pins, 2 expected")
    signal = [entry for entry in entries if entry not in supply]
    text = text[:match.start(1)] + "".join(signal + supply) + text[match.end(1):]
    return text.splitlines(keepends=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connected", required=True, help="ECO DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="scratch DEF with the changed nets routed")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--tech-vias", required=True, help="via names of the technology LEF, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    with open(args.tech_vias) as handle:
        known = {line.strip() for line in handle if line.strip()} | via_names(args.connected)

    head, order, entries, tail = net_entries(args.connected)

    # The flow's database holds the supply pins after the signal pins,
    # and the abstract lists its pins in that order, while the DEF
    # writer puts them first. Read back as written, the abstract would
    # no longer be release 1.0's.
    head = supply_pins_last(head)
    _, _, routed, _ = net_entries(args.routed)

    for name in changed:
        if name not in entries:
            sys.exit(f"mo_splice: {name} is not in {args.connected}")
        if name not in routed:
            sys.exit(f"mo_splice: {name} is not a regular net in {args.routed}")
        if any("ROUTED" in line for line in entries[name]):
            sys.exit(f"mo_splice: {name} still has wires in {args.connected}")
        if not any("ROUTED" in line for line in routed[name]):
            sys.exit(f"mo_splice: {name} has no wires in {args.routed}")
        missing = used_vias("".join(routed[name])) - known
        if missing:
            sys.exit(f"mo_splice: {name} uses vias that the ECO's DEF lacks: {sorted(missing)}")
        entries[name] = routed[name]

    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "".join(head), re.M).group(1))
    with open(args.out.replace(".def", "_wires.txt"), "w") as handle:
        handle.write(f"{'net':34} {'length_um':>9} {'vias':>4}  length by layer, um\n")
        for name in changed:
            lengths, vias = wire_lengths(routed[name])
            layers = " ".join(f"{layer} {value / units:.1f}" for layer, value in sorted(lengths.items()))
            handle.write(f"{name:34} {sum(lengths.values()) / units:9.1f} {vias:4d}  {layers}\n")

    with open(args.out, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(entries[name])
        handle.writelines(tail)
    print(f"mo_splice: {len(changed)} routed nets copied into {args.out}")


if __name__ == "__main__":
    main()
