#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${GATE_DUTY_OUT:-build/gate_duty}
threads=${DUTY_THREADS:-4}
idle_cycles=${IDLE_CYCLES:-4000}
idle_settle=${IDLE_SETTLE:-20000}
workload_cycles=${WORKLOAD_CYCLES:-49152}
workload_settle=${WORKLOAD_SETTLE:-12000}
workload_from=${WORKLOAD_FROM:-60000}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vcd "$out"/duty.txt

# rtl with the cell models of the gate and the srams
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams="$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  srams="$srams $kit/$macro.v"
done
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
includes=$(python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("design.json"))["bench"]["inc"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# power_top finds the windows and needs tracing for its dump, which
# trace.vlt turns off for every file, so the dump stays empty
verilator --binary --timing --trace -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module gate_duty_top $includes -Mdir "$out/obj" -o duty_sim \
  scripts/gate_duty/trace.vlt scripts/gate_duty/gate_duty_top.sv scripts/idle_power/power_top.sv \
  $bench $rtl scripts/scan_shift/sg13g2_slgcp_1.v $srams \
  > "$out/build.log" 2>&1 || { grep -m 20 "%Error" "$out/build.log"; echo "GATE DUTY FAIL: build"; exit 1; }

# both windows
"$out/obj/duty_sim" +test=idle +period_ns="$period" +window=idle +dump="$out/idle.vcd" \
  +window_cycles="$idle_cycles" +settle_cycles="$idle_settle" > "$out/idle.log" 2>&1 &
idle_run=$!
"$out/obj/duty_sim" +test=workload +period_ns="$period" +window=workload +dump="$out/workload.vcd" \
  +window_cycles="$workload_cycles" +settle_cycles="$workload_settle" +from_strobe="$workload_from" \
  > "$out/workload.log" 2>&1 &
workload_run=$!
status=0
wait $idle_run || status=1
wait $workload_run || status=1
for run in idle workload; do
  if grep -E "ERROR|BENCH FAIL|POWER WINDOW FAIL" "$out/$run.log" | head -5 | grep .; then
    status=1
  fi
  if ! grep -q "^POWER WINDOW $run" "$out/$run.log" || ! grep -q "^GATE DUTY $run cycles" "$out/$run.log"; then
    echo "gate duty: the $run run closed no window"
    status=1
  fi
done
[ $status -eq 0 ] || { echo "GATE DUTY FAIL: simulation"; exit 1; }

# one row per gate, idle and workload
cat "$out/idle.log" "$out/workload.log" | awk '
  $1 == "GATE" && $2 == "DUTY" && $4 == "cycles" { cycles[$3] = $5; next }
  $1 == "GATE" && $2 == "DUTY" {
    if (!($4 in known)) { known[$4] = 1; gates[++count] = $4 }
    duty[$4, $3] = $6
  }
  END {
    if (cycles["idle"] == 0 || cycles["workload"] == 0 || count == 0) {
      print "GATE DUTY FAIL: no counts"
      exit 1
    }
    printf "%-10s %10s %10s\n", "enable", "idle", "workload"
    for (k = 1; k <= count; k++) {
      printf "%-10s %10.4f %10.4f\n", gates[k], duty[gates[k], "idle"], duty[gates[k], "workload"]
    }
    printf "cycles     %10d %10d\n", cycles["idle"], cycles["workload"]
  }
' > "$out/duty.txt"
cat "$out/duty.txt"
grep -h "^POWER WINDOW" "$out/idle.log" "$out/workload.log"
