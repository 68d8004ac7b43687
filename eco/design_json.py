#!/usr/bin/env python3
"""Writes the design JSON of an ECO revision, on the sources of its patched copy and with its own bench runs."""

import argparse
import json
import sys

MOST_RUNS = 12
COPIED = ("rtl", "tb", "doc")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the base's design JSON")
    parser.add_argument("--copy", required=True, help="the patched copy of rtl/, tb/ and doc/, from the project's root")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a run that the ECO adds")
    parser.add_argument("--aside", action="append", default=[], help="plusargs of a base run that makes room")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    def moved(path):
        return f"{args.copy}/{path}" if path.split("/")[0] in COPIED else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]

    # RUNS
    missing = [run for run in args.aside if run not in bench["plusargs"]]
    if missing:
        print(f"design_json: the base bench has no run {missing[0]}", file=sys.stderr)
        return 1
    bench["plusargs"] = [run for run in bench["plusargs"] if run not in args.aside] + args.run
    if len(bench["plusargs"]) > MOST_RUNS:
        print(f"design_json: {len(bench['plusargs'])} runs, and sign-off takes {MOST_RUNS}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
