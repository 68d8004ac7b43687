#!/usr/bin/env bash
# Cases of the stage stamps (flow/stages.mk, flow/stage_key.sh) on a chain of three small stages (chain.mk).
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/stage_cases
rm -rf "$work"
mkdir -p "$work/inputs"
echo "first" > "$work/inputs/a.txt"
echo "notes" > "$work/inputs/notes.txt"
failed=0

chain() {
  : > "$work/made"
  make --no-print-directory -f "$here/chain.mk" chain ROOT="$root" WORK="$work" "$@" > "$work/log" 2>&1
}
expect() {  # $1 case, $2 make's status wanted (0 or fail), $3 stages made, in order
  local status=$4 made
  made=$(tr '\n' ' ' < "$work/made" | sed 's/ $//')
  if [ "$2" = 0 ] && [ "$status" -ne 0 ]; then
    echo "FAIL $1: make failed"; sed 's/^/    /' "$work/log"; failed=1
  elif [ "$2" = fail ] && [ "$status" -eq 0 ]; then
    echo "FAIL $1: make passed"; failed=1
  elif [ "$made" != "$3" ]; then
    echo "FAIL $1: made '$made', wanted '$3'"; failed=1
  else
    echo "pass $1: made '$made'"
  fi
}

chain; expect "empty build, every stage made" 0 "one two three" $?
chain; expect "same inputs, every stage kept" 0 "" $?
touch -d '2001-01-01' "$work/inputs/a.txt"
chain; expect "an input's date changed, not its content: every stage kept" 0 "" $?
echo "more notes" > "$work/inputs/notes.txt"
chain; expect "an excluded file changed: every stage kept" 0 "" $?
echo "second" > "$work/inputs/a.txt"
chain; expect "an input's content changed: every stage made" 0 "one two three" $?
chain NUM_CORES=2; expect "another thread count: every stage made" 0 "one two three" $?
chain; expect "back to the first thread count: every stage made" 0 "one two three" $?
rm "$work/stamps/two"
chain; expect "the second stage's stamp removed: it and the third made" 0 "two three" $?
echo "third" > "$work/inputs/a.txt"
chain FAIL_TWO=1; expect "the second stage fails: make fails, the third is not made" fail "one" $?
if [ -e "$work/stamps/two" ]; then echo "FAIL the failed stage left a stamp"; failed=1; else echo "pass the failed stage left no stamp"; fi
chain; expect "after the failure: the first kept, the second and third made" 0 "two three" $?
rm -rf "$work/inputs"
chain; expect "a missing input: make fails, nothing made" fail "" $?
if cd "$root" && NUM_CORES=1 STAGE_TOOLS=false flow/stage_key.sh flow > /dev/null 2>&1; then
  echo "FAIL the key was made with a failing tool version command"; failed=1
else
  echo "pass a failing tool version command gives no key"
fi

if [ $failed -ne 0 ]; then echo "stage stamp cases: FAILED"; exit 1; fi
echo "stage stamp cases: all passed"
