#!/usr/bin/env python3
# ==================================================================
# eco_cones.py   Fan-in cones of changed registers, old and new
# ==================================================================
"""Fan-in cones of the changed registers and the patch that the layout
ECO applies."""

import argparse
import collections
import os
import re
import sys

PREFIX = "eco_"


# ------------------------------------------------------------------
# Netlist and library
# ------------------------------------------------------------------

def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


Instance = collections.namedtuple("Instance", "name master pins")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    header = text[:text.index(");") + 2]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width.strip())
    instances = {}
    for master, name, body in INSTANCE.findall(text[len(header):]):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                bits = [clean(bit.strip()) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = clean(net)
        instances[clean(name)] = Instance(clean(name), master, pins)
    return text, ports, instances


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.text, self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for inst in self.instances.values():
            for pin, net in inst.pins.items():
                if self.is_output(inst, pin):
                    self.driver[net] = (inst.name, pin)
                else:
                    self.loads[net].append((inst.name, pin))

    def is_output(self, inst, pin):
        direction = self.directions.get((inst.master, pin))
        if direction is None:
            sys.exit(f"eco_cones: no direction for {inst.master}/{pin} in the LEF files")
        return direction == "OUTPUT"

    def is_sequential(self, inst):
        return any(pin in inst.pins for pin in ("CLK", "clk"))

    def cone(self, register):
        """Combinational cells behind a register's D pin, and its leaves."""
        if register not in self.instances:
            sys.exit(f"eco_cones: register {register} is not in {self.path}")
        cells, leaves = [], []
        seen = set()
        stack = [self.instances[register].pins["D"]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                leaves.append(("port", net))
                continue
            name, pin = self.driver[net]
            inst = self.instances[name]
            if self.is_sequential(inst):
                leaves.append(("register", name, pin, net))
                continue
            if name in cells:
                continue
            cells.append(name)
            for input_pin, input_net in inst.pins.items():
                if not self.is_output(inst, input_pin):
                    stack.append(input_net)
        return cells, leaves


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def masters(netlist, cells):
    return collections.Counter(netlist.instances[name].master for name in cells)


def leaf_names(leaves):
    return sorted({leaf[1] if leaf[0] == "register" else "port " + leaf[1] for leaf in leaves})


def write_comparison(path, old, new, registers, old_cones, new_cones, old_union, new_union):
    lines = ["Fan-in cones of the changed registers", ""]
    lines.append(f"old netlist  {old.path}")
    lines.append(f"new netlist  {new.path}")
    lines.append("")
    lines.append(f"{'register':44s} {'old cells':>10s} {'new cells':>10s} {'leaves':>7s}")
    for register in registers:
        lines.append(f"{register:44s} {len(old_cones[register][0]):10d} {len(new_cones[register][0]):10d} "
                     f"{len(leaf_names(new_cones[register][1])):7d}")
    lines.append(f"{'union':44s} {len(old_union):10d} {len(new_union):10d}")
    lines.append("")

    old_leaves = sorted({name for register in registers for name in leaf_names(old_cones[register][1])})
    new_leaves = sorted({name for register in registers for name in leaf_names(new_cones[register][1])})
    lines.append(f"leaf registers and ports: old {len(old_leaves)}, new {len(new_leaves)}")
    for name in sorted(set(new_leaves) - set(old_leaves)):
        lines.append(f"  new leaf  {name}")
    for name in sorted(set(old_leaves) - set(new_leaves)):
        lines.append(f"  lost leaf {name}")
    lines.append("")

    members = set(old_union) | set(registers)
    shared = [name for name in old_union if any(load not in members for load in loads_of(old, name))]
    lines.append(f"old cone cells that also feed other logic and stay: {len(shared)}")
    lines.append("")

    counts_old = masters(old, old_union)
    counts_new = masters(new, new_union)
    lines.append(f"{'cell':28s} {'old':>5s} {'new':>5s}")
    for master in sorted(set(counts_old) | set(counts_new)):
        lines.append(f"{master:28s} {counts_old[master]:5d} {counts_new[master]:5d}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return shared


def loads_of(netlist, name):
    inst = netlist.instances[name]
    result = []
    for pin, net in inst.pins.items():
        if netlist.is_output(inst, pin):
            result.extend(load_inst for load_inst, _ in netlist.loads[net])
    return result


# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

def patch_cells(new, registers, new_union):
    """New cells with their connections. A connection is either an
    internal net of the patch, a leaf register's pin, or a port."""
    internal = {}
    cells = []
    for index, name in enumerate(new_union):
        inst = new.instances[name]
        cell_name = f"{PREFIX}{index}"
        connections = []
        for pin, net in sorted(inst.pins.items()):
            if new.is_output(inst, pin):
                internal.setdefault(net, f"{PREFIX}net_{len(internal)}")
                connections.append((pin, "net", internal[net]))
        cells.append([cell_name, inst.master, connections, name])
    for cell in cells:
        inst = new.instances[cell[3]]
        for pin, net in sorted(inst.pins.items()):
            if new.is_output(inst, pin):
                continue
            if net in internal:
                cell[2].append((pin, "net", internal[net]))
            elif net in new.driver:
                driver, driver_pin = new.driver[net]
                cell[2].append((pin, "register", f"{driver}/{driver_pin}"))
            else:
                cell[2].append((pin, "port", net))
    roots = []
    for register in registers:
        net = new.instances[register].pins["D"]
        if net in internal:
            roots.append((register, "net", internal[net]))
        else:
            driver, driver_pin = new.driver[net]
            roots.append((register, "register", f"{driver}/{driver_pin}"))
    return cells, roots


def tcl_word(text):
    return "{" + text + "}"


def write_patch_tcl(path, cells, roots):
    lines = ["# Generated by flow/eco_cones.py: cells and connections of the ECO", ""]
    lines.append("set eco_cells {")
    for name, master, connections, source in cells:
        pins = " ".join("{" + " ".join(tcl_word(word) for word in connection) + "}" for connection in connections)
        lines.append(f"    {{{name} {master} {{{pins}}} {tcl_word(source)}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_roots {")
    for register, kind, target in roots:
        lines.append(f"    {{{tcl_word(register)} {kind} {tcl_word(target)}}}")
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def write_patched_netlist(path, old, registers, old_union, cells, roots):
    """The old netlist with its changed registers fed by the new cones
    and the old cone cells that then drive nothing swept away."""
    removed = set()
    loads = {net: list(items) for net, items in old.loads.items()}
    root_nets = {}
    for register, kind, target in roots:
        old_net = old.instances[register].pins["D"]
        loads[old_net] = [load for load in loads[old_net] if load != (register, "D")]
        root_nets[register] = target if kind == "net" else old.instances[target.split("/")[0]].pins[target.split("/")[1]]

    changed = True
    while changed:
        changed = False
        for name in old_union:
            if name in removed:
                continue
            inst = old.instances[name]
            outputs = [net for pin, net in inst.pins.items() if old.is_output(inst, pin)]
            if any(loads.get(net) for net in outputs) or any(net in old.ports for net in outputs):
                continue
            removed.add(name)
            changed = True
            for pin, net in inst.pins.items():
                if not old.is_output(inst, pin):
                    loads[net] = [load for load in loads[net] if load != (name, pin)]

    body = []
    new_nets = set()
    for name, master, connections, _ in cells:
        pins = []
        for pin, kind, target in connections:
            if kind == "net":
                new_nets.add(target)
                pins.append(f".{pin}({target})")
            elif kind == "register":
                inst, inst_pin = target.split("/")
                pins.append(f".{pin}({verilog_name(old.instances[inst].pins[inst_pin])})")
            else:
                pins.append(f".{pin}({verilog_name(target)})")
        body.append(f"  {master} {name} ({', '.join(pins)});")

    out = []
    text = old.text
    position = 0
    header_end = text.index(");") + 2
    out.append(text[:header_end])
    out.extend(f"  wire {net};" for net in sorted(new_nets))
    for match in INSTANCE.finditer(text, header_end):
        master, name, inner = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire"):
            continue
        start, end = match.span()
        out.append(text[position if position > header_end else header_end:start])
        position = end
        if name in removed:
            continue
        block = match.group(0)
        if name in root_nets:
            block = re.sub(r"\.D\(\s*[^()]*?\s*\)", f".D({verilog_name(root_nets[name])})", block)
        out.append(block)
    tail = text[position:]
    out.append("\n".join(body) + "\n")
    out.append(tail)
    with open(path, "w") as netlist:
        netlist.write("".join(out))
    return removed


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = [line.split()[0] for line in open(args.registers) if line.strip() and not line.startswith("#")]
    if not registers:
        sys.exit(f"eco_cones: no register listed in {args.registers}")

    directions = read_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    old_cones = {register: old.cone(register) for register in registers}
    new_cones = {register: new.cone(register) for register in registers}
    old_union = list(dict.fromkeys(name for register in registers for name in old_cones[register][0]))
    new_union = list(dict.fromkeys(name for register in registers for name in new_cones[register][0]))

    os.makedirs(args.out, exist_ok=True)
    write_comparison(os.path.join(args.out, "cones.txt"), old, new, registers,
                     old_cones, new_cones, old_union, new_union)
    cells, roots = patch_cells(new, registers, new_union)
    write_patch_tcl(os.path.join(args.out, "patch.tcl"), cells, roots)
    removed = write_patched_netlist(os.path.join(args.out, "patched.v"), old, registers, old_union, cells, roots)

    with open(os.path.join(args.out, "cones.txt"), "a") as out:
        out.write(f"\nold cone cells swept from the old netlist: {len(removed)} of {len(old_union)}\n")
        out.write(f"new cone cells added: {len(cells)}\n")
        out.write("\nswept cells:\n")
        out.write("".join(f"  {name}\n" for name in sorted(removed)))
    print(f"eco_cones: {len(registers)} registers, old cones {len(old_union)} cells, new cones {len(cells)} cells, "
          f"{len(removed)} old cells swept")


if __name__ == "__main__":
    main()
