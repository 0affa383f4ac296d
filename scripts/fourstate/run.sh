#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${FOURSTATE_OUT:-build/fourstate}
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
defines=""
if [ "$1" = selftest ]; then
  defines="-DLEAVE_CORE_RESET_OUT"
fi

iverilog -g2012 -gspecify -DFUNCTIONAL $defines -s fourstate_tb -o "$out/fourstate.vvp" \
  scripts/fourstate/fourstate_tb.sv $rtl \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  > "$out/compile.log" 2>&1 || { grep -i error "$out/compile.log" | head -20; exit 1; }

vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1 || true
grep -E "^unknown|FOURSTATE" "$out/sim.log" || true

if [ "$1" = selftest ]; then
  if grep -q "FOURSTATE PASS" "$out/sim.log"; then
    echo "fourstate selftest: the check passed with the core reset left out"
    exit 1
  fi
  echo "fourstate selftest: the check failed with the core reset left out, as it must"
  exit 0
fi
grep -q "FOURSTATE PASS" "$out/sim.log"
