#!/usr/bin/env bash
set -uo pipefail
: "${1:?Liberty file of the kit}"

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/eco_patch_cases
rm -rf "$work"
mkdir -p "$work"
failed=0

patch() {
  "${PYTHON_EXE:-python3}" "$root/eco/eco_patch.py" --liberty "$1" --database "$here/$2" \
    --locations "$here/locations.txt" --patched "$3" --prefix test --work "$work/$4" --edits "$work/$4.edits" \
    > "$work/$4.txt" 2>&1
}

expect() {
  local name=$1 text=$2
  if grep -qF -- "$text" "$work/$name"; then
    echo "pass $name: $text"
  else
    echo "FAIL $name: no line '$text'"
    failed=1
  fi
}

# unreadable netlist: must fail
if patch "$1" database.v "$root/tests/cases/eco_count/bad.v" bad; then
  echo "FAIL bad.v was patched"
  failed=1
else
  expect bad.txt "eco_patch: ERROR"
fi

# The patch: second_q reads a NOR2 of c and a new register third_q, and the NAND2 and inverter that fed it go.
# third_q joins the west clock leaf and goes into the chain ahead of first_q, its neighbour.
patch "$1" database.v "$here/patched.v" patch || { echo "FAIL the patch did not run"; failed=1; }
expect patch.txt "cells added 3 (1 ties), removed 2, register pins rewired 1"
expect patch.edits "{connect} {second_q\$_DFF_P_} {D} {test_net_1}"
expect patch.edits "{connect} {third_q\$_DFF_P_} {CLK} {leaf_west}"
expect patch.edits "{connect} {third_q\$_DFF_P_} {SCD} {scan_in}"
expect patch.edits "{connect} {first_q\$_DFF_P_} {SCD} {test_net_0}"
expect patch.edits "{remove} {_5_}"

# The database after those edits needs none, which is what eco_apply.tcl requires before routing. With an OR2 in
# place of the NOR2 it still needs edits.
patch "$1" edited.v "$here/patched.v" edited || { echo "FAIL the edited netlist did not run"; failed=1; }
expect edited.txt "cells added 0 (0 ties), removed 0, register pins rewired 0"
patch "$1" edited_wrong.v "$here/patched.v" edited_wrong || { echo "FAIL the wrong netlist did not run"; failed=1; }
if grep -qF "cells added 0 (0 ties), removed 0, register pins rewired 0" "$work/edited_wrong.txt"; then
  echo "FAIL edited_wrong.v: an OR2 in place of the NOR2 was taken as the patched netlist"
  failed=1
else
  echo "pass edited_wrong.v: $(head -n 1 "$work/edited_wrong.txt")"
fi

# An input port that the database leaves unread: third_q now loads a AND e, and the AND2 takes e from the database's
# own port net. The port's place (port:e in locations.txt) draws third_q to the west leaf.
patch "$1" database_port.v "$here/patched_port.v" port || { echo "FAIL the patch with an unread port did not run"; failed=1; }
expect port.txt "cells added 4 (1 ties), removed 2, register pins rewired 1"
expect port.edits "{connect} {test_cell_2} {B} {e}"
expect port.edits "{connect} {third_q\$_DFF_P_} {CLK} {leaf_west}"
patch "$1" edited_port.v "$here/patched_port.v" edited_port || { echo "FAIL edited_port.v did not run"; failed=1; }
expect edited_port.txt "cells added 0 (0 ties), removed 0, register pins rewired 0"

# A database without the port at all must be refused.
if patch "$1" edited.v "$here/patched_port.v" no_port; then
  echo "FAIL edited.v was patched to read a port that it lacks"
  failed=1
else
  expect no_port.txt "eco_patch: ERROR the database has no input port e"
fi

exit $failed
