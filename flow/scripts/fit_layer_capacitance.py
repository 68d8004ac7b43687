"""Fit the wire capacitance of each routing layer to a routed block's extraction.

Usage: fit_layer_capacitance.py DEF SPEF

Every net with at least 50 um of routed wire gives one equation: its extracted capacitance (SPEF, ground and
coupling) against its routed length on Metal2 to Metal5 (DEF). The least-squares fit without an intercept is printed
in fF/um beside the platform's estimate, with the ratio of extraction to estimate for all nets and for nets over 1 mm.
"""
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
PLATFORM_FF_PER_UM = [0.169121, 0.182832, 0.166454, 0.0857431]
TOKEN = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")


def routed_lengths(path):
    lengths = {}
    net = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = [0.0] * len(LAYERS)
                layer = None
                last = None
            for match in TOKEN.finditer(text):
                if match.group(3):
                    layer = match.group(3)
                    last = None
                    continue
                if layer not in LAYERS:
                    continue
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if last is not None:
                    lengths[net][LAYERS.index(layer)] += (abs(x - last[0]) + abs(y - last[1])) / 1000.0
                last = (x, y)
    if not lengths:
        sys.exit(f"no routed nets in {path}")
    return lengths


def extracted_capacitance(path):
    names = {}
    capacitance = {}
    scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                capacitance[names.get(fields[1], fields[1])] = float(fields[2]) * scale
            elif line[:2] != "*D" and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
    if scale is None or not capacitance:
        sys.exit(f"no C_UNIT or no nets in {path}")
    return capacitance


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths = routed_lengths(sys.argv[1])
    capacitance = extracted_capacitance(sys.argv[2])
    rows = [(lengths[net], capacitance[net]) for net in lengths
            if net in capacitance and sum(lengths[net]) >= 50.0]
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets matched between the DEF and the SPEF")
    wire = np.array([row[0] for row in rows])
    extracted = np.array([row[1] for row in rows])
    fitted = np.linalg.lstsq(wire, extracted, rcond=None)[0]
    ratio = extracted / (wire @ np.array(PLATFORM_FF_PER_UM))
    long_nets = wire.sum(axis=1) > 1000.0
    print(f"nets fitted: {len(rows)} of {len(lengths)} routed")
    print(f"{'layer':8} {'fitted fF/um':>13} {'platform fF/um':>15} {'routed mm':>10}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8} {fitted[index]:13.4f} {PLATFORM_FF_PER_UM[index]:15.4f} {wire[:, index].sum() / 1000:10.0f}")
    print(f"extraction over platform estimate: median {np.median(ratio):.2f}, 90th percentile "
          f"{np.percentile(ratio, 90):.2f}; nets over 1 mm ({long_nets.sum()}): median {np.median(ratio[long_nets]):.2f}")


if __name__ == "__main__":
    main()
