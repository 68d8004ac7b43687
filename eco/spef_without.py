#!/usr/bin/env python3
"""Copy of a SPEF file without the nets listed, with its capacitance unit scaled.

The ECO stage reads the start database's extraction for the nets that the ECO leaves as they were and the placement
estimate for the rest: it writes the names of the nets that it changes or creates to a file, and this drops their
*D_NET sections, so that the estimate stands for them. Names are compared with their escapes removed, as the database
and the SPEF escape brackets differently. A SPEF without a *C_UNIT line or a *NAME_MAP, or more sections dropped than listed nets found, is
an error.
"""
import argparse
import re
import sys


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on *C_UNIT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        drop = {plain(line.strip()) for line in handle if line.strip()}

    index_of = {}
    dropped_indices = set()
    found = set()
    unit_done = False
    name_map_seen = False
    skipping = False
    dropped = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        section = None
        for line in source:
            if line.startswith("*C_UNIT") and not unit_done:
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"spef_without: ERROR unparsed *C_UNIT line: {line.strip()}")
                target.write(f"*C_UNIT {float(fields[1]) * args.scale:g} {fields[2]}\n")
                unit_done = True
                continue
            if line.startswith("*NAME_MAP"):
                name_map_seen = True
                section = "map"
                target.write(line)
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2 \
                        and line[1].isdigit():
                    index, name = line.split()
                    if plain(name) in drop:
                        dropped_indices.add(index)
                        found.add(plain(name))
                    target.write(line)
                    continue
                if line.strip() and not line.startswith("*"):
                    sys.exit(f"spef_without: ERROR unparsed name map line: {line.strip()}")
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    section = None
                else:
                    target.write(line)
                    continue
            if line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                if key in dropped_indices or plain(key) in drop:
                    skipping = True
                    dropped += 1
                    if not key.startswith("*"):
                        found.add(plain(key))
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            target.write(line)
    if not unit_done:
        sys.exit("spef_without: ERROR no *C_UNIT line")
    if not name_map_seen:
        sys.exit("spef_without: ERROR no *NAME_MAP")
    if skipping:
        sys.exit("spef_without: ERROR the last dropped section has no *END")
    if dropped > len(found):
        sys.exit(f"spef_without: ERROR {dropped} sections dropped for {len(found)} listed nets")
    print(f"spef_without: {dropped} of {len(drop)} listed nets dropped, {len(found) - dropped} named in the name "
          f"map without a section, {len(drop) - len(found)} not in the SPEF; capacitance unit times {args.scale:g}")


if __name__ == "__main__":
    main()
