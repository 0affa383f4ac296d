#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
reference=${1:?usage: run.sh reference-revision [selftest]}
out=${MIXER_COMPARE_OUT:-build/mixer_compare}
mkdir -p "$out"

# reference mixer from git, renamed
# The selftest shifts the reference's rounding constant by one, so the
# comparison must report mismatches.
rounding='s/24.sd1024/24'"'"'sd1024/'
if [ "$2" = selftest ]; then
  rounding='s/24.sd1024/24'"'"'sd1023/'
fi
git show "$reference:rtl/pdet_mixer.sv" \
  | sed -e 's/^module pdet_mixer (/module pdet_mixer_reference (/' -e "$rounding" > "$out/pdet_mixer_reference.sv"
grep -q "module pdet_mixer_reference" "$out/pdet_mixer_reference.sv"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
iverilog -g2012 -DFUNCTIONAL -s mixer_compare_tb -o "$out/compare.vvp" \
  scripts/mixer_compare/mixer_compare_tb.sv "$out/pdet_mixer_reference.sv" rtl/pdet_mixer.sv \
  rtl/pdet_clock_gate.sv "$kit/sg13g2_udp.v" "$kit/sg13g2_stdcell.v" \
  > "$out/compile.log" 2>&1 || { grep -i error "$out/compile.log" | head -20; exit 1; }

vvp -n "$out/compare.vvp" +seed=${SEED:-1} > "$out/sim.log" 2>&1 || true
grep -E "^seed|^mismatch|MIXER COMPARE" "$out/sim.log" | head -12 || true

if [ "$2" = selftest ]; then
  if grep -q "MIXER COMPARE PASS" "$out/sim.log"; then
    echo "mixer compare selftest: the comparison passed a reference with a wrong rounding constant"
    exit 1
  fi
  echo "mixer compare selftest: the comparison failed on the wrong rounding constant, as it must"
  exit 0
fi
grep -q "MIXER COMPARE PASS" "$out/sim.log"
