#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/eco_limit_cases
rm -rf "$work"
mkdir -p "$work"
failed=0

report() {
  cat > "$work/$1.json" <<JSON
{"inputs": {"build/start.odb": "0", "build/final.odb": "1"},
 "checks": {"frozen": {"status": "$2", "figures": {"cells_added": {"value": $3}, "cells_moved": {"value": $4}}}}}
JSON
}

# expect NAME pass|fail TEXT ARGS...: the check's verdict and a line that it must print
expect() {
  local name=$1 verdict=$2 text=$3
  shift 3
  "${PYTHON_EXE:-python3}" "$root/eco/check_counts.py" "$@" > "$work/$name.txt" 2>&1
  local status=$?
  if { [ "$verdict" = pass ] && [ $status -ne 0 ]; } || { [ "$verdict" = fail ] && [ $status -eq 0 ]; }; then
    echo "FAIL $name: exit $status, expected $verdict"
    failed=1
  elif ! grep -qF "$text" "$work/$name.txt"; then
    echo "FAIL $name: no line with '$text'"
    failed=1
  else
    echo "pass $name: $(grep -F "$text" "$work/$name.txt" | head -n 1)"
  fi
}

report within pass 360 40
report over pass 380 21
report frozen_failed fail 10 0
echo '{"checks": {"frozen": {"status": "pass", "figures": {"cells_added": {"value": 3}}}}}' > "$work/no_moved.json"
echo 'not json' > "$work/broken.json"

expect within pass "PASS  ECO 1: 360 added + 40 moved = 400 (at most 400)" "ECO 1=$work/within.json"
expect over fail "FAIL  ECO 2: 380 added + 21 moved = 401 (at most 400)" "ECO 1=$work/within.json" "ECO 2=$work/over.json"
expect frozen_failed fail "FAIL  ECO 1: sign-off's frozen check reads fail" "ECO 1=$work/frozen_failed.json"
expect no_moved fail "FAIL  ECO 1: no frozen figures" "ECO 1=$work/no_moved.json"
expect broken fail "FAIL  ECO 1: no frozen figures" "ECO 1=$work/broken.json"
expect missing fail "FAIL  ECO 1: no frozen figures" "ECO 1=$work/missing.json"
expect unnamed fail "expected NAME=report.json" "$work/within.json"
expect limit fail "(at most 300)" --limit 300 "ECO 1=$work/within.json"

exit $failed
