#!/usr/bin/env python3
# ==================================================================
# check_views.py   Hand-off views against the floorplan and sign-off
# ==================================================================

import argparse
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
STREAM_LAYER = "M5"
EAST_STREAM_LAYER = "M4"
FLOORPLANS = ("base", "east", "m256")
SUPPLY_LAYER = "M9"
SUPPLY_SPAN = 0.95
ASYNCHRONOUS = {"clk", "rst_n", "scan_en"}

# Nominal voltage and temperature of the kit's corners
CONDITIONS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}

# Agreement of the small top with the flat block, in ps
TOLERANCE = {"SS": 10.0, "FF": 5.0}
COMPARED = ("fill", "vec", "res", "scan")


class Failure(Exception):
    pass


class Verdict:
    def __init__(self):
        self.failures = 0
        self.items = 0

    def check(self, ok, text):
        self.items += 1
        print(f"{'PASS' if ok else 'FAIL'}  {text}".rstrip())
        if not ok:
            self.failures += 1

    def note(self, text):
        print(f"      {text}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path} ({error})")


def sample(names, count=4):
    names = list(names)
    return "(" + " ".join(names[:count]) + ")" if names else ""


# ------------------------------------------------------------------
# RTL ports
# ------------------------------------------------------------------

def rtl_ports(path):
    text = read(path)
    header = re.search(r"^module\s+kalonji_occ\b.*?\((.*?)\);", text, re.M | re.S)
    if not header:
        raise Failure(f"no module kalonji_occ header in {path}")
    ports = []
    for line in header[1].split("\n"):
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", line)
        if not match:
            raise Failure(f"unparsed port line in {path}: {line}")
        direction, msb, name = match.groups()
        ports.append((name, direction, int(msb) + 1 if msb else 1))
    if not ports:
        raise Failure(f"no ports in {path}")
    return ports


def port_bits(ports):
    bits = {}
    for name, direction, width in ports:
        if width == 1:
            bits[name] = direction
        else:
            for bit in range(width):
                bits[f"{name}[{bit}]"] = direction
    return bits


def write_wrapper(ports, path):
    lines = ["module views_top ("]
    declarations = []
    for name, direction, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {direction} {vector}{name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("  kalonji_occ u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------

def read_lef(path):
    text = read(path)
    macro = re.search(r"^MACRO\s+kalonji_occ\s*$(.*?)^END\s+kalonji_occ\s*$", text, re.M | re.S)
    if not macro:
        raise Failure(f"no MACRO kalonji_occ in {path}")
    body = macro[1]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Failure(f"no SIZE in the macro of {path}")
    block_class = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        name, content, closing = match.groups()
        if closing != name:
            raise Failure(f"pin {name} closed as {closing} in {path}")
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", content)
        use = re.search(r"USE\s+(\w+)\s*;", content)
        shapes = []
        layer = None
        for line in content.split("\n"):
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise Failure(f"unparsed shape of pin {name}: {line.strip()}")
                shapes.append((layer, *map(float, words[1:])))
        pins[name] = {
            "direction": direction[1] if direction else None,
            "use": use[1] if use else None,
            "shapes": shapes,
        }
    return {
        "size": (float(size[1]), float(size[2])),
        "class": block_class[1] if block_class else None,
        "pins": pins,
    }


def die_size(path):
    with open(path) as layout:
        head = "".join(line for _, line in zip(range(200), layout))
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
    if not units or not area:
        raise Failure(f"no UNITS or DIEAREA near the top of {path}")
    scale = float(units[1])
    x0, y0, x1, y1 = map(int, area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale, 1.0 / scale


def stream_order():
    order = ["fill_valid", "fill_ready", "fill_last"]
    for bus, width in (("fill_frame", 2), ("fill_addr", 8), ("fill_data", 256)):
        order += [f"{bus}[{bit}]" for bit in range(width)]
    order += ["vec_valid", "vec_ready"] + [f"vec_data[{bit}]" for bit in range(64)]
    order += ["res_valid", "res_ready"] + [f"res_data[{bit}]" for bit in range(104)]
    return order


def side_pins():
    names = ["clk", "rst_n", "scan_en"]
    for bit in range(16):
        names += [f"scan_in[{bit}]", f"scan_out[{bit}]"]
    return names


# Release 1.7 (m256) keeps release 1.0's outline and pins, so its
# abstract is judged by the base rules and compared with release 1.0's.
def compare_lef(verdict, lef_path, reference_path):
    lef = read_lef(lef_path)
    reference = read_lef(reference_path)
    verdict.check(lef["size"] == reference["size"],
                  "LEF size {:.3f} x {:.3f} um, release 1.0's {:.3f} x {:.3f} um".format(*lef["size"], *reference["size"]))
    missing = [name for name in reference["pins"] if name not in lef["pins"]]
    extra = [name for name in lef["pins"] if name not in reference["pins"]]
    verdict.check(not missing and not extra, f"{len(lef['pins'])} LEF pins, release 1.0's {len(reference['pins'])} {sample(missing + extra)}")
    moved = [name for name, pin in reference["pins"].items()
             if name in lef["pins"] and sorted(lef["pins"][name]["shapes"]) != sorted(pin["shapes"])]
    verdict.check(not moved, f"every pin on release 1.0's layer and shapes {sample(moved)}")
    changed = [name for name, pin in reference["pins"].items()
               if name in lef["pins"] and (lef["pins"][name]["direction"], lef["pins"][name]["use"]) != (pin["direction"], pin["use"])]
    verdict.check(not changed, f"pin directions and uses as release 1.0's {sample(changed)}")


def check_lef(verdict, lef_path, def_path, bits, floorplan="base"):
    lef = read_lef(lef_path)
    width, height = lef["size"]
    die_width, die_height, grain = die_size(def_path)
    verdict.check(lef["class"] == "BLOCK", f"LEF macro class {lef['class']} (BLOCK)")
    verdict.check(abs(width - die_width) < grain and abs(height - die_height) < grain,
                  f"LEF size {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")

    pins = lef["pins"]
    signal = {name: pin for name, pin in pins.items() if name not in ("VDD", "VSS")}
    missing = [name for name in bits if name not in signal]
    extra = [name for name in signal if name not in bits]
    wrong = [name for name, direction in bits.items()
             if name in signal and (signal[name]["direction"] != direction.upper() or signal[name]["use"] != "SIGNAL")]
    verdict.check(not missing and not extra,
                  f"{len(signal)} LEF signal pins for {len(bits)} port bits {sample(missing + extra)}")
    verdict.check(not wrong, f"LEF pin directions as the RTL, use SIGNAL {sample(wrong)}")

    shapeless = [name for name, pin in signal.items() if not pin["shapes"]]
    outside = [name for name, pin in pins.items()
               if any(x0 < 0 or y0 < 0 or x1 > width or y1 > height for _, x0, y0, x1, y1 in pin["shapes"])]
    high = [name for name, pin in signal.items() if any(shape[0] not in SIGNAL_LAYERS for shape in pin["shapes"])]
    verdict.check(not shapeless and not outside, f"every pin has shapes inside the macro {sample(shapeless + outside)}")
    verdict.check(not high, f"signal pins on M1 to M7 only {sample(high)}")

    # The east-facing outline has its stream pins on the east edge on M4,
    # south to north, and the clock, reset and scan pins on the west edge.
    east = floorplan == "east"
    stream_layer = EAST_STREAM_LAYER if east else STREAM_LAYER
    misplaced = []
    out_of_order = []
    previous = None
    order = stream_order()
    for name in order:
        shapes = signal.get(name, {}).get("shapes", [])
        if east:
            on_edge = all(layer == stream_layer and x1 == width for layer, _, _, x1, _ in shapes)
        else:
            on_edge = all(layer == stream_layer and y0 == 0 for layer, _, y0, _, _ in shapes)
        if not shapes or not on_edge:
            misplaced.append(name)
            continue
        start = min(shape[2] if east else shape[1] for shape in shapes)
        if previous is not None and start <= previous:
            out_of_order.append(name)
        previous = start
    edge, direction = ("east", "south to north") if east else ("south", "west to east")
    verdict.check(not misplaced, f"{len(order)} stream pins on the {edge} edge on {stream_layer} {sample(misplaced)}")
    verdict.check(not out_of_order, f"stream pins {direction} in order {sample(out_of_order)}")

    off_side = [name for name in side_pins()
                if not signal.get(name, {}).get("shapes")
                or not all(x0 == 0 or (x1 == width and not east) for _, x0, _, x1, _ in signal[name]["shapes"])]
    sides = "west" if east else "west or east"
    verdict.check(not off_side, f"clock, reset and scan pins on the {sides} edge {sample(off_side)}")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            verdict.check(False, f"supply pin {name} in the LEF")
            continue
        straps = pin["shapes"]
        through = [shape for shape in straps
                   if shape[0] == SUPPLY_LAYER and shape[4] - shape[2] >= SUPPLY_SPAN * height]
        verdict.check(pin["use"] == use and straps and len(through) == len(straps),
                      f"{name} use {pin['use']}, {len(through)} of {len(straps)} {SUPPLY_LAYER} straps run north to south")


# ------------------------------------------------------------------
# Liberty models
# ------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def parse_liberty(path):
    text = read(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    at = 0

    def take():
        nonlocal at
        if at >= len(tokens):
            raise Failure(f"{path} ends inside a statement")
        at += 1
        return tokens[at - 1]

    while at < len(tokens):
        key = take()
        if key == "}":
            if len(stack) == 1:
                raise Failure(f"unbalanced brace in {path}")
            stack.pop()
            continue
        mark = take()
        if mark == ":":
            words = []
            while (word := take()) != ";":
                words.append(word)
            stack[-1].attributes[key] = " ".join(words).strip('"')
        elif mark == "(":
            arguments = []
            while (word := take()) != ")":
                if word != ",":
                    arguments.append(word.strip('"'))
            if at < len(tokens) and tokens[at] == "{":
                at += 1
                group = Group(key, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if at < len(tokens) and tokens[at] == ";":
                    at += 1
                stack[-1].attributes[key] = arguments
        else:
            raise Failure(f"unparsed Liberty statement in {path}: {key} {mark}")
    if len(stack) != 1:
        raise Failure(f"{path} ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Failure(f"{len(libraries)} library groups in {path}")
    return libraries[0]


def model_ports(library, path):
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].name() != "kalonji_occ":
        raise Failure(f"{path} holds cells {[cell.name() for cell in cells]}, not one kalonji_occ")
    cell = cells[0]
    types = {}
    for bus_type in library.children("type"):
        attributes = bus_type.attributes
        try:
            types[bus_type.name()] = tuple(int(attributes[key]) for key in ("bit_width", "bit_from", "bit_to"))
        except (KeyError, ValueError):
            raise Failure(f"incomplete bus type {bus_type.name()} in {path}")
    ports = {}
    for pin in cell.children("pin"):
        ports[pin.name()] = {"direction": pin.attributes.get("direction"), "width": (1, 0, 0),
                             "clock": pin.attributes.get("clock"), "bits": {pin.name(): pin.children("timing")}}
    for bus in cell.children("bus"):
        bus_type = bus.attributes.get("bus_type")
        if bus_type not in types:
            raise Failure(f"bus {bus.name()} without a known bus_type in {path}")
        bits = {pin.name(): bus.children("timing") + pin.children("timing") for pin in bus.children("pin")}
        ports[bus.name()] = {"direction": bus.attributes.get("direction"), "width": types[bus_type],
                             "clock": None, "bits": bits}
    return ports


def arc_types(timings):
    return {(timing.attributes.get("related_pin"), timing.attributes.get("timing_type")) for timing in timings}


def first_delay(timings):
    values = []
    for timing in timings:
        if timing.attributes.get("timing_type") != "rising_edge" or "sdf_cond" in timing.attributes:
            continue
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                numbers = re.findall(r"-?[\d.]+(?:e-?\d+)?", " ".join(table.attributes.get("values", [])))
                values += [float(number) for number in numbers[:1]]
    return min(values) if values else None


def check_liberty(verdict, corner, path, ports):
    library = parse_liberty(path)
    verdict.check(library.name() == f"kalonji_occ_{corner}", f"{corner}: library {library.name()}")
    time_unit = library.attributes.get("time_unit")
    load_unit = "".join(library.attributes.get("capacitive_load_unit", []))
    verdict.check((time_unit, load_unit) == ("1ps", "1fF"), f"{corner}: units {time_unit} and {load_unit} (1ps and 1fF)")
    try:
        nominal = (float(library.attributes["nom_voltage"]), float(library.attributes["nom_temperature"]))
    except (KeyError, ValueError):
        nominal = None
    voltage, temperature = CONDITIONS[corner]
    stated = f"{nominal[0]:.2f} V, {nominal[1]:.0f} C" if nominal else "none"
    verdict.check(nominal == CONDITIONS[corner], f"{corner}: nominal {stated} (kit {voltage:.2f} V, {temperature:.0f} C)")
    model = model_ports(library, path)

    missing = [name for name, _, _ in ports if name not in model]
    extra = [name for name in model if name not in {port[0] for port in ports}]
    wrong = []
    for name, direction, width in ports:
        if name in model:
            expected = (width, width - 1, 0) if width > 1 else (1, 0, 0)
            if model[name]["direction"] != direction or model[name]["width"] != expected:
                wrong.append(name)
            elif len(model[name]["bits"]) != width:
                wrong.append(name)
    verdict.check(not missing and not extra, f"{corner}: {len(model)} model ports for {len(ports)} RTL ports {sample(missing + extra)}")
    verdict.check(not wrong, f"{corner}: directions and bus widths as the RTL {sample(wrong)}")
    verdict.check(model.get("clk", {}).get("clock") == "true", f"{corner}: clk is the clock pin")

    no_setup, no_hold, no_output = [], [], []
    delays = {}
    for name, direction, _ in ports:
        for bit, timings in model.get(name, {}).get("bits", {}).items():
            arcs = arc_types(timings)
            if direction == "input" and name not in ASYNCHRONOUS:
                if ("clk", "setup_rising") not in arcs:
                    no_setup.append(bit)
                if ("clk", "hold_rising") not in arcs:
                    no_hold.append(bit)
            elif direction == "output":
                if ("clk", "rising_edge") not in arcs:
                    no_output.append(bit)
                delays[bit] = first_delay(timings)
    if ("clk", "setup_rising") not in arc_types(model.get("rst_n", {}).get("bits", {}).get("rst_n", [])):
        no_setup.append("rst_n")
    verdict.check(not no_setup, f"{corner}: setup arcs on every synchronous input and rst_n {sample(no_setup)}")
    verdict.check(not no_hold, f"{corner}: hold arcs on every synchronous input {sample(no_hold)}")
    verdict.check(not no_output, f"{corner}: clock-to-output arcs on every output {sample(no_output)}")
    return delays


def check_corner_order(verdict, delays):
    outputs = delays["ss"].keys()
    unordered = [bit for bit in outputs
                 if None in (delays["ff"].get(bit), delays["tt"].get(bit), delays["ss"].get(bit))
                 or not delays["ff"][bit] < delays["tt"][bit] < delays["ss"][bit]]
    ranges = []
    for corner in ("ff", "tt", "ss"):
        values = [value for value in delays[corner].values() if value is not None]
        ranges.append(f"{corner.upper()} {min(values):.0f} to {max(values):.0f}" if values else f"{corner.upper()} none")
    verdict.check(outputs and not unordered,
                  f"clock-to-output faster at FF than TT than SS on every output {sample(unordered)}")
    verdict.note("late clock-to-output at the smallest slew and load, ps: " + ", ".join(ranges))


# ------------------------------------------------------------------
# Port timing in the small top
# ------------------------------------------------------------------

def read_results(path, design, corner):
    try:
        text = open(path).read()
    except OSError:
        raise Failure(f"no {design} timing at {corner} in {path}, see the log beside it")
    results = {"groups": {}}
    for line in text.split("\n"):
        words = line.split()
        if not words:
            continue
        if words[0] == "group" and len(words) == 4:
            results["groups"][(words[1], words[2])] = None if words[3] == "none" else float(words[3])
        elif words[0] in ("design", "corner", "side", "unannotated_loaded") and len(words) == 2:
            results[words[0]] = words[1]
        elif words[0] == "reference" and len(words) == 3:
            results["reference"] = (words[1], float(words[2]))
        else:
            raise Failure(f"unparsed line in {path}: {line}")
    if results.get("design") != design or results.get("corner") != corner:
        raise Failure(f"{path} holds {results.get('design')} at {results.get('corner')}, not {design} at {corner}")
    if design == "block" and ("reference" not in results or results.get("unannotated_loaded") != "0"):
        raise Failure(f"{path} lacks the reference register or the parasitics count")
    return results


def check_timing(verdict, corner, block_path, top_path):
    block = read_results(block_path, "block", corner)
    top = read_results(top_path, "top", corner)
    if top.get("side") != block.get("side"):
        raise Failure(f"{top_path} is timed for {top.get('side')}, the flat block for {block.get('side')}")
    tolerance = TOLERANCE[corner]
    setup = block["side"] == "max"
    check = "setup" if setup else "hold"
    register, arrival = block["reference"]
    verdict.note(f"{corner} {check}: neighbours clocked at {arrival:.1f} ps, the arrival at {register}")
    verdict.note(f"{'group':<18}{'top':>9}{'shifted':>9}{'flat':>9}{'diff':>8}")
    for group in COMPARED:
        for way in ("in", "out"):
            flat = block["groups"].get((group, way))
            raw = top["groups"].get((group, way))
            label = f"{corner} {check} {group} {way}"
            if flat is None or raw is None:
                verdict.check(False, f"{label}: slack missing, top {raw}, flat {flat}")
                continue
            shrinks = (way == "in") == setup
            shifted = raw - arrival if shrinks else raw + arrival
            difference = shifted - flat
            verdict.check(abs(difference) <= tolerance,
                          f"{label:<18}{raw:9.1f}{shifted:9.1f}{flat:9.1f}{difference:8.1f}  (within {tolerance:.0f})")
    flat = block["groups"].get(("reset", "in"))
    raw = top["groups"].get(("reset", "in"))
    values = ", ".join(f"{name} {'none' if value is None else f'{value:.1f}'}" for name, value in (("top", raw), ("flat", flat)))
    verdict.note(f"{corner} {check} reset in: {values}, not compared (max delay without clock latency)")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def judge(arguments):
    verdict = Verdict()
    floorplan = os.environ.get("FLOORPLAN") or "base"
    if floorplan not in FLOORPLANS:
        raise Failure(f"no pin rules for floorplan {floorplan} ({' or '.join(FLOORPLANS)})")
    ports = rtl_ports(arguments.rtl)
    bits = port_bits(ports)

    print("LEF abstract")
    check_lef(verdict, arguments.lef, arguments.layout, bits, floorplan)
    if floorplan == "m256":
        reference = os.environ.get("VIEWS_REFERENCE_LEF")
        if not reference:
            raise Failure("no release 1.0 abstract named in VIEWS_REFERENCE_LEF to compare with")
        print("LEF abstract against release 1.0's")
        compare_lef(verdict, arguments.lef, reference)

    print("Liberty models")
    delays = {}
    for corner in CORNERS:
        delays[corner] = check_liberty(verdict, corner, f"{arguments.models}_{corner}.lib", ports)
    check_corner_order(verdict, delays)

    print("Port timing in the small top")
    for corner in ("SS", "FF"):
        check_timing(verdict, corner, f"{arguments.timing}/block_{corner}.txt", f"{arguments.top}/top_{corner}.txt")
    return verdict


def main():
    parser = argparse.ArgumentParser(prog="check_views.py")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--rtl", required=True)
    wrapper.add_argument("output")
    views = commands.add_parser("judge")
    views.add_argument("--rtl", required=True)
    views.add_argument("--layout", required=True)
    views.add_argument("--lef", required=True)
    views.add_argument("--models", required=True)
    views.add_argument("--timing", required=True)
    views.add_argument("--top", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "wrapper":
            write_wrapper(rtl_ports(arguments.rtl), arguments.output)
            print(f"check-views: wrapper written to {arguments.output}")
            return 0
        verdict = judge(arguments)
    except Failure as error:
        print(f"check-views: FAIL, {error}")
        return 1
    if verdict.failures:
        print(f"check-views: FAIL, {verdict.failures} of {verdict.items} items")
        return 1
    print("check-views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
