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
    --locations "$here/${5:-locations.txt}" --patched "$3" --prefix test --work "$work/$4" --edits "$work/$4.edits" \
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

# A freed cell of the same master: second_q now reads a NAND2 of c and third_q, and the NAND2 _5_ that the change
# frees takes it where it stands, so only the inverter _6_ goes and no NAND2 is added.
patch "$1" database.v "$here/patched_reuse.v" reuse || { echo "FAIL the patch with a freed NAND2 did not run"; failed=1; }
expect reuse.txt "cells added 2 (1 ties), removed 1, register pins rewired 1"
expect reuse.txt "cells reused 1 (freed base cells rewired in place): nand2 1"
expect reuse.edits "{connect} {_5_} {B} {test_net_0}"
expect reuse.edits "{connect} {second_q\$_DFF_P_} {D} {test_net_1}"
expect reuse.edits "{remove} {_6_}"
if grep -qE "^\{remove\} \{_5_\}|^\{cell\} \{[^}]*\} \{sg13g2_nand2" "$work/reuse.edits"; then
  echo "FAIL reuse.edits: the freed NAND2 was removed and a new one added"
  failed=1
fi
patch "$1" edited_reuse.v "$here/patched_reuse.v" edited_reuse || { echo "FAIL edited_reuse.v did not run"; failed=1; }
expect edited_reuse.txt "cells added 0 (0 ties), removed 0, register pins rewired 0"

# A new net of ten loads: the NAND3 drives two buffers, one for each group of five registers, and the scan enable,
# which three new registers join on a net that already has ten loads, gets one buffer for them. s_q[0] and s_q[2]
# stand together and share one tie cell.
patch "$1" database_fanout.v "$here/patched_fanout.v" fanout locations_fanout.txt \
  || { echo "FAIL the patch with a ten-load net did not run"; failed=1; }
expect fanout.txt "cells added 9 (2 ties), removed 0, register pins rewired 10"
expect fanout.txt "buffers added 3, 0 of them beside the driver of a long wire and the rest in trees on 2 nets"
expect fanout.txt "edited netlist: every register input and output port as in the patched netlist"
expect fanout.edits "{connect} {r_q[0]\$_DFF_P_} {D} {test_buffer_net_2}"
expect fanout.edits "{connect} {r_q[9]\$_DFF_P_} {D} {test_buffer_net_1}"
expect fanout.edits "{connect} {test_buffer_1} {A} {test_net_3}"
expect fanout.edits "{connect} {s_q[2]\$_DFF_P_} {RESET_B} {test_tie_net_1}"
expect fanout.edits "{connect} {s_q[0]\$_DFF_P_} {RESET_B} {test_tie_net_1}"
loads=$(grep -c "^{connect} {[^}]*} {[A-Z]*} {test_net_3}$" "$work/fanout.edits")
if [ "$loads" -ne 3 ]; then
  echo "FAIL fanout.edits: test_net_3 has $loads pins, not its driver and two buffers"
  failed=1
else
  echo "pass fanout.edits: test_net_3 has its driver and two buffers"
fi

exit $failed
