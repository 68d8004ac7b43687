#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."
results=${1:?results folder of a finished run}
sram_slow_lib=${2:?the SRAM Liberty for the slow corner}
scratch=${3:?folder for the broken inputs}
case_dir=tests/cases/layout_checks
mkdir -p "$scratch"
status=0

# Each case runs one check on a broken input and expects a FAIL line that names the fault.
expect_failure() {
  local name=$1 expected=$2 log=$scratch/$1.log
  shift 2
  "$@" >"$log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && ! grep -Eq "^FAIL" "$log"; then
    echo "FAIL  $name: the check passed"
    status=1
  elif ! grep -Eq "^FAIL  .*$expected" "$log"; then
    echo "FAIL  $name: the check failed, but not on '$expected'"
    grep -E '^FAIL|Error' "$log" | head -5
    status=1
  elif [ $code -eq 0 ]; then
    echo "FAIL  $name: the check printed its failure but exited with 0"
    status=1
  else
    echo "PASS  $name: $(grep -E "^FAIL  .*$expected" "$log" | head -1)"
  fi
}

write_broken() {
  local script=$1 good=$2 bad=$3
  GOOD_ODB=$good BAD_ODB=$bad openroad -no_init -no_splash -exit "$case_dir/$script" >"$scratch/$script.log" 2>&1 || {
    echo "FAIL  could not write $bad"
    tail -n 20 "$scratch/$script.log"
    exit 1
  }
}

write_broken break_floorplan.tcl "$results/2_floorplan.odb" "$scratch/floorplan.odb"
write_broken break_routed.tcl "$results/6_final.odb" "$scratch/routed.odb"
write_broken break_regions.tcl "$results/3_3_place_gp.odb" "$scratch/regions_gp.odb"
# Every net with clk in its name loses its parasitics, through the name map where the file has one.
awk 'FNR == NR {
       if ($0 ~ /^\*NAME_MAP/) { in_map = 1 } else if (in_map && $0 ~ /^\*[A-Z]/) { in_map = 0 }
       if (in_map && $2 ~ /clk/) { clock_id[$1] = 1 }
       next
     }
     /^\*D_NET/ { skipping = ($2 ~ /clk/ || $2 in clock_id) }
     !skipping { print }
     /^\*END/ { skipping = 0 }' "$results/6_final.spef" "$results/6_final.spef" >"$scratch/no_clock_nets.spef" || {
  echo "FAIL  could not write $scratch/no_clock_nets.spef"
  exit 1
}
$PYTHON_EXE $case_dir/add_topmetal2.py "$results/6_final.gds" "$scratch/topmetal2.gds" ah_transform || {
  echo "FAIL  could not write $scratch/topmetal2.gds"
  exit 1
}

# UTILIZATION
expect_failure core_too_small "starting utilization .* in the frozen core" \
  env UTILIZATION_RESULTS="$results" UTILIZATION_FLOORPLAN="$scratch/floorplan.odb" \
  openroad -no_init -no_splash -exit checks/utilization_check.tcl

# CLOCKS
expect_failure sram_clock_lost "13 of 14 SRAM clock pins" \
  env CLOCKS_RESULTS="$results" CLOCKS_ODB="$scratch/routed.odb" CLOCKS_MODE=func CLOCKS_CORNER=slow \
  CLOCKS_SRAM_LIB="$sram_slow_lib" openroad -no_init -no_splash -exit checks/clock_check.tcl
expect_failure clock_parasitics_lost "[1-9][0-9]* of the clock drivers without parasitics" \
  env CLOCKS_RESULTS="$results" CLOCKS_SPEF="$scratch/no_clock_nets.spef" CLOCKS_MODE=func CLOCKS_CORNER=slow \
  CLOCKS_SRAM_LIB="$sram_slow_lib" openroad -no_init -no_splash -exit checks/clock_check.tcl
expect_failure parasitics_missing "missing .*no_such.spef" \
  env CLOCKS_RESULTS="$results" CLOCKS_SPEF="$scratch/no_such.spef" CLOCKS_MODE=func CLOCKS_CORNER=slow \
  CLOCKS_SRAM_LIB="$sram_slow_lib" openroad -no_init -no_splash -exit checks/clock_check.tcl

# TOPMETAL2
expect_failure topmetal2_wire "no signal wire or via on TopMetal2 \(1 nets" \
  env TOPMETAL2_ODB="$scratch/routed.odb" openroad -no_init -no_splash -exit checks/topmetal2_db.tcl
expect_failure topmetal2_pin "no block pin on TopMetal2 \(1:" \
  env TOPMETAL2_ODB="$scratch/routed.odb" openroad -no_init -no_splash -exit checks/topmetal2_db.tcl
expect_failure topmetal2_gds "no shape on TopMetal2 \(1\)" \
  $PYTHON_EXE checks/topmetal2_gds.py "$scratch/topmetal2.gds" ah_transform

# DENSITY AND CONGESTION
# The crowded route stops after its first pass, which already overflows, to keep the case short.
expect_failure engine_regions_lost "engine regions found" \
  env DENSITY_RESULTS="$results" DENSITY_REGIONS="$scratch/regions_gp.odb" \
  openroad -no_init -no_splash -exit checks/density_check.tcl
env CONGESTION_ODB="$results/5_1_grt.odb" CONGESTION_OUT="$scratch/congestion" \
  CONGESTION_SETTINGS=$case_dir/crowded_fastroute.tcl CONGESTION_ITERATIONS=0 QT_QPA_PLATFORM=offscreen \
  timeout 2h openroad -no_init -no_splash -gui checks/congestion_map.tcl >"$scratch/congestion_map.log" 2>&1
expect_failure crowded_route "router's total overflow [1-9]" \
  $PYTHON_EXE checks/congestion_summary.py "$scratch/congestion" "$scratch/congestion_map.log" "$scratch/congestion.png"

exit $status
