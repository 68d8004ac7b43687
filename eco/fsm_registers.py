#!/usr/bin/env python3
"""State registers of the machines that synthesis recodes, read from a design description's RTL.

Yosys's fsm_detect runs on the flattened RTL (read_slang, proc, flatten, the steps of the flow's synthesis up to its
fsm pass) and each 'Found FSM state register' line gives one register, written one to a line with the top's name
taken off and '.' between levels (u_mask_align.u_parser.state_q). The ECO stage keeps these registers' outputs free
of its buffers: sign-off's rtl check pairs a recoded state register with the RTL's, and on the twelfth pass's
revision it paired none of u_mask_align.u_parser.state_q once a buffer had taken two of state_q[0]'s loads
(runs/eco_revision_twelfth.rst).

A run that finds no state register, or whose yosys fails, exits with an error: the design has four such machines.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description (design.json) naming the RTL files")
    parser.add_argument("--root", default=".", help="folder that the description's paths count from")
    parser.add_argument("--out", required=True, help="file for the register names")
    parser.add_argument("--cells", action="append", default=[],
                        help="Verilog models of the kit's cells and macros that the RTL instantiates")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    files = [os.path.join(args.root, name) for name in design["files"]]
    includes = [os.path.join(args.root, name) for name in design.get("inc", [])]
    for name in files + args.cells:
        if not os.path.isfile(name):
            sys.exit(f"fsm_registers: no RTL file {name}")
    script = "\n".join([
        "read_slang --top {} --single-unit --ignore-assertions --ignore-timing {} {}".format(
            top, " ".join("-I" + path for path in includes), " ".join(args.cells + files)),
        f"hierarchy -top {top}",
        "proc; flatten; opt_expr; opt_clean; check; opt -nodffe -nosdff; fsm_detect",
    ]) + "\n"
    with tempfile.TemporaryDirectory() as work:
        path = os.path.join(work, "fsm.ys")
        with open(path, "w") as handle:
            handle.write(script)
        run = subprocess.run([args.yosys, "-s", path], capture_output=True, text=True)
    if run.returncode != 0:
        sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
        sys.exit(f"fsm_registers: yosys failed ({run.returncode})")
    names = []
    for line in run.stdout.splitlines():
        match = re.match(r"\s*Found FSM state register (\S+)\.\s*$", line)
        if match:
            name = match.group(1)
            if name.startswith(top + "."):
                name = name[len(top) + 1:]
            names.append(name.lstrip("\\"))
    if not names:
        sys.exit("fsm_registers: yosys found no state register")
    with open(args.out, "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(set(names))))
    print(f"fsm_registers: {len(set(names))} state registers: {', '.join(sorted(set(names)))}")


if __name__ == "__main__":
    main()
