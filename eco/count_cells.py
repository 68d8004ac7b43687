#!/usr/bin/env python3
"""Counts the cells that an ECO adds, removes or reconnects, from the base and the patched synthesized netlists."""

import argparse
import collections
import hashlib
import json
import os
import random
import re
import subprocess
import sys

METHOD = """\
Method
  Both netlists are read by Yosys against the kit's Liberty and flattened here, keeping the instance path of every
  unit that synthesis kept as a module. Anchors are the flops, latches, clock gates and macros, matched by instance
  name (without the $_DFF_... suffix that names the inferred flop type; an unnamed flop is named after the net on its
  output, and an anchor named in one netlist only takes the other's name when the register and bit agree and are
  unique), and the ports, matched by name. Every other cell is logic. Buffers pass their input through and tie
  cells are constants.
  Logic is matched by function, since synthesis restructures logic that the RTL change does not touch. Every anchor
  output and input port drives a pseudo-random word of 4,096 patterns seeded by its name, and each net carries the
  value of its function of those sources (Liberty functions, evaluated bitwise). The patterns only pick candidates.
  Two nets compute the same function only when SAT sweeping (ABC &fraig, at most 10,000 conflicts a node) proves
  them equal, with the anchor outputs and input ports of both netlists as free inputs shared by name. A pair that the
  sweep leaves undecided, or every pair of a proof that runs out of time, counts as different. Anchor inputs and
  output ports are compared the same way, so an input whose function differs only on values that the patterns miss
  counts as changed.
  New logic is every patched logic cell whose function no net of the base computes, found from an anchor input or
  output port whose function changed, or from a new anchor, back through new logic only, since a net that the base
  computes already is taken from the base. Removed logic is found the same way from the base side.
  A new cell and a removed cell of the same type whose loads are the same (the same anchor pins, logic that both
  netlists compute, or cells so paired already) are one cell, kept in place. The other new cells and the new
  anchors are added. An anchor or a kept cell is changed when one of its inputs comes from a different source
  (another anchor or port, a net of another function, or another kept cell). A net whose old driver is removed and
  whose new driver is added keeps its loads, so those loads are not changed.
  Added plus changed is what the ECO places or reconnects on the routed base. Buffers are not counted, since the
  flow removes and rebuilds them, and a cell that only gains a load is not counted."""

SEQUENTIAL_GROUP = re.compile(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b")
CELL_HEADER = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
FUNCTION = re.compile(r"function\s*:\s*\"([^\"]*)\"")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SYMMETRIC_TYPES = re.compile(r"^(and|or|nand|nor|xor|xnor)\d+$")


class CountError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    """Returns {cell: (is_sequential, {output_pin: function})}."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read().splitlines()
        except OSError as error:
            raise CountError(f"cannot read Liberty {path}: {error}")
        name = None
        pin = None
        for line in text:
            header = CELL_HEADER.match(line)
            if header:
                name = header.group(1)
                cells[name] = [False, {}]
                continue
            if name is None:
                continue
            if SEQUENTIAL_GROUP.match(line):
                cells[name][0] = True
            pin_match = re.match(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if pin_match:
                pin = pin_match.group(1)
            function = FUNCTION.search(line)
            if function and pin:
                cells[name][1][pin] = function.group(1).strip()
    if not cells:
        raise CountError("no cells in the Liberty files")
    return cells


# NETLIST
def read_netlist(path, liberty_paths, work, label):
    if not os.path.isfile(path):
        raise CountError(f"{label} netlist {path} does not exist")
    os.makedirs(work, exist_ok=True)
    json_path = os.path.join(work, f"{label}.json")
    script = "".join(f"read_liberty -lib {lib}; " for lib in liberty_paths)
    script += f"read_verilog {path}; hierarchy -check -top ah_transform; write_json {json_path}"
    log_path = os.path.join(work, f"{label}.yosys.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        raise CountError(f"Yosys cannot read the {label} netlist {path} (exit {result.returncode}, see {log_path})")
    try:
        with open(json_path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CountError(f"cannot read Yosys output {json_path}: {error}")


def flatten(design, liberty):
    """Returns (cells, ports). cells: {path: (type, unit, {pin: (direction, [net])})}. Nets are strings."""
    modules = design.get("modules", {})
    top = modules.get("ah_transform")
    if top is None:
        raise CountError("no module ah_transform in the netlist")
    cells = {}
    ports = {}
    net_names = {}

    def net_name(scope, bit):
        if bit in ("0", "1"):
            return "const:" + bit
        if bit in ("x", "z"):
            return "const:x"
        return f"{scope}#{bit}"

    def walk(module, scope, unit, port_map):
        def resolve(bit):
            if isinstance(bit, int) and bit in port_map:
                return port_map[bit]
            return net_name(scope, bit)

        for name, net in sorted(module.get("netnames", {}).items()):
            if net.get("hide_name") or anonymous(name):
                continue
            for index, bit in enumerate(net["bits"]):
                label = (f"{scope}.{name}" if scope else name) + (f"[{index}]" if len(net["bits"]) > 1 else "")
                net_names.setdefault(resolve(bit), label)

        for name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            path = f"{scope}.{name}" if scope else name
            connections = {pin: [resolve(bit) for bit in bits] for pin, bits in cell["connections"].items()}
            child = modules.get(kind)
            if child is not None and not child.get("attributes", {}).get("blackbox"):
                child_map = {}
                for pin, port in child["ports"].items():
                    for index, bit in enumerate(port["bits"]):
                        if pin in connections and index < len(connections[pin]):
                            child_map[bit] = connections[pin][index]
                walk(child, path, unit or path, child_map)
                continue
            if kind not in liberty:
                raise CountError(f"cell {path} is of type {kind}, which no Liberty file defines")
            directions = cell.get("port_directions", {})
            pins = {}
            for pin, nets in connections.items():
                if pin not in directions:
                    raise CountError(f"cell {path} pin {pin} has no direction")
                pins[pin] = (directions[pin], nets)
            cells[path] = (kind, unit or "top", pins)

    walk(top, "", "", {})
    for name, port in top["ports"].items():
        ports[name] = (port["direction"], [net_name("", bit) for bit in port["bits"]])
    if not cells:
        raise CountError("the netlist has no cells")
    return cells, ports, net_names


# SIMULATION
# Every anchor output and input port gets a fixed pseudo-random word seeded by its name, in four blocks of 1,024
# patterns with a one probability of 1/2, 1/2, 7/8 and 1/8, so that wide AND and OR terms are exercised too. A net's
# word is then the value of its function over those patterns.
BLOCK = 1024
WIDTH = 4 * BLOCK
MASK = (1 << WIDTH) - 1


def source_word(name):
    seed = int.from_bytes(hashlib.blake2b(name.encode(), digest_size=8).digest(), "big")
    generator = random.Random(seed)
    word = 0
    for block, bias in enumerate((1, 1, 3, -3)):
        value = generator.getrandbits(BLOCK)
        for _ in range(abs(bias) - 1):
            value = value | generator.getrandbits(BLOCK) if bias > 0 else value & generator.getrandbits(BLOCK)
        word |= value << (block * BLOCK)
    return word


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[A-Za-z0-9_ ()~&|^]*", expression):
        raise CountError(f"cannot read the Liberty function {text}")
    return compile(expression, text, "eval")


def base_type(kind):
    name = kind[len("sg13g2_"):] if kind.startswith("sg13g2_") else kind
    return re.sub(r"_\d+$", "", name)


def anonymous(name):
    leaf = name.split(".")[-1]
    return bool(re.fullmatch(r"_\d+_", leaf)) or leaf.startswith("$")


def anchor_name(path):
    """Flop names without the suffix that says which inferred flop type it came from."""
    name = FLOP_SUFFIX.sub("", path)
    return None if anonymous(name) else name


def name_anchors(cells, net_names, liberty):
    anchors = {}
    for path, (kind, unit, pins) in cells.items():
        if liberty[kind][0] or not liberty[kind][1]:
            anchors[path] = anchor_name(path)
    for path in list(anchors):
        if anchors[path] is None:
            kind, unit, pins = cells[path]
            outputs = [net_names.get(net, path) for pin, (direction, nets) in sorted(pins.items())
                       if direction == "output" for net in nets]
            anchors[path] = ",".join(outputs)
    return anchors


def reconcile(base_anchors, patched_anchors, base_cells, patched_cells):
    """Gives an anchor that is named in one netlist only the name of the other's when the last part of the names
    (the register and bit, without the hierarchy that a flattened net name loses) is the same and unique."""
    def tails(anchors, cells, others):
        table = collections.defaultdict(list)
        for path, name in anchors.items():
            if name not in others:
                table[(cells[path][0], name.split(".")[-1])].append(path)
        return table

    base_names = set(base_anchors.values())
    patched_names = set(patched_anchors.values())
    base_tails = tails(base_anchors, base_cells, patched_names)
    patched_tails = tails(patched_anchors, patched_cells, base_names)
    for key, paths in patched_tails.items():
        old = base_tails.get(key, [])
        if len(paths) == 1 and len(old) == 1:
            patched_anchors[paths[0]] = base_anchors[old[0]]


def simulate(cells, ports, anchors, liberty):
    drivers = {}
    for path, (kind, unit, pins) in cells.items():
        for pin, (direction, nets) in pins.items():
            if direction == "output":
                for index, net in enumerate(nets):
                    if net.startswith("const:"):
                        continue
                    if net in drivers:
                        raise CountError(f"net {net} has two drivers")
                    drivers[net] = (path, pin, index)
    for name, (direction, nets) in ports.items():
        if direction == "input":
            for index, net in enumerate(nets):
                drivers.setdefault(net, ("port", name, index))

    compiled = {}
    values = {"const:0": 0, "const:1": MASK, "const:x": 0}

    def inputs_of(path):
        return [(pin, nets[0]) for pin, (direction, nets) in sorted(cells[path][2].items()) if direction == "input"]

    def value(net):
        # Depth first without recursion. A net is expanding once its inputs have been pushed, and meeting it again
        # from above means a loop.
        stack = [net]
        expanding = set()
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            path, pin, index = driver
            if path == "port" or path in anchors:
                values[current] = source_word(source_name(driver, anchors))
                stack.pop()
                continue
            inputs = inputs_of(path)
            pending = [source for _, source in inputs if source not in values]
            if pending:
                for source in pending:
                    if source in expanding:
                        raise CountError(f"combinational loop through {path}")
                    stack.append(source)
                expanding.add(current)
                continue
            kind = cells[path][0]
            key = (kind, pin)
            if key not in compiled:
                compiled[key] = compile_function(liberty[kind][1].get(pin, ""))
            if liberty[kind][1].get(pin) in ("0", "1"):
                # A tie cell's "1" is every pattern, as for a constant in the netlist.
                values[current] = MASK if liberty[kind][1][pin] == "1" else 0
            else:
                values[current] = eval(compiled[key], {"__builtins__": {}}, {p: values[s] for p, s in inputs}) & MASK
            expanding.discard(current)
            stack.pop()
        return values[net]

    logic_cells = []
    buffers = set()
    for path, (kind, unit, pins) in cells.items():
        if path in anchors:
            continue
        functions = liberty[kind][1]
        inputs = inputs_of(path)
        outputs = [(pin, nets[0]) for pin, (direction, nets) in sorted(pins.items()) if direction == "output"]
        if len(inputs) == 1 and all(functions.get(pin, "") == inputs[0][0] for pin, _ in outputs):
            buffers.add(path)
            continue
        if all(functions.get(pin, "") in ("0", "1") for pin, _ in outputs):
            continue
        for _, net in outputs:
            value(net)
        logic_cells.append(path)
    for path in anchors:
        for direction, nets in cells[path][2].values():
            if direction == "input":
                for net in nets:
                    value(net)
    for direction, nets in ports.values():
        if direction == "output":
            for net in nets:
                value(net)

    sim = {"drivers": drivers, "anchors": anchors, "buffers": buffers, "words": values, "logic_cells": logic_cells,
           "cells": cells, "ports": ports, "inputs_of": inputs_of}
    describe(sim, values)
    return sim


def describe(sim, functions):
    """Sets the functions by which nets are compared: the words of the patterns, or the classes of the proof."""
    cells = sim["cells"]
    sim["values"] = functions
    sim["logic"] = {path: tuple(functions[nets[0]] for pin, (direction, nets) in sorted(cells[path][2].items())
                                if direction == "output")
                    for path in sim["logic_cells"]}
    anchor_inputs = {}
    for path, name in sim["anchors"].items():
        kind, unit, pins = cells[path]
        anchor_inputs[name] = (path, kind, unit, {pin: tuple(functions[net] for net in nets)
                                                  for pin, (direction, nets) in pins.items() if direction == "input"})
    sim["anchor_inputs"] = anchor_inputs
    sim["port_values"] = {name: tuple(functions[net] for net in nets)
                          for name, (direction, nets) in sim["ports"].items() if direction == "output"}


def source_name(driver, anchors):
    """The name of the free input behind an input port or an anchor output, the same in both netlists."""
    path, pin, index = driver
    if path == "port":
        return f"port:{pin}[{index}]"
    return f"anchor:{anchors[path]}:{pin}[{index}]"


# EXACT MATCHING
# Equal words show only that two nets agree on the patterns, and a decode of a wide word is false on nearly all of
# them. The nets whose words both netlists compute go into one network with the logic of both and shared free inputs,
# and ABC's SAT sweep (&fraig) merges the nodes that it proves equal, so two outputs with the same literal are equal.
# A node still undecided after PROOF_CONFLICTS conflicts stays apart, and a run past PROOF_SECONDS proves nothing.
PROOF_CONFLICTS = 10000
PROOF_SECONDS = 1800


def truth_rows(function, pins):
    """The rows of a BLIF cover for a Liberty function of the pins."""
    code = compile_function(function)
    width = 1 << len(pins)
    variables = {}
    for position, pin in enumerate(pins):
        variables[pin] = sum(1 << row for row in range(width) if row >> position & 1)
    table = eval(code, {"__builtins__": {}}, variables) & ((1 << width) - 1)
    return ["".join("1" if row >> position & 1 else "0" for position in range(len(pins)))
            for row in range(width) if table >> row & 1]


def write_network(path, sims, outputs, liberty):
    """Writes the fan-in of the outputs, (tag, net) pairs, as one BLIF network. Returns {free input: BLIF name}."""
    names = {}
    inputs = {}
    lines = []
    rows = {}

    def name(tag, net):
        key = (tag, net)
        if key not in names:
            names[key] = f"{tag}{len(names)}"
            pending.append(key)
        return names[key]

    pending = []
    output_names = []
    for index, (tag, net) in enumerate(outputs):
        output_names.append(f"o{index}")
        lines.append(f".names {name(tag, net)} o{index}\n1 1")
    while pending:
        tag, net = pending.pop()
        sim = sims[tag]
        own = names[(tag, net)]
        driver = sim["drivers"].get(net)
        if net == "const:1":
            lines.append(f".names {own}\n1")
            continue
        if net.startswith("const:") or driver is None:
            lines.append(f".names {own}")
            continue
        cell, pin, _ = driver
        if cell == "port" or cell in sim["anchors"]:
            source = source_name(driver, sim["anchors"])
            if source not in inputs:
                inputs[source] = f"i{len(inputs)}"
            lines.append(f".names {inputs[source]} {own}\n1 1")
            continue
        if cell in sim["buffers"]:
            lines.append(f".names {name(tag, sim['inputs_of'](cell)[0][1])} {own}\n1 1")
            continue
        kind = sim["cells"][cell][0]
        function = liberty[kind][1].get(pin)
        if function is None:
            # An output without a function is left free, so nothing is proved through it.
            source = f"free:{tag}:{net}"
            inputs[source] = f"i{len(inputs)}"
            lines.append(f".names {inputs[source]} {own}\n1 1")
            continue
        if function in ("0", "1"):
            lines.append(f".names {own}" + ("\n1" if function == "1" else ""))
            continue
        connected = dict(sim["inputs_of"](cell))
        pins = list(dict.fromkeys(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)))
        missing = [pin for pin in pins if pin not in connected]
        if missing:
            raise CountError(f"cell {cell} leaves input {missing[0]} of its function open")
        if (kind, pin) not in rows:
            rows[(kind, pin)] = truth_rows(function, pins)
        fanin = " ".join(name(tag, connected[pin]) for pin in pins)
        cover = "".join(f"\n{row} 1" for row in rows[(kind, pin)])
        lines.append(f".names {fanin} {own}{cover}")
    with open(path, "w") as handle:
        handle.write(".model exact\n")
        handle.write(".inputs " + " ".join(inputs.values()) + "\n")
        handle.write(".outputs " + " ".join(output_names) + "\n")
        handle.write("\n".join(lines) + "\n.end\n")
    return inputs


def read_output_literals(path):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if len(header) < 6 or header[0] not in (b"aig", b"aag"):
            raise CountError(f"{path} is not an AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        if header[0] == b"aag":
            for _ in range(int(header[2])):
                handle.readline()
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline().split()[0]) for _ in range(outputs)]


def prove(netlists, liberty, work, label, conflicts=PROOF_CONFLICTS, seconds=PROOF_SECONDS):
    """Returns ({tag: {net: function}}, figures) for two simulated netlists. Two nets share a function only where
    their words agree and the sweep proves them equal."""
    first, second = list(netlists)
    words = {tag: netlist["sim"]["words"] for tag, netlist in netlists.items()}
    shared = set(words[first].values()) & set(words[second].values())
    outputs = [(tag, net) for tag in (first, second) for net, word in words[tag].items() if word in shared]
    os.makedirs(work, exist_ok=True)
    blif = os.path.join(work, f"{label}.blif")
    aiger = os.path.join(work, f"{label}.aig")
    log_path = os.path.join(work, f"{label}.abc.log")
    sims = {tag: netlist["sim"] for tag, netlist in netlists.items()}
    free = len(write_network(blif, sims, outputs, liberty))
    if os.path.exists(aiger):
        os.remove(aiger)
    script = f"read_blif {blif}; strash; &get -n; &fraig -v -C {conflicts}; &w {aiger}"
    literals = None
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["yosys-abc", "-c", script], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=seconds)
            if result.returncode == 0 and os.path.exists(aiger):
                literals = read_output_literals(aiger)
        except subprocess.TimeoutExpired:
            log.write(f"\nstopped after {seconds} s\n")
        except OSError as error:
            raise CountError(f"cannot run yosys-abc: {error}")
    if literals is not None and len(literals) != len(outputs):
        raise CountError(f"the proof network {aiger} has {len(literals)} outputs, not {len(outputs)}")

    # The sweep must never join two nets that the patterns tell apart, since both read the same Liberty functions.
    joined = {}
    for (tag, net), literal in zip(outputs, literals or []):
        if joined.setdefault(literal, words[tag][net]) != words[tag][net]:
            raise CountError(f"the proof joins net {net} of the {tag} netlist to one that differs on the patterns")

    # A net outside the proof, or every net when the proof did not finish, has a function of its own.
    functions = {tag: {net: ("alone", tag, net) for net in words[tag]} for tag in (first, second)}
    for (tag, net), literal in zip(outputs, literals or []):
        functions[tag][net] = literal
    classes = {tag: set(functions[tag].values()) for tag in (first, second)}
    proved = sum(1 for tag, net in outputs if functions[tag][net] in classes[second if tag == first else first])
    figures = {"matched": len(outputs), "proved": proved, "free": free, "finished": literals is not None,
               "log": log_path}
    return functions, figures


def pattern_blind(first, second):
    """Anchor input pins and output ports whose words agree while the proved functions differ."""
    found = []
    for name, (path, kind, unit, inputs) in first["sim"]["anchor_inputs"].items():
        other = second["sim"]["anchor_inputs"].get(name)
        if other is None:
            continue
        pins = first["cells"][path][2]
        other_pins = second["cells"][other[0]][2]
        for pin in inputs:
            if pin not in other[3]:
                continue
            same_words = [first["sim"]["words"][net] for net in pins[pin][1]] == \
                [second["sim"]["words"][net] for net in other_pins[pin][1]]
            if same_words and inputs[pin] != other[3][pin]:
                found.append(f"{name}/{pin}")
    for name, (direction, nets) in first["ports"].items():
        if direction != "output" or name not in second["ports"]:
            continue
        other_nets = second["ports"][name][1]
        same_words = [first["sim"]["words"][net] for net in nets] == [second["sim"]["words"][net] for net in other_nets]
        if same_words and first["sim"]["port_values"][name] != second["sim"]["port_values"][name]:
            found.append(f"port {name}")
    return sorted(found)


def match_exactly(netlists, liberty, work, label, conflicts=PROOF_CONFLICTS, seconds=PROOF_SECONDS):
    """Replaces the words of two simulated netlists by proved functions. Returns the figures of the proof and the
    endpoints that only the proof tells apart."""
    functions, figures = prove(netlists, liberty, work, label, conflicts, seconds)
    for tag, netlist in netlists.items():
        describe(netlist["sim"], functions[tag])
    first, second = netlists.values()
    figures["blind"] = pattern_blind(first, second)
    with open(os.path.join(work, f"{label}_blind.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in figures["blind"]))
    return figures


def proof_lines(figures, label):
    lines = [f"{label}: {figures['matched']} nets equal on the patterns, {figures['proved']} proved equal to a net of "
             f"the other netlist, {figures['matched'] - figures['proved']} not ({figures['free']} free inputs)"]
    if not figures["finished"]:
        lines.append(f"{label}: the proof did not finish, so no net counts as equal ({figures['log']})")
    blind = figures["blind"]
    lines.append(f"{label}: register inputs and ports equal on the patterns but not proved: {len(blind)}"
                 + (f" ({', '.join(blind[:20])}{', ...' if len(blind) > 20 else ''})" if blind else ""))
    return lines


def cone(netlist, nets, new_logic):
    """Cells of new_logic in the fan-in of the nets, up to anchors, ports and logic of a known function."""
    sim = netlist["sim"]
    seen = set()
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = sim["drivers"].get(net)
        if driver is None or driver[0] == "port" or driver[0] in sim["anchors"]:
            continue
        path = driver[0]
        if path not in sim["buffers"]:
            if path not in new_logic:
                continue
            found.add(path)
        stack.extend(source for _, source in sim["inputs_of"](path))
    return found


# COMPARISON
def changed_endpoints(netlist, other):
    """Nets at anchor inputs and output ports whose function differs from the other netlist."""
    sim = netlist["sim"]
    other_sim = other["sim"]
    nets = []
    pins_changed = []
    new_anchors = []
    for name, (path, kind, unit, inputs) in sim["anchor_inputs"].items():
        match = other_sim["anchor_inputs"].get(name)
        pins = netlist["cells"][path][2]
        if match is None:
            new_anchors.append(path)
            nets += [net for pin in inputs for net in pins[pin][1]]
            continue
        for pin in inputs:
            if match[3].get(pin) != inputs[pin]:
                pins_changed.append((path, pins[pin][1]))
                nets += pins[pin][1]
    ports = []
    for name, words in sim["port_values"].items():
        if other_sim["port_values"].get(name) != words:
            ports.append((name, netlist["ports"][name][1]))
            nets += netlist["ports"][name][1]
    return nets, pins_changed, new_anchors, ports


def loads(netlist):
    """For every net, the (cell, pin) loads past buffers."""
    sim = netlist["sim"]
    table = collections.defaultdict(list)
    for path, (kind, unit, pins) in netlist["cells"].items():
        for pin, (direction, nets) in pins.items():
            if direction == "input":
                for net in nets:
                    table[net].append((path, pin))
    resolved = {}

    def far_loads(net):
        if net not in resolved:
            result = []
            for path, pin in table.get(net, []):
                if path in sim["buffers"]:
                    for _, output in netlist["cells"][path][2].items():
                        if output[0] == "output":
                            result += far_loads(output[1][0])
                else:
                    result.append((path, pin))
            resolved[net] = result
        return resolved[net]

    return far_loads


def driver_cell(netlist, net):
    """The cell behind a net, past buffers."""
    sim = netlist["sim"]
    while True:
        driver = sim["drivers"].get(net)
        if driver is None or driver[0] == "port":
            return None
        if driver[0] not in sim["buffers"]:
            return driver[0]
        net = sim["inputs_of"](driver[0])[0][1]


def compare(base, patched):
    sides = {}
    for netlist, other, label in ((patched, base, "patched"), (base, patched, "base")):
        nets, pins_changed, new_anchors, ports = changed_endpoints(netlist, other)
        known = set(other["sim"]["values"].values())
        new_logic = {path for path, words in netlist["sim"]["logic"].items() if not set(words) <= known}
        in_cone = cone(netlist, nets, new_logic)
        sides[label] = {"netlist": netlist, "pins": pins_changed, "anchors": new_anchors, "ports": ports,
                        "new": in_cone, "outside": len(new_logic - in_cone), "loads": loads(netlist)}

    # Cells of a new function are paired, one base cell to one patched cell of the same type, when their loads are
    # the same: the same anchor pins, cells of a function that both netlists compute, or cells already paired. Such a
    # cell stays in place and has only its inputs reconnected.
    identity = {"base": {}, "patched": {}}
    for label, side in sides.items():
        sim = side["netlist"]["sim"]
        for path, name in sim["anchors"].items():
            identity[label][path] = "anchor:" + name
        for path, words in sim["logic"].items():
            if path not in side["new"]:
                identity[label][path] = "function:" + hashlib.blake2b(repr(words).encode(), digest_size=10).hexdigest()
    paired = {"base": set(), "patched": set()}
    pairs = []
    pair_count = 0
    while True:
        keys = {}
        for label, side in sides.items():
            keyed = collections.defaultdict(list)
            for path in side["new"]:
                if path in paired[label]:
                    continue
                outputs = [nets[0] for pin, (direction, nets) in sorted(side["netlist"]["cells"][path][2].items())
                           if direction == "output"]
                targets = [(identity[label].get(load), pin) for net in outputs for load, pin in side["loads"](net)]
                if not targets or any(target is None for target, _ in targets):
                    continue
                kind = base_type(side["netlist"]["cells"][path][0])
                keyed[(kind, tuple(sorted(targets)))].append(path)
            keys[label] = keyed
        progress = False
        for key, patched_paths in keys["patched"].items():
            base_paths = keys["base"].get(key, [])
            for patched_path, base_path in zip(sorted(patched_paths), sorted(base_paths)):
                pair_count += 1
                identity["patched"][patched_path] = f"pair:{pair_count}"
                identity["base"][base_path] = f"pair:{pair_count}"
                paired["patched"].add(patched_path)
                paired["base"].add(base_path)
                pairs.append((patched_path, base_path))
                progress = True
        if not progress:
            break

    # A pin is reconnected when the net on it comes from a different source: another anchor or port, a net of
    # another function, or another paired cell. A net whose old driver is removed and whose new driver is added keeps
    # its loads, so those count once, as the added cell.
    def source(label, net):
        netlist = sides[label]["netlist"]
        sim = netlist["sim"]
        while True:
            driver = sim["drivers"].get(net)
            if driver is None:
                return "undriven"
            path, pin, index = driver
            if path == "port":
                return f"port:{pin}[{index}]"
            if path in sim["anchors"]:
                return f"anchor:{sim['anchors'][path]}:{pin}[{index}]"
            if path not in sim["buffers"]:
                return identity[label].get(path, "new")
            net = sim["inputs_of"](path)[0][1]

    def reconnected(patched_nets, base_nets):
        return any(source("patched", new) != source("base", old) for new, old in zip(patched_nets, base_nets))

    base_anchors = {name: path for path, name in base["sim"]["anchors"].items()}
    changed = set()
    for path, name in patched["sim"]["anchors"].items():
        old = base_anchors.get(name)
        if old is None:
            continue
        pins = patched["cells"][path][2]
        old_pins = base["cells"][old][2]
        if any(reconnected(nets, old_pins[pin][1]) for pin, (direction, nets) in pins.items()
               if direction == "input" and pin in old_pins):
            changed.add(path)
    for patched_path, base_path in pairs:
        new_sources = sorted(source("patched", nets[0]) for direction, nets in patched["cells"][patched_path][2].values()
                             if direction == "input")
        old_sources = sorted(source("base", nets[0]) for direction, nets in base["cells"][base_path][2].values()
                             if direction == "input")
        if new_sources != old_sources:
            changed.add(patched_path)
    ports = sorted(name for name, (direction, nets) in patched["ports"].items()
                   if direction == "output" and name in base["ports"] and reconnected(nets, base["ports"][name][1]))

    results = {}
    for label, side in sides.items():
        results[label] = {"added": sorted(side["new"] - paired[label]) + sorted(side["anchors"]),
                          "changed": sorted(changed) if label == "patched" else [], "ports": ports,
                          "outside": side["outside"]}

    rows = collections.defaultdict(collections.Counter)
    for path in results["patched"]["added"]:
        rows[patched["cells"][path][1]]["added"] += 1
    for path in results["patched"]["changed"]:
        rows[patched["cells"][path][1]]["changed"] += 1
    for path in results["base"]["added"]:
        rows[base["cells"][path][1]]["removed"] += 1
    return rows, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--proof-conflicts", type=int, default=PROOF_CONFLICTS)
    parser.add_argument("--proof-seconds", type=float, default=PROOF_SECONDS)
    args = parser.parse_args()

    try:
        liberty_paths = list(args.liberty)
        liberty = read_liberty(liberty_paths)
        netlists = {}
        for label, path in (("base", args.base), ("patched", args.patched)):
            design = read_netlist(path, liberty_paths, args.work, label)
            cells, ports, net_names = flatten(design, liberty)
            netlists[label] = {"cells": cells, "ports": ports, "anchors": name_anchors(cells, net_names, liberty)}
        reconcile(netlists["base"]["anchors"], netlists["patched"]["anchors"], netlists["base"]["cells"],
                  netlists["patched"]["cells"])
        for netlist in netlists.values():
            netlist["sim"] = simulate(netlist["cells"], netlist["ports"], netlist["anchors"], liberty)
        figures = match_exactly(netlists, liberty, args.work, "proof", args.proof_conflicts, args.proof_seconds)
        rows, results = compare(netlists["base"], netlists["patched"])
    except CountError as error:
        print(f"count_cells: ERROR {error}", file=sys.stderr)
        return 2

    print(METHOD)
    print()
    for label, path in (("base", args.base), ("patched", args.patched)):
        netlist = netlists[label]
        print(f"{label:8s} {path}: {len(netlist['cells'])} cells, {len(netlist['sim']['buffers'])} buffers, "
              f"{len(netlist['sim']['anchors'])} anchors")
    for line in proof_lines(figures, "proof"):
        print(line)
    print()
    print(f"{'unit':32s} {'added':>7s} {'removed':>8s} {'changed':>8s} {'added+changed':>14s}")
    total = collections.Counter()
    for unit in sorted(rows):
        row = rows[unit]
        total.update({key: row[key] for key in ("added", "removed", "changed")})
        print(f"{unit:32s} {row['added']:7d} {row['removed']:8d} {row['changed']:8d} {row['added'] + row['changed']:14d}")
    print(f"{'total':32s} {total['added']:7d} {total['removed']:8d} {total['changed']:8d} "
          f"{total['added'] + total['changed']:14d}")
    print()
    patched = results["patched"]
    cells = netlists["patched"]["cells"]
    added_types = collections.Counter(base_type(cells[path][0]) for path in patched["added"])
    changed_types = collections.Counter(base_type(cells[path][0]) for path in patched["changed"])
    print("added by type: " + (", ".join(f"{kind} {count}" for kind, count in added_types.most_common()) or "none"))
    print("changed by type: " + (", ".join(f"{kind} {count}" for kind, count in changed_types.most_common()) or "none"))
    print(f"output ports whose function changed: {len(patched['ports'])}"
          + (f" ({', '.join(patched['ports'])})" if patched["ports"] else ""))
    print(f"logic cells with a new function outside those cones (restructuring, not counted): "
          f"patched {patched['outside']}, base {results['base']['outside']}")
    with open(os.path.join(args.work, "cells.txt"), "w") as handle:
        for kind, paths in (("added", patched["added"]), ("changed", patched["changed"]),
                            ("removed", results["base"]["added"])):
            netlist = netlists["base" if kind == "removed" else "patched"]
            for path in sorted(paths):
                handle.write(f"{kind} {netlist['cells'][path][0]} {path}\n")
    print(f"ECO cells added or reconnected: {total['added'] + total['changed']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
