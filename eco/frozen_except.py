#!/usr/bin/env python3
"""Writes the frozen.except list of an ECO revision from the changes that each ECO stage of it made, in order."""

import argparse
import json
import re
import sys

FLOP = re.compile(r"^sg13g2_s?dfrbpq")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes", nargs="+", help="eco_changes.txt of each stage, from the base revision on")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    removed = set()
    added = {}
    for path in args.changes:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 3 or fields[0] not in ("removed", "added", "moved"):
                    print(f"frozen_except: {path} line {number} is not a change: {line.strip()}", file=sys.stderr)
                    return 1
                what, name, master = fields
                if what == "moved":
                    print(f"frozen_except: {path} moves {name}, which no ECO may do", file=sys.stderr)
                    return 1
                if what == "added":
                    added[name] = master
                elif name in added:
                    del added[name]
                else:
                    removed.add(name)

    # Cells of the base that an ECO removed, and new registers, which join existing clock leaves.
    names = sorted(removed) + sorted(name for name, master in added.items() if FLOP.match(master))
    if not names:
        print("frozen_except: no change to except", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("[frozen]\nexcept = [\n")
        handle.write("".join(f"  {json.dumps(name)},\n" for name in names))
        handle.write("]\n")
    print(f"frozen_except: {len(removed)} cells of the base removed, "
          f"{len(names) - len(removed)} registers added, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
