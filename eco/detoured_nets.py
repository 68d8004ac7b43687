#!/usr/bin/env python3
"""Nets whose routes an ECO laid longer: nets of the start extraction (first SPEF) whose pins are the same in the
ECO's extraction (second SPEF) and whose total capacitance rose by more than RATIO times and DELTA pF. Writes one
net a line with the two capacitances, largest rise first, for eco/eco_reroute_nets.tcl; the count goes to stderr.
A trial step's list (runs/eco_revision_twelfth.rst): the ECO stage does not run it.
Usage: detoured_nets.py START.spef ECO.spef RATIO DELTA_PF
"""
import re
import sys


def parse(path):
    """Total capacitance and the set of connected pins of each net, by name."""
    names = {}
    nets = {}
    current = None
    in_conn = False
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                current = [float(fields[2]), set()]
                nets[names.get(fields[1], fields[1])] = current
                in_conn = False
            elif line.startswith("*CONN"):
                in_conn = True
            elif line.startswith(("*CAP", "*RES", "*END")):
                in_conn = False
            elif in_conn and line.startswith(("*I", "*P")):
                pin = line.split()[1]
                if ":" in pin:
                    inst, term = pin.rsplit(":", 1)
                    pin = names.get(inst, inst) + ":" + term
                else:
                    pin = names.get(pin, pin)
                current[1].add(pin)
    return nets


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    start = parse(sys.argv[1])
    eco = parse(sys.argv[2])
    if not start or not eco:
        sys.exit("detoured_nets: an extraction without nets")
    ratio = float(sys.argv[3])
    delta = float(sys.argv[4])
    rows = []
    for name, (cap, pins) in eco.items():
        if name in start and start[name][1] == pins and cap > start[name][0] * ratio and cap - start[name][0] > delta:
            rows.append((cap - start[name][0], name, start[name][0], cap))
    rows.sort(reverse=True)
    for _, name, before, after in rows:
        print(f"{name}\t{before:.4f}\t{after:.4f}")
    print(len(rows), "nets", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
