#!/usr/bin/env bash
# Cases of the ECO stage's fixed wires (eco/eco_fixed_wires.tcl): a small routed block (case.def: paths, vias and a
# patch rectangle; read_def writes no junction, so the junction mapping is not exercised here) whose wires are encoded
# as FIXED and then as ROUTED again, each compared with the wire before; and the same with a wire that comes out
# different (the comparison fed an altered wire), which must stop with FLW-0980.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/fixed_wires_cases
rm -rf "$work"
mkdir -p "$work"
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lef
failed=0

run_case() {
  # $1: log; $2: Tcl run after the procedures are read (empty for none)
  cat > "$work/case.tcl" <<TCL
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_def $here/case.def
source $root/eco/eco_fixed_wires.tcl
$2
set block [ord::get_db_block]
set fixed [fix_wires \$block [dict create]]
foreach name \$fixed {
  set decoder [odb::dbWireDecoder]
  \$decoder begin [[\$block findNet \$name] getWire]
  \$decoder next
  puts "TYPE \$name [\$decoder getWireType]"
}
release_wires \$block \$fixed
foreach name \$fixed {
  set decoder [odb::dbWireDecoder]
  \$decoder begin [[\$block findNet \$name] getWire]
  \$decoder next
  puts "AFTER \$name [\$decoder getWireType]"
}
TCL
  openroad -no_init -no_splash -exit "$work/case.tcl" > "$1" 2>&1
}

if run_case "$work/good.log" "" \
    && grep -qxF 'TYPE n_ab FIXED' "$work/good.log" && grep -qxF 'TYPE n_b FIXED' "$work/good.log" \
    && grep -qxF 'AFTER n_ab ROUTED' "$work/good.log" && grep -qxF 'AFTER n_b ROUTED' "$work/good.log" \
    && grep -q 'Fixed wires: 2 nets fixed for the route, 0 left as routed' "$work/good.log"; then
  echo "pass both wires fixed and routed again, each unchanged but for its type"
else
  echo "FAIL the good case:"; cat "$work/good.log"; failed=1
fi

# After the first call, wire_raw answers with one coordinate moved, as an encoder that changed the wire would.
altered='rename wire_raw wire_raw_read
set ::raw_calls 0
proc wire_raw {wire} {
  set raw [wire_raw_read $wire]
  if {[incr ::raw_calls] % 2 == 0} {
    lset raw 0 [expr {[lindex $raw 0] + 10}]
  }
  return $raw
}'
if run_case "$work/altered.log" "$altered"; then
  echo "FAIL an altered wire was accepted:"; cat "$work/altered.log"; failed=1
elif grep -q 'FLW-0980' "$work/altered.log"; then
  echo "pass an altered wire stops the run (FLW-0980)"
else
  echo "FAIL the altered case stopped for another reason:"; cat "$work/altered.log"; failed=1
fi
exit $failed
