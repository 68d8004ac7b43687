#!/usr/bin/env bash
# Cases of eco/spef_without.py on a two-net SPEF (small.spef).
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/spef_without_cases
rm -rf "$work"
mkdir -p "$work"
python=${PYTHON_EXE:-python3}
failed=0
printf 'dropped[3]\nnamed_only\nnot_there\n' > "$work/nets.txt"

if "$python" "$root/eco/spef_without.py" --spef "$here/small.spef" --nets "$work/nets.txt" --scale 1.12 \
    --out "$work/out.spef" > "$work/good.log" 2>&1; then
  if grep -q '^\*C_UNIT 1.12 PF$' "$work/out.spef" && grep -q '^\*D_NET \*1 ' "$work/out.spef" \
      && ! grep -q '^\*D_NET \*2 ' "$work/out.spef" && ! grep -q 'u3:Y' "$work/out.spef" \
      && grep -q '1 of 3 listed nets dropped, 1 named in the name map without a section, 1 not in the SPEF' "$work/good.log"; then
    echo "pass the listed net's section dropped, the other kept, the unit scaled"
  else
    echo "FAIL wrong copy:"; cat "$work/good.log"; failed=1
  fi
else
  echo "FAIL the good SPEF was refused:"; cat "$work/good.log"; failed=1
fi

grep -v '^\*C_UNIT' "$here/small.spef" > "$work/no_unit.spef"
if "$python" "$root/eco/spef_without.py" --spef "$work/no_unit.spef" --nets "$work/nets.txt" --out "$work/x.spef" \
    > "$work/no_unit.log" 2>&1; then
  echo "FAIL a SPEF without *C_UNIT was copied"; failed=1
else
  echo "pass a SPEF without *C_UNIT refused: $(tail -n 1 "$work/no_unit.log")"
fi

sed '/^\*END$/d' "$here/small.spef" > "$work/no_end.spef"
if "$python" "$root/eco/spef_without.py" --spef "$work/no_end.spef" --nets "$work/nets.txt" --out "$work/x.spef" \
    > "$work/no_end.log" 2>&1; then
  echo "FAIL a dropped section without *END was copied"; failed=1
else
  echo "pass a dropped section without *END refused: $(tail -n 1 "$work/no_end.log")"
fi

if [ $failed -ne 0 ]; then echo "spef_without cases: FAILED"; exit 1; fi
echo "spef_without cases: all passed"
