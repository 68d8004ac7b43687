#!/usr/bin/env bash
# Cases of the ECO stage's antenna report reader (eco/eco_antennas.tcl) and of the checks with which a resumed ECO run
# (eco/eco_resume.tcl) and the path sizing step (eco/eco_size_paths.tcl) refuse to start: a real report excerpt read
# to its violating pins, a violation outside a net refused, a resume without the start's antenna report or with no
# fill master refused, and path sizing without a number for one of its settings refused.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/eco_antennas_cases
rm -rf "$work"
mkdir -p "$work"
failed=0

run_reader() {
  cat > "$work/read.tcl" <<TCL
source $root/eco/eco_antennas.tcl
set pins [read_antenna_report \$::env(ANTENNA_REPORT)]
foreach pin [lsort [dict keys \$pins]] {
  puts "PIN \$pin NET [dict get \$pins \$pin]"
}
TCL
  ANTENNA_REPORT="$1" openroad -no_init -no_splash -exit "$work/read.tcl" > "$2" 2>&1
}

# In the excerpt, net write_data[7] breaks the rule at load_slew19197/A (Metal4) and write_data[21] at one pin on
# two layers; the other four pins pass.
if run_reader "$here/two_nets.rpt" "$work/good.log"; then
  if [ "$(grep -c '^PIN ' "$work/good.log")" = 2 ] \
      && grep -qxF 'PIN load_slew19197/A NET u_copy_buffer.u_ram_b0_hi.write_data\[7\]' "$work/good.log" \
      && grep -qxF 'PIN u_mask_align/drain_q\[6\]$_SDFFE_PP0P_/SCD NET u_copy_buffer.u_ram_b0_lo.write_data\[21\]' "$work/good.log"; then
    echo "pass the two violating pins read with their nets, the passing pins left out"
  else
    echo "FAIL wrong pins:"; cat "$work/good.log"; failed=1
  fi
else
  echo "FAIL the good report was refused:"; cat "$work/good.log"; failed=1
fi

{ echo "      Required ratio:  200.00 (Cumulative area) (VIOLATED)"; cat "$here/two_nets.rpt"; } > "$work/outside.rpt"
if run_reader "$work/outside.rpt" "$work/outside.log" && ! grep -q 'FLW-0954' "$work/outside.log"; then
  echo "FAIL a violation outside a net was read:"; cat "$work/outside.log"; failed=1
elif grep -q 'FLW-0954' "$work/outside.log"; then
  echo "pass a violation outside a net refused (FLW-0954)"
else
  echo "FAIL the reader stopped without FLW-0954:"; cat "$work/outside.log"; failed=1
fi

resume() {
  ECO_RESULTS="$work/results" ECO_WORK="$1" ECO_LIBS="" ECO_ODB="$work/none.odb" \
    openroad -no_init -no_splash -exit "$root/eco/eco_resume.tcl" > "$2" 2>&1
}
mkdir -p "$work/empty"
if resume "$work/empty" "$work/no_start.log"; then
  echo "FAIL a resume without the start's antenna report ran"; failed=1
elif grep -q 'FLW-0955' "$work/no_start.log"; then
  echo "pass a resume without the start's antenna report refused (FLW-0955)"
else
  echo "FAIL a resume without the start's report stopped without FLW-0955:"; cat "$work/no_start.log"; failed=1
fi

mkdir -p "$work/no_fill"
: > "$work/no_fill/antenna_start.rpt"
printf '\n' > "$work/no_fill/fill_masters.txt"
if resume "$work/no_fill" "$work/no_fill.log"; then
  echo "FAIL a resume with no fill master ran"; failed=1
elif grep -q 'FLW-0956' "$work/no_fill.log"; then
  echo "pass a resume with no fill master refused (FLW-0956)"
else
  echo "FAIL a resume with no fill master stopped without FLW-0956:"; cat "$work/no_fill.log"; failed=1
fi

# The path sizing step refuses to start without its numbers.
if ECO_RESULTS="$work/results" ECO_WORK="$work/size" SIZE_TARGET_NS=0.05 SIZE_MAX_CELLS=lots SIZE_HOLD_FLOOR_NS=0.02 \
    openroad -no_init -no_splash -exit "$root/eco/eco_size_paths.tcl" > "$work/size.log" 2>&1; then
  echo "FAIL path sizing ran with SIZE_MAX_CELLS=lots"; failed=1
elif grep -q 'FLW-0970' "$work/size.log"; then
  echo "pass path sizing without a number for SIZE_MAX_CELLS refused (FLW-0970)"
else
  echo "FAIL path sizing stopped without FLW-0970:"; cat "$work/size.log"; failed=1
fi

exit $failed
