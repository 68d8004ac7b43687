#!/usr/bin/env bash
# Cases of eco/fsm_registers.py: a design with one state machine lists its register, and one without any makes the
# script fail, as does a description that names a missing file.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/fsm_registers_cases
rm -rf "$work"
mkdir -p "$work"
python=${PYTHON_EXE:-python3}
failed=0

printf '{"top": "machine", "files": ["%s"]}\n' "$here/machine.sv" > "$work/machine.json"
if "$python" "$root/eco/fsm_registers.py" --design "$work/machine.json" --root / --out "$work/machine.txt" \
    > "$work/machine.log" 2>&1 && [ "$(cat "$work/machine.txt")" = "state_q" ]; then
  echo "pass the machine's state register listed"
else
  echo "FAIL the machine:"; cat "$work/machine.log" "$work/machine.txt" 2>/dev/null; failed=1
fi

printf '{"top": "counter", "files": ["%s"]}\n' "$here/counter.sv" > "$work/counter.json"
if "$python" "$root/eco/fsm_registers.py" --design "$work/counter.json" --root / --out "$work/counter.txt" \
    > "$work/counter.log" 2>&1; then
  echo "FAIL a design without a state machine passed:"; cat "$work/counter.log"; failed=1
elif grep -q 'found no state register' "$work/counter.log"; then
  echo "pass a design without a state machine fails"
else
  echo "FAIL the counter failed for another reason:"; cat "$work/counter.log"; failed=1
fi

printf '{"top": "machine", "files": ["%s"]}\n' "$work/missing.sv" > "$work/missing.json"
if "$python" "$root/eco/fsm_registers.py" --design "$work/missing.json" --root / --out "$work/missing.txt" \
    > "$work/missing.log" 2>&1; then
  echo "FAIL a missing RTL file passed"; failed=1
elif grep -q 'no RTL file' "$work/missing.log"; then
  echo "pass a missing RTL file fails"
else
  echo "FAIL the missing file failed for another reason:"; cat "$work/missing.log"; failed=1
fi
exit $failed
