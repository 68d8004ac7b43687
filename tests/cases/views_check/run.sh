#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."
views=${1:?views folder of a finished make views}
gds_source=${2:?the GDS that the views copied}
scratch=${3:?folder for the broken views}
shift 3
untimed=("$@")
status=0

run_check() {
  $PYTHON_EXE checks/views_check.py "$1" --gds-source "$gds_source" --untimed "${untimed[@]}"
}

# A broken set links every good view and replaces one of them.
broken_set() {
  local name=$1
  rm -rf "${scratch:?}/$name"
  mkdir -p "$scratch/$name/reports"
  for file in "$views"/*.* "$views"/reports/*.rpt; do
    ln -s "$(realpath "$file")" "$scratch/$name/${file#"$views"/}"
  done
  echo "$scratch/$name"
}

expect_failure() {
  local name=$1 expected=$2 log=$scratch/$1.log
  run_check "$scratch/$name" >"$log" 2>&1
  local code=$?
  if [ $code -eq 0 ]; then
    echo "FAIL  $name: the check passed"
    status=1
  elif ! grep -Eq "^FAIL  .*$expected" "$log"; then
    echo "FAIL  $name: the check failed, but not on '$expected'"
    grep -E '^FAIL|Error|Traceback' "$log" | head -5
    status=1
  else
    echo "PASS  $name: $(grep -E "^FAIL  .*$expected" "$log" | head -1)"
  fi
}

mkdir -p "$scratch"
run_check "$views" >"$scratch/good.log" 2>&1 || {
  echo "FAIL  the good views fail the check"
  grep -E '^FAIL' "$scratch/good.log" | head -5
  exit 1
}
echo "PASS  the good views pass the check"

# PRESENCE
set_dir=$(broken_set liberty_missing)
rm "$set_dir/ah_transform.fast_1p32V_m40C.lib"
expect_failure liberty_missing "missing .*ah_transform.fast_1p32V_m40C.lib"

set_dir=$(broken_set lef_empty)
rm "$set_dir/ah_transform.lef"
: >"$set_dir/ah_transform.lef"
expect_failure lef_empty "empty .*ah_transform.lef"

# LEF AND NETLIST
set_dir=$(broken_set lef_pin_lost)
rm "$set_dir/ah_transform.lef"
sed '/^  PIN in_data\[5\]$/,/^  END in_data\[5\]$/d' "$views/ah_transform.lef" >"$set_dir/ah_transform.lef"
expect_failure lef_pin_lost "LEF: .*missing in_data\[5\]"

set_dir=$(broken_set lef_topmetal2)
rm "$set_dir/ah_transform.lef"
sed '/^  PIN VDD$/,/^  END VDD$/s/LAYER TopMetal1/LAYER TopMetal2/' "$views/ah_transform.lef" \
  >"$set_dir/ah_transform.lef"
expect_failure lef_topmetal2 "LEF uses no TopMetal2"

# LIBERTY
# out_valid loses its timing groups at slow.
set_dir=$(broken_set liberty_arc_lost)
rm "$set_dir/ah_transform.slow_1p08V_125C.lib"
awk '/pin\("out_valid"\)/ { in_pin = 1 }
     in_pin && /^      timing\(\)/ { skipping = 1; depth = 0 }
     skipping { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skipping = 0; next }
     in_pin && /^    \}/ { in_pin = 0 }
     { print }' "$views/ah_transform.slow_1p08V_125C.lib" >"$set_dir/ah_transform.slow_1p08V_125C.lib"
expect_failure liberty_arc_lost "slow_1p08V_125C: every timed port has its arcs.*out_valid"

# The slow model under the fast corner's name and conditions, as a session with both corners loaded would write it.
set_dir=$(broken_set liberty_fast_as_slow)
rm "$set_dir/ah_transform.fast_1p32V_m40C.lib"
sed -e 's/nom_temperature *: 125.0;/nom_temperature : -40.0;/' -e 's/nom_voltage *: 1.08;/nom_voltage : 1.32;/' \
  "$views/ah_transform.slow_1p08V_125C.lib" >"$set_dir/ah_transform.fast_1p32V_m40C.lib"
expect_failure liberty_fast_as_slow "rise from fast to typical to slow"

# SPEF AND SDC
set_dir=$(broken_set spef_cut)
rm "$set_dir/ah_transform.typ_1p20V_25C.spef"
head -c 50000000 "$views/ah_transform.typ_1p20V_25C.spef" >"$set_dir/ah_transform.typ_1p20V_25C.spef"
expect_failure spef_cut "typ_1p20V_25C SPEF: .*complete"

set_dir=$(broken_set sdc_unheld)
shift_sdc=ah_transform.shift.slow_1p08V_125C.sdc
rm "$set_dir/$shift_sdc"
grep -v 'set_case_analysis 1 \[get_ports {scan_en}\]' "$views/$shift_sdc" >"$set_dir/$shift_sdc"
expect_failure sdc_unheld "shift slow_1p08V_125C SDC: case analysis"

# GDS
set_dir=$(broken_set gds_other)
rm "$set_dir/ah_transform.gds"
$PYTHON_EXE -c "
import klayout.db as db
layout = db.Layout()
layout.create_cell('ah_transform')
layout.write('$set_dir/ah_transform.gds')"
expect_failure gds_other "GDS is a copy"

exit $status
