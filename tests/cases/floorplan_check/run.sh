#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."
results=${1:?results folder of a placed run}
case_dir=tests/cases/floorplan_check
scratch=$(dirname "$(dirname "$(dirname "$(dirname "$results")")")")/floorplan_check_cases
mkdir -p "$scratch"
status=0

expect_failure() {
  local name=$1 expected=$2 log=$scratch/$1.log
  shift 2
  env FLOORPLAN_RESULTS="$results" "$@" openroad -no_init -no_splash -exit checks/floorplan_check.tcl >"$log" 2>&1
  local code=$?
  if [ $code -eq 0 ]; then
    echo "FAIL  $name: the check passed"
    status=1
  elif ! grep -Eq "^FAIL  .*$expected" "$log"; then
    echo "FAIL  $name: the check failed, but not on '$expected'"
    grep -E '^FAIL|Error' "$log"
    status=1
  else
    echo "PASS  $name: $(grep -E "^FAIL  .*$expected" "$log" | head -1)"
  fi
}

# WRONG SETTING
expect_failure wrong_layers "signals route on Metal2 to TopMetal2" FLOORPLAN_CONFIG=$case_dir/wrong_layers.mk

# WRONG FLOORPLAN
GOOD_ODB=$results/3_3_place_gp.odb BAD_ODB=$scratch/broken.odb \
  openroad -no_init -no_splash -exit $case_dir/break_floorplan.tcl >"$scratch/break_floorplan.log" 2>&1 || {
    echo "FAIL  could not write the broken floorplan"
    tail -n 20 "$scratch/break_floorplan.log"
    exit 1
  }
expect_failure macro_orientation "row 2 west: .* MX \(want R0\)" FLOORPLAN_PLACED=$scratch/broken.odb
expect_failure pin_side "pin sides: .*in_valid" FLOORPLAN_PLACED=$scratch/broken.odb
expect_failure outline "frozen outline: die 0.0 0.0 2733.12"  FLOORPLAN_PLACED=$scratch/broken.odb
expect_failure region_members "region dispatch: 200 of [0-9]+ cells not members" FLOORPLAN_PLACED=$scratch/broken.odb

exit $status
