#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/engine_tb
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
rm -f "$build/engine_tb.vvp"

iverilog -g2012 -o "$build/engine_tb.vvp" -s ah_icv_engine_tb \
  "$root/rtl/ah_sbox.sv" \
  "$root/rtl/ah_mix_columns.sv" \
  "$root/rtl/ah_key_expand.sv" \
  "$root/rtl/ah_clock_gate.sv" \
  "$root/rtl/ah_icv_engine.sv" \
  "$root/tests/engine/ah_icv_engine_tb.sv" \
  "$cells/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell.v" \
  2>&1 | grep -v "sorry: ifnone with an edge-sensitive path" || true
test -s "$build/engine_tb.vvp"

vvp -n "$build/engine_tb.vvp" "$@" | tee "$build/engine_tb.log"

grep -Eq '^engine: [0-9]+ passed, 0 failed$' "$build/engine_tb.log"
