#!/usr/bin/env bash
set -uo pipefail
: "${1:?Liberty file of the kit}"

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/eco_exact_cases
rm -rf "$work"
mkdir -p "$work"
failed=0

# hit_q loads addr_q == 0xA5C3 in base.v and addr_q == 0xA5C2 in patched.v. The two decodes differ on 2 of 65,536
# values and agree on every pattern. parity_q is the same parity of addr_q, a chain in base.v and a tree in another
# order in patched.v, so only a proof shows it unchanged.
count() {
  local name=$1
  shift
  "${PYTHON_EXE:-python3}" "$root/eco/count_cells.py" --liberty "$1" --base "$here/base.v" --patched "$here/patched.v" \
    --work "$work/$name" "${@:2}" > "$work/$name.txt" 2>&1
}

patch() {
  "${PYTHON_EXE:-python3}" "$root/eco/eco_patch.py" --liberty "$1" --database "$here/$2" \
    --locations "$here/locations.txt" --patched "$here/patched.v" --prefix test --work "$work/$3" \
    --edits "$work/$3.edits" > "$work/$3.txt" 2>&1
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

# The count takes hit_q as changed and parity_q as unchanged.
count exact "$1" || { echo "FAIL the count did not run"; failed=1; }
expect exact.txt "register inputs and ports equal on the patterns but not proved: 1 (hit_q/D)"
expect exact.txt "total                                  1        0        1              2"

# An undecided proof counts as a difference: with one conflict per node the parity is not proved.
count undecided "$1" --proof-conflicts 1 || { echo "FAIL the count with one conflict did not run"; failed=1; }
expect undecided.txt "register inputs and ports equal on the patterns but not proved: 2 (hit_q/D, parity_q/D)"

# A proof that runs out of time proves nothing.
count timeout "$1" --proof-seconds 0 || { echo "FAIL the count with no time did not run"; failed=1; }
expect timeout.txt "the proof did not finish, so no net counts as equal"
expect timeout.txt "proved equal to a net of the other netlist, 102 not"

# The patch builder rewires hit_q, where the patterns alone would leave base.v as it is. The check that eco_apply.tcl
# makes of its edited database must therefore refuse base.v. The two AND4 cells of the old decode are freed and take
# the new one's, so only the inverter of q[0] is added.
patch "$1" base.v patch || { echo "FAIL the patch did not run"; failed=1; }
expect patch.txt "cells added 1 (0 ties), removed 0, register pins rewired 1"
expect patch.txt "cells reused 2 (freed base cells rewired in place): and4 2"
expect patch.edits "{connect} {hit_q\$_DFF_P_} {D} {test_net_1}"
expect patch.edits "{connect} {test_cell_2} {A} {q[0]}"
expect patch.edits "{connect} {_d0} {D} {test_net_2}"
if grep -qF "cells added 0 (0 ties), removed 0, register pins rewired 0" "$work/patch.txt"; then
  echo "FAIL base.v: the old decode of hit_q was taken as the patched one"
  failed=1
else
  echo "pass base.v refused: $(head -n 1 "$work/patch.txt")"
fi

# edited.v has the new decode built as a NOR4, and needs no edits.
patch "$1" edited.v edited || { echo "FAIL the edited netlist did not run"; failed=1; }
expect edited.txt "cells added 0 (0 ties), removed 0, register pins rewired 0"
expect edited.txt "edited netlist: every register input and output port as in the patched netlist"

exit $failed
