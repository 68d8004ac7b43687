import argparse
import json
import sys


def ecos_over(reports, limit):
    failures = 0
    for item in reports:
        label, _, path = item.partition("=")
        if not path:
            print(f"FAIL  {item}: expected NAME=report.json")
            failures += 1
            continue
        try:
            with open(path) as handle:
                report = json.load(handle)
            frozen = report["checks"]["frozen"]
            figures = {name: frozen["figures"][name]["value"] for name in ("cells_added", "cells_moved")}
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL  {label}: no frozen figures in {path} ({type(error).__name__}: {error})")
            failures += 1
            continue
        if frozen.get("status") != "pass":
            print(f"FAIL  {label}: sign-off's frozen check reads {frozen.get('status')} in {path}")
            failures += 1
        total = figures["cells_added"] + figures["cells_moved"]
        verdict = "PASS" if total <= limit else "FAIL"
        failures += verdict == "FAIL"
        starts = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
        print(f"{verdict}  {label}: {figures['cells_added']} added + {figures['cells_moved']} moved = {total} "
              f"(at most {limit}); databases {', '.join(sorted(starts))}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, default=400)
    parser.add_argument("reports", nargs="+", metavar="NAME=report.json")
    arguments = parser.parse_args()
    failures = ecos_over(arguments.reports, arguments.limit)
    print(f"ECO COUNT CHECK {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
