#!/usr/bin/env python3
# ==================================================================
# merge_copies.py   Register copies folded back into their sources
# ==================================================================
"""Write a layout netlist without its register copies, and the hints
that pair each copy with its source.

The placement stage names the copies of register R R_copy1, R_copy2 and
so on. In the netlist written here the readers of each copy read R, so
its registers pair one to one with those of the stitched netlist. The
hints file maps every copy and every source of the layout netlist (A)
to the source in the merged netlist (B).
"""

import re
import sys
from pathlib import Path

NET = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
FLOP = re.compile(r"^ *(SDFH\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*" + NET + r"\s*\)")
COPY = re.compile(r"^(.*)_copy\d+$")


def flops(text):
    found = {}
    for match in FLOP.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        output = re.search(r"\.QN\(\s*" + NET + r"\s*\)", match.group(3))
        if output is None:
            raise SystemExit(f"merge_copies: {name} has no QN connection")
        found[name] = (match.group(0), output.group(1).strip())
    if not found:
        raise SystemExit("merge_copies: no scan flip-flop found in the netlist")
    return found


def merge(text):
    found = flops(text)
    renamed = {}
    pairs = []
    for name, (block, output) in found.items():
        copy = COPY.match(name)
        if not copy:
            continue
        source = copy.group(1)
        if source not in found:
            raise SystemExit(f"merge_copies: copy {name} has no source {source}")
        renamed[output] = found[source][1]
        pairs.append((name, source))
        text = text.replace(block, "", 1)

    def reconnect(match):
        net = match.group(2).strip()
        if net not in renamed:
            return match.group(0)
        target = renamed[net]
        space = " " if target.startswith("\\") else ""
        return f".{match.group(1)}({target}{space})"

    text = PIN.sub(reconnect, text)
    sources = sorted({source for _, source in pairs})
    return text, pairs + [(source, source) for source in sources]


def hints(pairs):
    lines = []
    for index, (layout, merged) in enumerate(pairs):
        lines += [f"word layout{index} = A:@q:{layout}",
                  f"word merged{index} = B:@q:{merged}",
                  f"map layout{index} = merged{index}"]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: merge_copies.py LAYOUT_NETLIST MERGED_NETLIST HINTS_DIR")
    source, target, hint_dir = sys.argv[1:]
    text, pairs = merge(Path(source).read_text())
    copies = sum(1 for layout, merged in pairs if layout != merged)
    Path(target).write_text(text)
    Path(hint_dir).mkdir(parents=True, exist_ok=True)
    Path(hint_dir, "hints.lec").write_text(hints(pairs))
    print(f"merge_copies: {copies} copies of {len(pairs) - copies} registers merged")


if __name__ == "__main__":
    main()
