#!/usr/bin/env python3
"""Works out the edits that take a routed database's netlist to a patched synthesized netlist."""

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import count_cells  # noqa: E402
from count_cells import CountError  # noqa: E402

LEAF_FANOUT = 8
SCAN_PORTS = re.compile(r"^scan_out$")

# Net limits for the ECO's own nets: the kit's fanout of 8 and each driver's max_capacitance in the Liberty (0.3 pF
# on a size 1 cell, where the slow corner's slew comes near its limit of 2.5 ns). Buffers are sized, and new drivers
# sized up where the family allows, to 0.05 pF for each unit of drive, which keeps the slew near 0.5 ns. Wire
# capacitance is the flow's signal estimate on the minimum-spanning tree of the pins.
DBU_PER_UM = 1000
NET_FANOUT = 8
CAP_PER_DRIVE = 0.05
LARGEST_SIZE_UP = 4
WIRE_CAP_PER_UM = 1.8e-4
BUFFERS = ("sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")
LONG_WIRE_CAP = 0.03
LONG_WIRE_RATIO = 2.5
TIE_FANOUT = 8
TIE_RADIUS_UM = 25
FREED_BUFFER_RADIUS_UM = 30
DONT_USE = {"sg13g2_lgcp_1", "sg13g2_sighold", "sg13g2_slgcp_1", "sg13g2_dfrbp_2"}


# NETLISTS
def database_names(design):
    """Real names of the nets of the flat database netlist, keyed as count_cells keys them."""
    names = {}
    module = design["modules"]["ah_transform"]
    for name, net in sorted(module.get("netnames", {}).items(), key=lambda item: item[1].get("hide_name", 0)):
        bits = net["bits"]
        offset = net.get("offset", 0)
        for index, bit in enumerate(bits):
            if bit in ("0", "1", "x", "z"):
                continue
            position = offset + (len(bits) - 1 - index if net.get("upto") else index)
            label = f"{name}[{position}]" if len(bits) > 1 else name
            names.setdefault(f"#{bit}", label)
    return names


def load(path, liberty, liberty_paths, work, label):
    design = count_cells.read_netlist(path, liberty_paths, work, label)
    cells, ports, net_names = count_cells.flatten(design, liberty)
    anchors = count_cells.name_anchors(cells, net_names, liberty)
    return design, {"cells": cells, "ports": ports, "anchors": anchors, "net_names": net_names}


def plain_types(cells):
    return {path: (count_cells.base_type(kind).lstrip("s") if "dfrbp" in kind else kind, unit, pins)
            for path, (kind, unit, pins) in cells.items()}


def read_locations(path):
    locations = {}
    with open(path) as handle:
        for line in handle:
            name, x, y = line.rsplit(None, 2)
            locations[name] = (int(x), int(y))
    return locations


def constant_of(kind, liberty):
    functions = liberty[kind][1]
    values = set(functions.values())
    if functions and values <= {"0", "1"}:
        return values.pop()
    return None


def clock_source(sim, cells, net):
    """The port or clock gate behind a clock net, past buffers and gates."""
    for _ in range(64):
        driver = sim["drivers"].get(net)
        if driver is None:
            return None
        path, pin, _ = driver
        if path == "port":
            return pin
        pins = cells[path][2]
        if path in sim["buffers"]:
            net = sim["inputs_of"](path)[0][1]
        elif "CLK" in pins:
            net = pins["CLK"][1][0]
        else:
            return None
    return None


def distance(first, second):
    if first is None or second is None:
        return 0.0
    return math.hypot(first[0] - second[0], first[1] - second[1])


def mean(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def read_pin_capacitance(paths):
    """Pin capacitance in pF, {cell: {pin: value}}, from the first Liberty file that defines the cell. An output pin
    gives its max_capacitance."""
    found = {}
    for path in paths:
        cell = None
        pin = None
        own = {}
        with open(path) as handle:
            for line in handle:
                header = count_cells.CELL_HEADER.match(line)
                if header:
                    cell = header.group(1) if header.group(1) not in found else None
                    if cell:
                        own[cell] = {}
                    pin = None
                    continue
                if cell is None:
                    continue
                pin_match = re.match(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if pin_match:
                    pin = pin_match.group(1)
                    continue
                value = re.match(r"^\s*(max_)?capacitance\s*:\s*([0-9.eE+-]+)", line)
                if value and pin and (pin not in own[cell] or value.group(1)):
                    own[cell][pin] = float(value.group(2))
        for cell, pins in own.items():
            found.setdefault(cell, pins)
    return found


def spanning_length(points):
    """Length in um of the rectilinear minimum spanning tree of the points."""
    points = [point for point in points if point is not None]
    if len(points) < 2:
        return 0.0
    best = {index: abs(points[index][0] - points[0][0]) + abs(points[index][1] - points[0][1])
            for index in range(1, len(points))}
    total = 0
    while best:
        index = min(best, key=best.get)
        total += best.pop(index)
        x, y = points[index]
        for other in best:
            step = abs(points[other][0] - x) + abs(points[other][1] - y)
            if step < best[other]:
                best[other] = step
    return total / DBU_PER_UM


def drive(master):
    found = re.search(r"_(\d+)$", master)
    return int(found.group(1)) if found else 1


def median(points):
    """The point that minimizes the rectilinear distance to the points, coordinate by coordinate."""
    points = [point for point in points if point is not None]
    if not points:
        return None
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    return (xs[(len(xs) - 1) // 2] + xs[len(xs) // 2]) // 2, (ys[(len(ys) - 1) // 2] + ys[len(ys) // 2]) // 2


# THE ECO
class Patch:
    def __init__(self, database, patched, liberty, locations, prefix, proof_limits):
        self.proof_limits = proof_limits
        self.db = database
        self.new = patched
        self.liberty = liberty
        self.locations = locations
        self.prefix = prefix
        self.db_sim = database["sim"]
        self.new_sim = patched["sim"]
        self.db_anchor = {name: path for path, name in self.db_sim["anchors"].items()}

        # Loads of every database net, and its driver's place.
        self.db_loads = collections.defaultdict(list)
        for path, (kind, unit, pins) in database["cells"].items():
            for pin, (direction, nets) in pins.items():
                if direction == "input":
                    for net in nets:
                        self.db_loads[net].append((path, pin))
        self.fanout = {net: len(loads) for net, loads in self.db_loads.items()}

        # Database nets by proved function. Tie cells stand for constants and are never shared.
        self.by_value = collections.defaultdict(list)
        for net, function in self.db_sim["values"].items():
            driver = self.db_sim["drivers"].get(net)
            if net.startswith("const:") or driver is None:
                continue
            if driver[0] != "port" and constant_of(database["cells"][driver[0]][0], liberty) is not None:
                continue
            if driver[0] != "port" and "GCLK" in database["cells"][driver[0]][2]:
                continue
            self.by_value[function].append(net)

        self.new_load_index = collections.defaultdict(list)
        for path, (kind, unit, pins) in patched["cells"].items():
            for pin, (direction, nets) in pins.items():
                if direction == "input" and nets:
                    self.new_load_index[nets[0]].append((path, pin))

        self.added = {}          # patched path: database name
        self.added_order = []
        self.new_nets = {}       # patched net: new net name
        self.connections = []    # (cell, pin, net) with cell and net as database names or new names
        self.ties = []           # (cell, pin, value)
        self.rewired = []        # (database path, pin)
        self.place = {}
        self.reused = {}         # patched path: database path of the freed cell that takes it
        self.master_of = {}      # patched path: master, where a new cell is sized up for its load
        self.buffer_cells = {}   # new buffer name: (master, place)
        self.buffer_nets = 0
        self.repeaters = 0
        self.reused_buffers = []
        self.reused_ties = []
        self.tie_groups = []     # (value, place) of each new tie cell

    # NAMES
    def cell_name(self, path):
        if path in self.new_sim["anchors"]:
            kind, unit, pins = self.new["cells"][path]
            if unit != "top":
                return f"{unit}/{path[len(unit) + 1:]}"
            return path
        return f"{self.prefix}_cell_{len(self.added_order)}"

    def net_for(self, path, pin):
        key = (path, pin)
        if key not in self.new_nets:
            self.new_nets[key] = f"{self.prefix}_net_{len(self.new_nets)}"
        return self.new_nets[key]

    def net_place(self, net):
        driver = self.db_sim["drivers"].get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            place = mean([self.locations.get(path) for path, _ in self.db_loads.get(net, [])[:8]])
            return place or self.locations.get(self.port_label(driver[1], driver[2]))
        return self.locations.get(driver[0])

    def port_label(self, name, index):
        width = len(self.db["ports"][name][1])
        return f"port:{name}[{index}]" if width > 1 else f"port:{name}"

    # SOURCES
    def choose(self, candidates, near):
        """The nearest candidate net with room for one more load, else the nearest."""
        def key(net):
            full = self.fanout.get(net, 0) >= LEAF_FANOUT
            return (full, distance(self.net_place(net), near))
        return min(candidates, key=key)

    def source(self, net, near):
        """('db', net), ('new', path, pin) or ('tie', value) for a net of the patched netlist."""
        sim = self.new_sim
        for _ in range(1000):
            if net.startswith("const:"):
                return ("tie", "1" if net == "const:1" else "0")
            driver = sim["drivers"].get(net)
            if driver is None:
                raise CountError(f"patched net {self.new['net_names'].get(net, net)} has no driver")
            if driver[0] != "port" and driver[0] in sim["buffers"]:
                net = sim["inputs_of"](driver[0])[0][1]
                continue
            break
        path, pin, index = driver
        if path != "port":
            kind = self.new["cells"][path][0]
            constant = constant_of(kind, self.liberty)
            if constant is not None:
                return ("tie", constant)
            if path in self.added:
                return ("new", path, pin)
            if path in sim["anchors"]:
                old = self.db_anchor.get(sim["anchors"][path])
                if old is None:
                    return ("new", path, pin)
                return ("db", self.db["cells"][old][2][pin][1][index])
        candidates = self.by_value.get(sim["values"].get(net))
        if candidates:
            return ("db", self.choose(candidates, near))
        if path == "port":
            return ("db", self.port_net(pin, index))
        return ("new", path, pin)

    def port_net(self, name, index):
        """The database's own net on an input port that the base may leave unread."""
        port = self.db["ports"].get(name)
        if port is None or port[0] != "input" or index >= len(port[1]):
            raise CountError(f"the database has no input port {name} bit {index}")
        net = port[1][index]
        if net.startswith("const:"):
            raise CountError(f"input port {name} bit {index} of the database is tied to a constant")
        return net

    # WORK LIST
    def add_cell(self, path):
        if path in self.added:
            return
        kind, unit, pins = self.new["cells"][path]
        if path in self.new_sim["anchors"] and not kind.startswith("sg13g2_dfrbpq"):
            raise CountError(f"new anchor {path} of type {kind}: only flops can be added")
        self.added[path] = self.cell_name(path)
        self.added_order.append(path)
        for pin, (direction, nets) in sorted(pins.items()):
            if direction == "input" and pin != "CLK":
                self.need(nets[0])

    def need(self, net):
        found = self.source(net, None)
        if found[0] == "new":
            self.add_cell(found[1])

    def build(self):
        sim = self.new_sim
        # Registers whose inputs compute something else, and new registers.
        # A register that is new comes in only where a changed cone reads it, since the flow has already dropped
        # registers that nothing reads.
        for path, name in sorted(sim["anchors"].items()):
            old = self.db_anchor.get(name)
            if old is None:
                continue
            old_inputs = self.db_sim["anchor_inputs"][name][3]
            for pin, function in sim["anchor_inputs"][name][3].items():
                if pin in old_inputs and old_inputs[pin] != function:
                    if pin == "CLK":
                        raise CountError(f"register {name} changes its clock")
                    self.rewired.append((old, pin, path))
                    self.need(self.new["cells"][path][2][pin][1][0])
        for name, function in sim["port_values"].items():
            if self.db_sim["port_values"].get(name) != function and not SCAN_PORTS.match(name):
                raise CountError(f"output port {name} changes: the ECO cannot redrive a port")

    # PLACEMENT
    # New cells start at the median place of what they connect to, found again a few times as chains of new cells
    # settle. The median keeps a cell with one far connection among its near ones, so that a chain of new cells
    # crosses a long distance once instead of in every stage.
    def places(self, fixed=None):
        fixed = fixed or {}
        neighbours = collections.defaultdict(list)
        for path in self.added_order:
            for pin, (direction, nets) in self.new["cells"][path][2].items():
                if pin == "CLK":
                    continue
                if direction == "input":
                    neighbours[path].append(("net", nets[0]))
                else:
                    for load, _ in self.new_loads(nets[0]):
                        neighbours[path].append(("cell", load))
        place = {path: fixed.get(path) for path in self.added_order}

        def where(item):
            kind, what = item
            if kind == "cell":
                if what in place:
                    return place[what]
                name = self.new_sim["anchors"].get(what)
                old = self.db_anchor.get(name) if name else None
                return self.locations.get(old) if old else None
            found = self.source(what, None)
            if found[0] == "db":
                return self.net_place(found[1])
            if found[0] == "new":
                return place.get(found[1])
            return None

        for _ in range(8):
            for path in self.added_order:
                if path not in fixed:
                    place[path] = median([where(item) for item in neighbours[path]]) or place[path]
        fallback = mean([self.locations.get(old) for old, _, _ in self.rewired])
        for path in self.added_order:
            if place[path] is None:
                place[path] = fallback
            if place[path] is None:
                raise CountError(f"no place for {path}")
        self.place = place

    def new_loads(self, net):
        return self.new_load_index.get(net, [])

    # CONNECTIONS
    def connect_source(self, cell, pin, net, near):
        found = self.source(net, near)
        if found[0] == "tie":
            self.ties.append((cell, pin, found[1], near))
        elif found[0] == "new":
            self.connections.append((cell, pin, ("new", self.net_for(found[1], found[2]))))
        else:
            self.fanout[found[1]] = self.fanout.get(found[1], 0) + 1
            self.connections.append((cell, pin, ("db", found[1])))

    def wire(self):
        for path in self.added_order:
            kind, unit, pins = self.new["cells"][path]
            name = self.added[path]
            for pin, (direction, nets) in sorted(pins.items()):
                if direction == "output":
                    self.connections.append((("new", name), pin, ("new", self.net_for(path, pin))))
                elif pin != "CLK":
                    self.connect_source(("new", name), pin, nets[0], self.place[path])
        for old, pin, path in self.rewired:
            self.connect_source(("db", old), pin, self.new["cells"][path][2][pin][1][0], self.locations.get(old))

    # CLOCK LEAVES
    # A new register joins the nearest leaf of its own clock or gate that has fewer than eight sinks.
    def clocks(self):
        leaves = collections.defaultdict(list)
        for path, (kind, unit, pins) in self.db["cells"].items():
            if path in self.db_sim["anchors"] and "CLK" in pins and "Q" in pins:
                net = pins["CLK"][1][0]
                leaves[self.db_sim["values"].get(net)].append(net)
        for path in self.added_order:
            pins = self.new["cells"][path][2]
            if "CLK" not in pins:
                continue
            clock = self.new_sim["values"].get(pins["CLK"][1][0])
            candidates = [net for net in set(leaves.get(clock, [])) if self.fanout.get(net, 0) < LEAF_FANOUT]
            if not candidates:
                raise CountError(f"no clock leaf with room for {path}")
            leaf = min(candidates, key=lambda net: distance(self.net_place(net), self.place[path]))
            self.fanout[leaf] += 1
            self.connections.append((("new", self.added[path]), "CLK", ("db", leaf)))

    # SCAN CHAINS
    # New registers go into a chain just ahead of the nearest scan register of the same clock that is not the second
    # stage of a synchronizer. A new synchronizer's first stage goes in with its second stage right after it.
    def scan(self):
        cells = self.db["cells"]
        sim = self.db_sim
        chain_flops = collections.defaultdict(list)
        for path, (kind, unit, pins) in cells.items():
            if "SCD" not in pins or path not in sim["anchors"]:
                continue
            source = sim["drivers"].get(pins["SCD"][1][0])
            while source and source[0] != "port" and source[0] in sim["buffers"]:
                source = sim["drivers"].get(sim["inputs_of"](source[0])[0][1])
            if source and source[0] != "port" and "stage1_q" in source[0]:
                continue
            chain_flops[clock_source(sim, cells, pins["CLK"][1][0])].append(path)

        flops = [path for path in self.added_order if "CLK" in self.new["cells"][path][2]]
        second_of = {}
        for path in flops:
            if "stage1_q" in path:
                q_net = self.new["cells"][path][2]["Q"][1][0]
                seconds = [load for load, pin in self.new_loads(q_net) if pin == "D" and load in flops]
                if len(seconds) != 1:
                    raise CountError(f"synchronizer {path} drives {len(seconds)} new registers")
                second_of[path] = seconds[0]
        seconds = set(second_of.values())
        taken = set()
        self.chain_links = []
        for path in flops:
            if path in seconds:
                continue
            group = [path] + ([second_of[path]] if path in second_of else [])
            clock = clock_source(self.new_sim, self.new["cells"], self.new["cells"][path][2]["CLK"][1][0])
            candidates = [flop for flop in chain_flops.get(clock, []) if flop not in taken]
            if not candidates:
                raise CountError(f"no scan register on the clock of {path}")
            after = min(candidates, key=lambda flop: distance(self.locations.get(flop), self.place[path]))
            taken.add(after)
            after_pins = cells[after][2]
            previous = ("db", after_pins["SCD"][1][0])
            for flop in group:
                name = self.added[flop]
                self.connections.append((("new", name), "SCD", previous))
                self.connections.append((("new", name), "SCE", ("db", after_pins["SCE"][1][0])))
                previous = ("new", self.net_for(flop, "Q"))
            self.connections.append((("db", after), "SCD", previous))
            self.chain_links.append((group, after))

    # DEAD LOGIC
    # Cells whose every load went to new logic are removed, back from the rewired pins.
    def sweep(self):
        cells = self.db["cells"]
        change = collections.Counter()
        for cell, pin, (kind, net) in self.connections:
            if cell[0] == "db":
                change[cells[cell[1]][2][pin][1][0]] -= 1
            if kind == "db":
                change[net] += 1
        loads = {net: len(self.db_loads.get(net, [])) + count for net, count in change.items()}
        ports = {net for direction, nets in self.db["ports"].values() for net in nets}
        removed = []
        work = [net for net, count in loads.items() if count == 0]
        while work:
            net = work.pop()
            if net in ports:
                continue
            driver = self.db_sim["drivers"].get(net)
            if driver is None or driver[0] == "port" or driver[0] in self.db_sim["anchors"]:
                continue
            path = driver[0]
            if path in removed:
                continue
            outputs = [nets[0] for direction, nets in cells[path][2].values() if direction == "output"]
            if any(loads.get(output, len(self.db_loads.get(output, []))) > 0 for output in outputs):
                continue
            removed.append(path)
            for pin, (direction, nets) in cells[path][2].items():
                if direction == "input":
                    source = nets[0]
                    loads[source] = loads.get(source, len(self.db_loads.get(source, []))) - 1
                    if loads[source] == 0:
                        work.append(source)
        self.removed = removed

    # FREED CELLS
    # A new logic cell takes the place of a removed cell of the same master where one is free, nearest first, and
    # then of a cell of the same function and at least its drive. The freed cell stays where it stands and only its
    # pins are connected again, as a spare cell would be.
    def reuse(self):
        cells = self.db["cells"]
        freed = collections.defaultdict(list)
        for path in self.removed:
            freed[count_cells.base_type(cells[path][0])].append(path)
        wanted = [path for path in self.added_order if path not in self.new_sim["anchors"]]
        taken = set()
        for same_master in (True, False):
            pairs = []
            for path in wanted:
                if path in self.reused:
                    continue
                kind, unit, pins = self.new["cells"][path]
                for old in freed.get(count_cells.base_type(kind), []):
                    if old in taken or set(cells[old][2]) != set(pins):
                        continue
                    if (cells[old][0] == kind) != same_master or drive(cells[old][0]) < drive(kind):
                        continue
                    pairs.append((distance(self.place[path], self.locations.get(old)), path, old))
            for _, path, old in sorted(pairs):
                if path not in self.reused and old not in taken:
                    self.reused[path] = old
                    taken.add(old)
        self.path_of = {name: path for path, name in self.added.items()}
        names = {self.added[path]: old for path, old in self.reused.items()}
        self.connections = [(("db", names[cell[1]]) if cell[0] == "new" and cell[1] in names else cell, pin, net)
                            for cell, pin, net in self.connections]
        self.removed = [path for path in self.removed if path not in taken]
        self.places({path: self.locations.get(old) for path, old in self.reused.items()})

    # TIES
    # New registers close together share a tie cell, and a tie cell that the patch frees serves first.
    def share_ties(self):
        cells = self.db["cells"]
        groups = []
        for path in self.removed:
            value = constant_of(cells[path][0], self.liberty)
            if value is not None:
                output = [nets[0] for direction, nets in cells[path][2].values() if direction == "output"][0]
                groups.append({"value": value, "place": self.locations.get(path), "members": [], "cell": path,
                               "net": output})
        ties = [(cell, pin, value, self.cell_place(cell) or near) for cell, pin, value, near in self.ties]
        for cell, pin, value, near in sorted(ties, key=lambda tie: (tie[2], tie[3] or (0, 0))):
            room = [group for group in groups if group["value"] == value and len(group["members"]) < TIE_FANOUT
                    and distance(group["place"], near) <= TIE_RADIUS_UM * DBU_PER_UM]
            if room:
                group = min(room, key=lambda group: distance(group["place"], near))
            else:
                group = {"value": value, "place": near, "members": [], "cell": None}
                groups.append(group)
            group["members"].append((cell, pin, near))
        for group in groups:
            if not group["members"]:
                continue
            if group["cell"]:
                self.removed.remove(group["cell"])
                self.reused_ties.append(group["cell"])
                target = ("db", group["net"])
            else:
                target = ("tie", len(self.tie_groups))
                self.tie_groups.append((group["value"], mean([near for _, _, near in group["members"]])))
            for cell, pin, _ in group["members"]:
                self.connections.append((cell, pin, target))

    # BUFFERS
    # Every net that the ECO drives, and every net of the base that it loads anew, is held to the fanout of 8 and to
    # CAP_PER_DRIVE of its driver on the estimate. Loads over that go behind buffers placed at the middle of each
    # group, a freed buffer of the base where one is close enough. A new driver is sized up before a tree is built.
    # Nets of the base keep their own loads and driver.
    def master(self, cell):
        kind, name = cell
        if kind == "db":
            return self.db["cells"][name][0]
        if name in self.buffer_cells:
            return self.buffer_cells[name][0]
        path = self.path_of[name]
        return self.master_of.get(path, self.new["cells"][path][0].replace("sg13g2_dfrbpq", "sg13g2_sdfrbpq"))

    def cell_place(self, cell):
        kind, name = cell
        if kind == "db":
            return self.locations.get(name)
        if name in self.buffer_cells:
            return self.buffer_cells[name][1]
        return self.place.get(self.path_of[name])

    def estimate(self, driver, items):
        return sum(cap for _, _, cap in items) + WIRE_CAP_PER_UM * spanning_length(
            [driver] + [place for _, place, _ in items])

    def family(self, kind):
        """Masters of the same function as a new cell, weakest first."""
        pins = set(self.pin_caps.get(kind, {}))
        masters = [master for master in self.liberty if master.startswith("sg13g2_") and master not in DONT_USE
                   and count_cells.base_type(master) == count_cells.base_type(kind)
                   and set(self.pin_caps.get(master, {})) == pins and drive(master) <= LARGEST_SIZE_UP
                   and self.liberty[master][1] == self.liberty[kind][1]]
        return sorted(masters, key=drive) or [kind]

    def max_load(self, master):
        outputs = self.liberty.get(master, (False, {}))[1]
        limits = [self.pin_caps.get(master, {}).get(pin) for pin in outputs]
        limits = [limit for limit in limits if limit]
        return min(limits) if limits else CAP_PER_DRIVE * drive(master)

    def groups(self, items, count):
        """count groups of the items, split across the longer side of their box in proportion."""
        if count <= 1 or len(items) <= 1:
            return [items]
        xs = [place[0] for _, place, _ in items if place]
        ys = [place[1] for _, place, _ in items if place]
        axis = 0 if (max(xs, default=0) - min(xs, default=0)) >= (max(ys, default=0) - min(ys, default=0)) else 1
        ordered = sorted(items, key=lambda item: (item[1] or (0, 0))[axis])
        first = count // 2
        cut = max(1, min(len(ordered) - 1, round(len(ordered) * first / count)))
        return self.groups(ordered[:cut], first) + self.groups(ordered[cut:], count - first)

    def fitting_groups(self, items):
        work = self.groups(items, math.ceil(len(items) / NET_FANOUT))
        done = []
        limit = CAP_PER_DRIVE * drive(BUFFERS[-1])
        while work:
            group = work.pop()
            centre = mean([place for _, place, _ in group])
            if len(group) > 1 and (len(group) > NET_FANOUT or self.estimate(centre, group) > limit):
                work += self.groups(group, 2)
            else:
                done.append(group)
        return done

    def new_buffer(self, group, freed, at=None):
        centre = at or mean([place for _, place, _ in group])
        load = self.estimate(centre, group)
        near = [path for path in freed if distance(self.locations.get(path), centre)
                <= FREED_BUFFER_RADIUS_UM * DBU_PER_UM
                and CAP_PER_DRIVE * drive(self.db["cells"][path][0]) >= load]
        net = f"{self.prefix}_buffer_net_{len(self.buffer_net_names)}"
        self.buffer_net_names.append(net)
        if near:
            path = min(near, key=lambda path: distance(self.locations.get(path), centre))
            freed.remove(path)
            self.reused_buffers.append(path)
            self.removed.remove(path)
            cell = ("db", path)
            master = self.db["cells"][path][0]
            centre = self.locations.get(path)
        else:
            master = next((master for master in BUFFERS if CAP_PER_DRIVE * drive(master) >= load), BUFFERS[-1])
            name = f"{self.prefix}_buffer_{len(self.buffer_cells)}"
            self.buffer_cells[name] = (master, centre)
            cell = ("new", name)
        self.connections.append((cell, "X", ("new", net)))
        for item, _, _ in group:
            self.attach(item, ("new", net))
        return (("cell", cell), centre, self.pin_caps.get(master, {}).get("A", 0.0))

    def attach(self, item, net):
        kind, what = item
        if kind == "load":
            cell, pin, _ = self.connections[what]
            self.connections[what] = (cell, pin, net)
        else:
            self.connections.append((what, "A", net))

    def tree(self, driver, fanout, cap, items, freed):
        """Buffers in front of the items until the driver sees at most fanout loads and cap pF. Returns the items
        that the driver then sees."""
        while len(items) > 1:
            if len(items) <= fanout and self.estimate(driver, items) <= cap:
                break
            groups = self.fitting_groups(items)
            if len(groups) >= len(items):
                break
            items = [self.new_buffer(group, freed) for group in groups]
        return items

    def buffer(self):
        cells = self.db["cells"]
        self.buffer_net_names = []
        freed = [path for path in self.removed if count_cells.base_type(cells[path][0]) == "buf"]
        reconnected = {(cell[1], pin) for cell, pin, _ in self.connections if cell[0] == "db"}
        removed = set(self.removed)
        drivers = {}
        loads = collections.defaultdict(list)
        for index, (cell, pin, net) in enumerate(self.connections):
            if net[0] == "tie":
                continue
            if pin in self.liberty[self.master(cell)][1]:
                drivers[net] = cell
            elif pin != "CLK":
                caps = self.pin_caps.get(self.master(cell), {})
                loads[net].append((("load", index), self.cell_place(cell), caps.get(pin, 0.0)))

        for net, items in sorted(loads.items()):
            if net[0] == "new":
                driver = drivers[net]
                place = self.cell_place(driver)
                base_items = []
                masters = [self.master(driver)]
                path = self.path_of.get(driver[1]) if driver[0] == "new" else None
                if path is not None and driver[1] not in self.buffer_cells:
                    masters = self.family(masters[0])
                    masters = [master for master in masters if drive(master) >= drive(self.master(driver))]
            else:
                found = self.db_sim["drivers"].get(net[1])
                if found is None or found[0] != "port" and found[0] in self.db_sim["anchors"] and \
                        "GCLK" in cells[found[0]][2]:
                    continue
                if found[0] == "port":
                    place = self.locations.get(self.port_label(found[1], found[2]))
                    masters = ["sg13g2_buf_4"]
                else:
                    place = self.locations.get(found[0])
                    masters = [cells[found[0]][0]]
                base_items = [(None, self.locations.get(path), self.pin_caps.get(cells[path][0], {}).get(pin, 0.0))
                              for path, pin in self.db_loads.get(net[1], [])
                              if path not in removed and (path, pin) not in reconnected]
                if len(items) < 2:
                    continue
            limit = self.max_load(masters[-1])
            if len(base_items) + len(items) > NET_FANOUT or self.estimate(place, base_items + items) > limit:
                fanout = max(1, NET_FANOUT - len(base_items))
                cap = max(limit - self.estimate(place, base_items), 0.0) if base_items else limit
                count = len(self.buffer_cells) + len(self.reused_buffers)
                items = self.tree(place, fanout, cap, items, freed)
                if len(self.buffer_cells) + len(self.reused_buffers) > count:
                    self.buffer_nets += 1

            # A long wire from a driver that cannot be sized for it gets a buffer beside the driver.
            load = self.estimate(place, items)
            if net[0] == "new":
                long_wire = LONG_WIRE_RATIO * CAP_PER_DRIVE * drive(masters[-1]) < load
            else:
                long_wire = found[0] != "port" and load - sum(cap for _, _, cap in items) > LONG_WIRE_CAP
            if long_wire:
                items = [self.new_buffer(items, freed, at=place)]
                self.repeaters += 1
                load = self.estimate(place, items)
            for item, _, _ in items:
                if item[0] == "cell":
                    self.attach(item, net)
            if len(masters) > 1:
                self.master_of[path] = next((master for master in masters if CAP_PER_DRIVE * drive(master) >= load),
                                            masters[-1])

    # CHECK
    # The edited database netlist is simulated and proved again, and every register input and output port must now
    # compute what the patched netlist computes.
    def edited_netlist(self):
        cells = {path: (kind, unit, {pin: (direction, list(nets)) for pin, (direction, nets) in pins.items()})
                 for path, (kind, unit, pins) in self.db["cells"].items()}
        anchors = dict(self.db_sim["anchors"])
        names = {}
        for path in self.added_order:
            if path in self.reused:
                continue
            kind, unit, pins = self.new["cells"][path]
            master = self.master(("new", self.added[path]))
            cells["new:" + self.added[path]] = (master, unit, {})
            names[self.added[path]] = "new:" + self.added[path]
            if path in self.new_sim["anchors"]:
                anchors["new:" + self.added[path]] = self.new_sim["anchors"][path]
        for name, (master, place) in self.buffer_cells.items():
            cells["new:" + name] = (master, "top", {})
            names[name] = "new:" + name
        for index, (value, place) in enumerate(self.tie_groups):
            cells[f"new:tie_{index}"] = ("sg13g2_tiehi" if value == "1" else "sg13g2_tielo", "top",
                                         {("L_HI" if value == "1" else "L_LO"): ("output", [f"tie:{index}"])})
        for cell, pin, (kind, net) in self.connections:
            key = cell[1] if cell[0] == "db" else names[cell[1]]
            net_id = {"db": net, "tie": f"tie:{net}"}.get(kind, "new:" + str(net))
            master = cells[key][0]
            direction = "output" if pin in self.liberty[master][1] else "input"
            cells[key][2][pin] = (direction, [net_id])
        for path in self.removed:
            del cells[path]
        return cells, anchors

    def check(self, cells, anchors, work):
        self.left_out = []
        edited = {"cells": cells, "ports": self.db["ports"],
                  "sim": count_cells.simulate(cells, self.db["ports"], anchors, self.liberty)}
        patched = {"cells": self.new["cells"], "ports": self.new["ports"], "sim": dict(self.new_sim)}
        self.check_figures = count_cells.match_exactly({"edited": edited, "patched": patched}, self.liberty, work,
                                                       "check", *self.proof_limits)
        sim = edited["sim"]
        wrong = []
        for name, (path, kind, unit, inputs) in patched["sim"]["anchor_inputs"].items():
            found = sim["anchor_inputs"].get(name)
            if found is None:
                self.left_out.append(name)
                continue
            for pin, function in inputs.items():
                if found[3].get(pin) != function:
                    wrong.append(f"{name}/{pin}")
        for name, function in patched["sim"]["port_values"].items():
            if sim["port_values"].get(name) != function and not SCAN_PORTS.match(name):
                wrong.append(f"port {name}")
        extra = sorted(set(sim["anchor_inputs"]) - set(patched["sim"]["anchor_inputs"]))
        return wrong, extra


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--locations", required=True, help="instance name and place, one a line")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--proof-conflicts", type=int, default=count_cells.PROOF_CONFLICTS)
    parser.add_argument("--proof-seconds", type=float, default=count_cells.PROOF_SECONDS)
    args = parser.parse_args()
    limits = (args.proof_conflicts, args.proof_seconds)

    try:
        liberty = count_cells.read_liberty(args.liberty)
        design, database = load(args.database, liberty, args.liberty, args.work, "database")
        database["real_names"] = database_names(design)
        _, patched = load(args.patched, liberty, args.liberty, args.work, "patched")

        # The database's hierarchy separator is '/' where synthesis kept a module, and its flops are scan flops of
        # any size, so names and types are brought to the synthesized form before the registers are paired.
        normal = {path.replace("/", "."): path for path in database["cells"]}
        anchors = count_cells.name_anchors({name: database["cells"][path] for name, path in normal.items()},
                                           database["net_names"], liberty)
        database["anchors"] = {normal[name]: anchor.replace("/", ".") for name, anchor in anchors.items()}
        count_cells.reconcile(database["anchors"], patched["anchors"], plain_types(database["cells"]),
                              plain_types(patched["cells"]))
        for netlist in (database, patched):
            netlist["sim"] = count_cells.simulate(netlist["cells"], netlist["ports"], netlist["anchors"], liberty)
        figures = count_cells.match_exactly({"database": database, "patched": patched}, liberty, args.work, "proof",
                                            *limits)
        patch = Patch(database, patched, liberty, read_locations(args.locations), args.prefix, limits)
        patch.pin_caps = read_pin_capacitance(args.liberty)
        patch.build()
        patch.places()
        patch.wire()
        patch.clocks()
        patch.scan()
        patch.sweep()
        patch.reuse()
        patch.share_ties()
        patch.buffer()
        wrong, extra = patch.check(*patch.edited_netlist(), args.work)
    except CountError as error:
        print(f"eco_patch: ERROR {error}", file=sys.stderr)
        return 2

    placed = [path for path in patch.added_order if path not in patch.reused]
    added = len(placed) + len(patch.buffer_cells) + len(patch.tie_groups)
    kinds = collections.Counter(count_cells.base_type(patch.master(("new", patch.added[path]))) for path in placed)
    kinds.update(count_cells.base_type(master) for master, _ in patch.buffer_cells.values())
    reused = collections.Counter(count_cells.base_type(database["cells"][old][0])
                                 for old in list(patch.reused.values()) + patch.reused_buffers + patch.reused_ties)
    print(f"cells added {added} ({len(patch.tie_groups)} ties), removed {len(patch.removed)}, "
          f"register pins rewired {len(patch.rewired)}")
    print("added by type: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    print(f"cells reused {sum(reused.values())} (freed base cells rewired in place): "
          + ", ".join(f"{kind} {count}" for kind, count in reused.most_common()))
    sized = sum(1 for path, master in patch.master_of.items()
                if drive(master) > drive(patched["cells"][path][0]))
    print(f"buffers added {len(patch.buffer_cells)}, {patch.repeaters} of them beside the driver of a long wire and the "
          f"rest in trees on {patch.buffer_nets} nets, freed buffers reused "
          f"{len(patch.reused_buffers)}, new cells sized up {sized}, tie requests {len(patch.ties)}")
    for group, after in patch.chain_links:
        print(f"scan: {' '.join(patch.added[path] for path in group)} ahead of {after}")
    if extra:
        print(f"registers of the database that the patched netlist lacks: {len(extra)}: {' '.join(extra[:20])}")
    if patch.left_out:
        print(f"registers of the patched netlist that no output or register reads, left out: {len(patch.left_out)}: "
              f"{' '.join(patch.left_out[:20])}")
    for line in count_cells.proof_lines(figures, "proof") + count_cells.proof_lines(patch.check_figures, "check"):
        print(line)
    if wrong:
        print(f"eco_patch: ERROR the edited netlist differs at {len(wrong)} points: {' '.join(wrong[:20])}",
              file=sys.stderr)
        return 1
    print("edited netlist: every register input and output port as in the patched netlist")

    real = database["real_names"]
    with open(args.edits, "w") as handle:
        def tcl(*words):
            handle.write(" ".join("{" + str(word) + "}" for word in words) + "\n")

        def name_of(item):
            kind, name = item
            return real.get(name, name) if kind in ("db",) and name.startswith("#") else name

        for path in placed:
            tcl("cell", patch.added[path], patch.master(("new", patch.added[path])), *patch.place[path])
        for name, (master, place) in patch.buffer_cells.items():
            tcl("cell", name, master, *place)
        for (path, pin), net in patch.new_nets.items():
            tcl("net", net)
        for net in patch.buffer_net_names:
            tcl("net", net)
        for index, (value, place) in enumerate(patch.tie_groups):
            tcl("tie", index, value, *(place or (0, 0)))
        for cell, pin, net in patch.connections:
            if net[0] == "tie":
                net = ("new", f"{patch.prefix}_tie_net_{net[1]}")
            tcl("connect", name_of(cell), pin, name_of(net))
        for path in patch.removed:
            tcl("remove", path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
