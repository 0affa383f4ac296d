#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${GATE_COMPARE_OUT:-build/gate_compare}
threads=${DUTY_THREADS:-4}
mode=${1:-check}
rm -rf "$out"
mkdir -p "$out/open/rtl" "$out/gated/rtl"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams="$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  srams="$srams $kit/$macro.v"
done
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
includes=$(python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("design.json"))["bench"]["inc"]))')
tests=$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# The reference keeps the discriminator, lane, correlator, replay and chirp
# gates open in every cycle. The front-end, event and register gates stay as
# they are in both, since their closing shows at the ports by design.
cp $rtl "$out/open/rtl/"
cp $rtl "$out/gated/rtl/"
power=$out/open/rtl/pdet_power.sv
sed -i -E 's/\.enable    \((disc_enable|lane_gate_enable\[lane\]|dsss_gate_enable|replay_enable|dechirp_enable|fft_enable|peak_enable)\),/.enable    (1'"'"'b1),/' "$power"
opened=$(grep -c "\.enable    (1'b1)," "$power" || true)
if [ "$opened" -ne 7 ]; then
  echo "GATE COMPARE FAIL: $opened gates forced open in the reference, expected 7"
  exit 1
fi

# the self-test drops the two edges after each ring write from the chirp
# scheduler's gate, which the comparison must find
if [ "$mode" = selftest ]; then
  before=$(md5sum < "$out/gated/rtl/pdet_power.sv")
  sed -i 's/chirp_enable && (ring_writing || ring_written)/chirp_enable \&\& ring_writing/' "$out/gated/rtl/pdet_power.sv"
  if [ "$(md5sum < "$out/gated/rtl/pdet_power.sv")" = "$before" ]; then
    echo "GATE COMPARE FAIL: the self-test found no term to drop"
    exit 1
  fi
fi

for variant in open gated; do
  files=""
  for file in $rtl; do
    files="$files $out/$variant/rtl/$(basename "$file")"
  done
  verilator --binary --timing -j $((threads / 2)) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-initial unique --x-assign unique --top-module jessore_pdet_tb $includes \
    -Mdir "$out/$variant/obj" -o sim scripts/gate_duty/port_trace.sv $files $bench \
    scripts/scan_shift/sg13g2_slgcp_1.v $srams > "$out/$variant/build.log" 2>&1 &
  eval "build_$variant=\$!"
done
status=0
wait $build_open || status=1
wait $build_gated || status=1
[ $status -eq 0 ] || { grep -h -m 10 "%Error" "$out"/*/build.log; echo "GATE COMPARE FAIL: build"; exit 1; }

# every test of the locked testbench on both
for test in $tests; do
  for variant in open gated; do
    echo "$out/$variant/obj/sim +verilator+seed+1 +test=$test +period_ns=$period +ports=$out/$variant/$test.txt > $out/$variant/$test.log 2>&1"
  done
done | xargs -P "$threads" -I{} sh -c "{}" || true

for test in $tests; do
  for variant in open gated; do
    if ! grep -q "BENCH PASS" "$out/$variant/$test.log" || [ ! -s "$out/$variant/$test.txt" ]; then
      echo "gate compare: $test did not pass with the $variant gates"
      status=1
    fi
  done
  if cmp -s "$out/open/$test.txt" "$out/gated/$test.txt"; then
    echo "gate compare: $test, ports equal in every cycle"
  else
    first=$(diff "$out/open/$test.txt" "$out/gated/$test.txt" | sed -n 's/^[<>] \([0-9]*\) .*/\1/p' | sort -n | head -1)
    echo "gate compare: $test, ports differ from cycle $first"
    status=1
  fi
done

if [ "$mode" = selftest ]; then
  if [ $status -eq 0 ]; then
    echo "GATE COMPARE FAIL: the self-test passed with a wake term dropped"
    exit 1
  fi
  echo "GATE COMPARE SELFTEST PASS: the comparison failed with a wake term dropped, as it must"
  exit 0
fi
[ $status -eq 0 ] || { echo "GATE COMPARE FAIL"; exit 1; }
echo "GATE COMPARE PASS"
