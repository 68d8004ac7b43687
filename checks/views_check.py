#!/usr/bin/env python3
import argparse
import hashlib
import math
import pathlib
import re
import sys

import klayout.db as db

TOP = "ah_transform"
CORNERS = {
    "slow_1p08V_125C": (1.08, 125.0),
    "typ_1p20V_25C": (1.20, 25.0),
    "fast_1p32V_m40C": (1.32, -40.0),
}
FAST_TO_SLOW = ["fast_1p32V_m40C", "typ_1p20V_25C", "slow_1p08V_125C"]

# Clock periods and held ports of each mode, as the constraints by mode set them
MODES = {
    "func": {"clocks": {"core_clk": 7.09, "ctrl_clk": 20.0}, "held": {"scan_en": "0", "scan_mode": "0"}},
    "shift": {"clocks": {"core_clk": 40.0, "ctrl_clk": 40.0}, "held": {"scan_en": "1", "scan_mode": "1"}},
}
CLOCKS = ("core_clk", "ctrl_clk")
RESETS = ("core_rst_n", "ctrl_rst_n")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
EDGE_TOLERANCE_UM = 0.005

failures = 0


def check(ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {text}")
    if not ok:
        failures += 1
    return ok


def clock_of(port):
    """The clock that a port is timed against: the register port, its reset and chain 7 run on ctrl_clk."""
    if port.startswith("reg_") or port in ("ctrl_rst_n", "scan_in[7]", "scan_out[7]"):
        return "ctrl_clk"
    return "core_clk"


def untimed(port, patterns):
    """A pattern is a port name, or a prefix followed by a star."""
    return any(port == pattern or (pattern.endswith("*") and port.startswith(pattern[:-1])) for pattern in patterns)


def short(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# NETLIST
def netlist_ports(path):
    """Bit names and directions of the top module's ports, from its declarations."""
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")
    with open(path) as handle:
        for line in handle:
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"^\s*(wire|\S+\s+\S+\s*\()", line):
                break
    return ports


def instance_count(path):
    pattern = re.compile(r"^ (\S+) (\S+)\s+\(")
    with open(path) as handle:
        return sum(1 for line in handle if pattern.match(line))


# LEF
def read_lef(path):
    """Macro name, class, size, pins (direction, use, shapes by layer) and the layers of every shape."""
    lef = {"macro": None, "class": None, "size": None, "pins": {}, "layers": set()}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                lef["macro"] = words[1]
            elif key == "CLASS" and pin is None:
                lef["class"] = words[1]
            elif key == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                lef["pins"][words[1]] = pin
            elif key == "END" and pin is not None and len(words) > 1 and words[1] in lef["pins"]:
                pin = None
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
                lef["layers"].add(layer)
            elif key in ("RECT", "POLYGON") and pin is not None:
                pin["shapes"].append((layer, [float(value) for value in words[1:]]))
    return lef


# LIBERTY
def read_liberty(path):
    """Library attributes, the cell's name and its pins, each with direction, clock flag and timing groups."""
    library = {"name": None, "cell": None, "attributes": {}, "pins": {}, "bad_values": 0}
    stack = []
    pin = None
    timing = None
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    values = re.compile(r'^\s*values\s*\(\s*"([^)]*)"\s*\)')
    with open(path) as handle:
        for line in handle:
            match = group.match(line)
            if match:
                kind, name = match.groups()
                stack.append(kind)
                if kind == "library":
                    library["name"] = name
                elif kind == "cell":
                    library["cell"] = name
                elif kind == "pin":
                    pin = {"direction": None, "clock": False, "timing": []}
                    library["pins"][name] = pin
                elif kind == "timing" and pin is not None:
                    timing = {"related_pin": None, "timing_type": None, "values": {}}
                    pin["timing"].append(timing)
                elif timing is not None:
                    timing["table"] = kind
                continue
            if line.strip().startswith("}"):
                kind = stack.pop() if stack else None
                if kind == "pin":
                    pin = None
                elif kind == "timing":
                    timing = None
                continue
            match = values.match(line)
            if match and timing is not None:
                numbers = []
                for text in match.group(1).replace('"', "").split(","):
                    try:
                        number = float(text)
                    except ValueError:
                        number = math.nan
                    if not math.isfinite(number):
                        library["bad_values"] += 1
                    numbers.append(number)
                timing["values"][timing.get("table")] = numbers
                continue
            match = attribute.match(line)
            if not match:
                continue
            key, value = match.groups()
            if timing is not None and key in ("related_pin", "timing_type"):
                timing[key] = value.strip()
            elif pin is not None and timing is None:
                if key == "direction":
                    pin["direction"] = value.strip()
                elif key == "clock":
                    pin["clock"] = value.strip() == "true"
            elif len(stack) == 1:
                library["attributes"][key] = value.strip()
    return library


def arcs(pin, timing_type):
    return [timing for timing in pin["timing"] if timing["timing_type"] == timing_type]


def first_value(pin, timing_type, table):
    found = [timing["values"][table][0] for timing in arcs(pin, timing_type) if table in timing["values"]]
    return max(found) if found else None


# SDC
def read_sdc(path):
    """Clocks with their periods, case analysis, and the ports named by each kind of constraint."""
    sdc = {"clocks": {}, "case": {}, "input_max": set(), "input_min": set(), "output_max": set(),
           "output_min": set(), "max_delay_from": set(), "driving_cell": set()}
    text = pathlib.Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        ports = re.findall(r"get_ports \{([^}]*)\}", line)
        names = {name for group in ports for name in group.split()}
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line)
            period = re.search(r"-period (\S+)", line)
            if name and period:
                sdc["clocks"][name.group(1)] = float(period.group(1))
        elif words[0] == "set_case_analysis":
            for name in names:
                sdc["case"][name] = words[1]
        elif words[0] in ("set_input_delay", "set_output_delay"):
            side = "max" if "-max" in words else "min" if "-min" in words else None
            kind = "input" if words[0] == "set_input_delay" else "output"
            for bound in ([side] if side else ["max", "min"]):
                sdc[f"{kind}_{bound}"] |= names
        elif words[0] == "set_max_delay" and "-from" in line:
            sdc["max_delay_from"] |= names
        elif words[0] == "set_driving_cell":
            sdc["driving_cell"] |= names
    return sdc


def file_tail(path, size=4096):
    with open(path, "rb") as handle:
        handle.seek(0, 2)
        handle.seek(max(0, handle.tell() - size))
        return handle.read().decode(errors="replace")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("views", type=pathlib.Path)
parser.add_argument("--gds-source", type=pathlib.Path, required=True)
parser.add_argument("--untimed", nargs="*", default=[])
arguments = parser.parse_args()
views = arguments.views

# PRESENCE
expected = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.pg.v"]
expected += [f"{TOP}.{corner}.lib" for corner in CORNERS] + [f"{TOP}.{corner}.spef" for corner in CORNERS]
expected += [f"{TOP}.{mode}.{corner}.sdc" for mode in MODES for corner in CORNERS]
expected += [f"reports/timing.{mode}.{corner}.rpt" for mode in MODES for corner in CORNERS]
expected += ["reports/ir_drop.rpt", "reports/congestion.rpt"]
present = set()
for name in expected:
    path = views / name
    if not path.exists():
        check(False, f"missing {path}")
    elif path.stat().st_size == 0:
        check(False, f"empty {path}")
    else:
        present.add(name)
check(len(present) == len(expected), f"{len(present)} of {len(expected)} views present and not empty")

# NETLISTS
ports = {}
if f"{TOP}.v" in present:
    ports = netlist_ports(views / f"{TOP}.v")
    check(len(ports) > 0 and all(name not in ports for name in SUPPLIES),
          f"netlist: {len(ports)} port bits, no supply port")
signals = {name for name in ports if name not in CLOCKS}
if f"{TOP}.pg.v" in present and ports:
    supplied = netlist_ports(views / f"{TOP}.pg.v")
    lost = set(ports) - set(supplied)
    check(not lost and all(supplied.get(name) == "inout" for name in SUPPLIES),
          f"netlist with supply pins: the same {len(set(supplied) & set(ports))} port bits, VDD and VSS inout"
          + (f"; lost {short(lost)}" if lost else ""))
    plain_count = instance_count(views / f"{TOP}.v")
    supplied_count = instance_count(views / f"{TOP}.pg.v")
    check(plain_count > 0 and supplied_count >= plain_count,
          f"netlists: {plain_count} instances, {supplied_count} with supply pins")

# GDS
gds_box = None
if f"{TOP}.gds" in present:
    same = arguments.gds_source.exists() and sha256(views / f"{TOP}.gds") == sha256(arguments.gds_source)
    check(same, f"GDS is a copy of {arguments.gds_source}")
    layout = db.Layout()
    try:
        layout.read(str(views / f"{TOP}.gds"))
        cell = layout.cell(TOP)
    except RuntimeError as error:
        cell = None
        print(f"NOTE  {error}")
    if check(cell is not None, f"GDS has the cell {TOP}"):
        gds_box = cell.dbbox()

# LEF
if f"{TOP}.lef" in present:
    lef = read_lef(views / f"{TOP}.lef")
    check(lef["macro"] == TOP and lef["class"] == "BLOCK", f"LEF: macro {lef['macro']} of class {lef['class']}")
    if lef["size"] and gds_box:
        width, height = lef["size"]
        check(abs(width - gds_box.width()) < EDGE_TOLERANCE_UM and abs(height - gds_box.height()) < EDGE_TOLERANCE_UM,
              f"LEF size {width} x {height} um, GDS {gds_box.width()} x {gds_box.height()} um")
    else:
        check(False, "LEF or GDS without a size")
    pins = lef["pins"]
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports) - set(SUPPLIES)
    check(ports and not missing and not extra,
          f"LEF: {len(pins)} pins, every netlist port and the supplies"
          + (f"; missing {short(missing)}" if missing else "")
          + (f"; not in the netlist {short(extra)}" if extra else ""))
    wrong_direction = {name for name in set(ports) & set(pins)
                       if pins[name]["direction"] != ports[name].upper()}
    check(not wrong_direction, f"LEF pin directions match the netlist" +
          (f"; not {short(wrong_direction)}" if wrong_direction else ""))
    off_edge = set()
    bare = set()
    width, height = lef["size"] or (0.0, 0.0)
    for name in set(ports) & set(pins):
        shapes = [values for layer, values in pins[name]["shapes"] if layer in SIGNAL_LAYERS]
        if not shapes:
            bare.add(name)
            continue
        xs = [value for values in shapes for value in values[0::2]]
        ys = [value for values in shapes for value in values[1::2]]
        touching = (min(xs) < EDGE_TOLERANCE_UM or max(xs) > width - EDGE_TOLERANCE_UM
                    or min(ys) < EDGE_TOLERANCE_UM or max(ys) > height - EDGE_TOLERANCE_UM)
        if not touching:
            off_edge.add(name)
    check(not bare, "every signal pin has a shape on Metal2 to Metal5" + (f"; none on {short(bare)}" if bare else ""))
    check(not off_edge, "every signal pin reaches the block edge" + (f"; not {short(off_edge)}" if off_edge else ""))
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        check(pin is not None and pin["use"] == use and layers == {"TopMetal1"},
              f"LEF {name}: use {pin['use'] if pin else None}, shapes on {sorted(layers)}")
    check("TopMetal2" not in lef["layers"], f"LEF uses no TopMetal2 (layers {sorted(lef['layers'])})")

# LIBERTY
libraries = {}
for corner, (voltage, temperature) in CORNERS.items():
    name = f"{TOP}.{corner}.lib"
    if name not in present:
        continue
    library = read_liberty(views / name)
    libraries[corner] = library
    attributes = library["attributes"]
    try:
        nominal = (float(attributes.get("nom_voltage")), float(attributes.get("nom_temperature")))
    except (TypeError, ValueError):
        nominal = None
    check(nominal == (voltage, temperature) and library["cell"] == TOP and library["bad_values"] == 0,
          f"{corner}: cell {library['cell']}, {nominal} V and C, {library['bad_values']} values not finite")
    pins = library["pins"]
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports) - set(SUPPLIES)
    check(ports and not missing and not extra, f"{corner}: {len(pins)} pins, every netlist port"
          + (f"; missing {short(missing)}" if missing else "")
          + (f"; not in the netlist {short(extra)}" if extra else ""))
    wrong_direction = {port for port in set(ports) & set(pins) if pins[port]["direction"] != ports[port]}
    check(not wrong_direction, f"{corner}: pin directions match the netlist"
          + (f"; not {short(wrong_direction)}" if wrong_direction else ""))
    for clock in CLOCKS:
        pin = pins.get(clock, {"clock": False, "timing": []})
        early = first_value(pin, "min_clock_tree_path", "cell_rise")
        late = first_value(pin, "max_clock_tree_path", "cell_rise")
        if check(pin["clock"] and early is not None and late is not None and 0 < early <= late,
                 f"{corner}: {clock} is a clock with its tree's insertion"):
            print(f"FIGURE  {corner} {clock} insertion min {early:.3f} max {late:.3f} ns")
    unarced = set()
    for port in signals & set(pins):
        if untimed(port, arguments.untimed):
            continue
        # The resets have no hold check, so their arcs are setup only.
        needed = ("rising_edge",) if ports[port] == "output" else ("setup_rising",) if port in RESETS \
            else ("setup_rising", "hold_rising")
        related = {timing["timing_type"] for timing in pins[port]["timing"] if timing["related_pin"] == clock_of(port)}
        if not set(needed) <= related:
            unarced.add(f"{port} ({clock_of(port)})")
    check(not unarced, f"{corner}: every timed port has its arcs to its clock" +
          (f"; none on {short(unarced)}" if unarced else ""))

# A model written with several corners loaded carries the slow clock-to-output at fast, so the corners must order.
if len(libraries) == len(CORNERS) and ports:
    disordered = set()
    compared = 0
    for port in ports:
        for timing_type, table in (("rising_edge", "cell_rise"), ("max_clock_tree_path", "cell_rise")):
            figures = [first_value(libraries[corner]["pins"].get(port, {"timing": []}), timing_type, table)
                       for corner in FAST_TO_SLOW]
            if None in figures:
                continue
            compared += 1
            if not figures[0] < figures[1] < figures[2]:
                disordered.add(port)
    check(compared > 0 and not disordered, f"clock-to-output and insertion rise from fast to typical to slow on "
          f"{compared} arcs" + (f"; not on {short(disordered)}" if disordered else ""))

# SPEF
for corner in CORNERS:
    name = f"{TOP}.{corner}.spef"
    if name not in present:
        continue
    design = None
    spef_ports = set()
    nets = 0
    with open(views / name) as handle:
        in_ports = False
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*PORTS"):
                in_ports = True
            elif line.startswith("*D_NET"):
                in_ports = False
                nets += 1
            elif in_ports and line.strip() and not line.startswith("*"):
                spef_ports.add(line.split()[0])
    lost = set(ports) - spef_ports
    ended = file_tail(views / name).rstrip().endswith("*END")
    check(design == TOP and nets > 0 and not lost and ended,
          f"{corner} SPEF: design {design}, {nets} nets, {len(spef_ports)} ports, complete to its last *END"
          + (f"; ports missing {short(lost)}" if lost else ""))

# SDC
for mode, expectation in MODES.items():
    for corner in CORNERS:
        name = f"{TOP}.{mode}.{corner}.sdc"
        if name not in present:
            continue
        sdc = read_sdc(views / name)
        check(sdc["clocks"] == expectation["clocks"], f"{mode} {corner} SDC: clocks {sdc['clocks']}")
        check(all(sdc["case"].get(port) == value for port, value in expectation["held"].items()),
              f"{mode} {corner} SDC: case analysis {sdc['case']}")
        inputs = {port for port in signals if ports[port] == "input"} - set(expectation["held"])
        outputs = {port for port in ports if ports[port] == "output"}
        unbounded = {port for port in inputs if port not in RESETS
                     and not {port} <= sdc["input_max"] & sdc["input_min"]}
        unbounded |= {port for port in RESETS if port not in sdc["max_delay_from"]}
        unbounded |= {port for port in outputs if not {port} <= sdc["output_max"] & sdc["output_min"]}
        undriven = {port for port, direction in ports.items() if direction == "input"} - sdc["driving_cell"]
        check(not unbounded, f"{mode} {corner} SDC: every port has its budget or bound" +
              (f"; none on {short(unbounded)}" if unbounded else ""))
        check(not undriven, f"{mode} {corner} SDC: every input has its driving cell" +
              (f"; none on {short(undriven)}" if undriven else ""))

# REPORTS
summary = re.compile(r"^(setup|hold)\s+worst slack\s+(-?[\d.]+) ns\s+TNS\s+(-?[\d.]+) ns\s+violating endpoints (\d+)")
for mode in MODES:
    for corner in CORNERS:
        name = f"reports/timing.{mode}.{corner}.rpt"
        if name not in present:
            continue
        found = {}
        for line in (views / name).read_text().splitlines():
            match = summary.match(line)
            if match:
                found[match.group(1)] = match.groups()[1:]
        if check(set(found) == {"setup", "hold"}, f"timing {mode} {corner}: setup and hold summary"):
            for kind, (slack, tns, count) in sorted(found.items(), reverse=True):
                print(f"FIGURE  {mode} {corner} {kind} worst {slack} ns, TNS {tns} ns, {count} endpoints violating")

if "reports/ir_drop.rpt" in present:
    text = (views / "reports/ir_drop.rpt").read_text()
    drops = dict(re.findall(r"Net\s+:\s+(\S+)[\s\S]*?Percentage drop\s*:\s*([\d.]+)\s*%", text))
    if check(set(drops) == set(SUPPLIES), f"IR drop: a figure for {sorted(drops)}"):
        for net, drop in sorted(drops.items()):
            print(f"FIGURE  IR drop {net} {drop}%")

if "reports/congestion.rpt" in present:
    text = (views / "reports/congestion.rpt").read_text()
    total = re.search(r"^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.MULTILINE)
    if check(total is not None, "congestion: a total row"):
        print(f"FIGURE  global route of the final netlist: {total.group(1)}% of the tracks, overflow {total.group(4)}")

print(f"VIEWS CHECK FAIL ({failures})" if failures else "VIEWS CHECK PASS")
sys.exit(1 if failures else 0)
