#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

db=${POWER_DB:-}
spef=${POWER_SPEF:-}
out=${POWER_OUT:-build/dft_power/idle_power}
threads=${DFT_THREADS:-4}
idle_cycles=${IDLE_CYCLES:-4000}
idle_settle=${IDLE_SETTLE:-20000}
workload_cycles=${WORKLOAD_CYCLES:-49152}
workload_settle=${WORKLOAD_SETTLE:-12000}
workload_from=${WORKLOAD_FROM:-60000}
limit=0.15
if [ -z "$db" ] || [ ! -f "$db" ]; then
  echo "idle power: no database '$db' (set POWER_DB)"
  exit 1
fi
if [ -n "$spef" ] && [ ! -f "$spef" ]; then
  echo "idle power: no parasitics '$spef'"
  exit 1
fi
mkdir -p "$out"
rm -f "$out"/*.vcd "$out"/*.txt "$out"/*.log
start=$(date +%s)

# netlist
DESIGN_DB=$db NETLIST=$out/netlist.v \
  openroad -exit -no_init -threads "$threads" scripts/idle_power/netlist.tcl > "$out/netlist.log" 2>&1 \
  || { tail -5 "$out/netlist.log"; echo "idle power: no netlist from $db"; exit 1; }

# models and build
models=$out/sg13g2_cells.v
scripts/scan_shift/cell_models.sh "$models"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams="$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  srams="$srams $kit/$macro.v"
done
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
includes=$(python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("design.json"))["bench"]["inc"]))')
period=${POWER_PERIOD:-$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')}

# Verilator 5.046 stops in V3Localize when it traces the pins that the
# testbench drives from its forked processes. trace.vlt keeps the
# testbench's variables public, which leaves them out of that optimization.
build() {
  verilator --binary --timing --trace --trace-underscore -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DPOWER_BENCH="$1" --top-module power_top $includes -Mdir "$out/$2" -o power_sim \
    scripts/idle_power/trace.vlt scripts/idle_power/power_top.sv $3 \
    "$out/netlist.v" "$models" scripts/scan_shift/sg13g2_slgcp_1.v $srams > "$out/$2.log" 2>&1
}

# The second idle state comes from the extra bench: a replay stream waits
# for unwritten samples with a second request queued behind it.
wait_bench=${WAIT_BENCH:-pdet_power_tb}
wait_files=${WAIT_FILES:-tests/pdet_power_tb.sv}
wait_test=${WAIT_TEST:-+test=idle_queued +quiet=32000}
for file in $wait_files; do
  [ -f "$file" ] || { echo "idle power: missing $file of the second idle state"; exit 1; }
done
build jessore_pdet_tb obj "$bench" &
main_build=$!
build "$wait_bench" obj_wait "$wait_files" &
wait_build=$!
status=0
wait $main_build || { grep -m 20 "%Error" "$out/obj.log"; status=1; }
wait $wait_build || { grep -m 20 "%Error" "$out/obj_wait.log"; status=1; }
[ $status -eq 0 ] || { echo "idle power: build failed"; exit 1; }
built=$(date +%s)

# activity windows of the two runs
"$out/obj/power_sim" +test=idle +period_ns="$period" +window=idle +dump="$out/idle.vcd" \
  +window_cycles="$idle_cycles" +settle_cycles="$idle_settle" > "$out/idle.log" 2>&1 &
idle_run=$!
"$out/obj/power_sim" +test=workload +period_ns="$period" +window=workload +dump="$out/workload.vcd" \
  +window_cycles="$workload_cycles" +settle_cycles="$workload_settle" +from_strobe="$workload_from" \
  > "$out/workload.log" 2>&1 &
workload_run=$!
"$out/obj_wait/power_sim" $wait_test +period_ns="$period" +window=idle +dump="$out/waiting.vcd" \
  +window_cycles="$idle_cycles" +settle_cycles="$idle_settle" > "$out/waiting.log" 2>&1 &
waiting_run=$!
status=0
wait $idle_run || status=1
wait $workload_run || status=1
wait $waiting_run || status=1
for run in idle workload waiting; do
  if grep -E "ERROR|BENCH FAIL|POWER WINDOW FAIL" "$out/$run.log" | head -5 | grep .; then
    status=1
  fi
  kind=$run
  [ "$run" = waiting ] && kind=idle
  if ! grep -q "^POWER WINDOW $kind" "$out/$run.log" || [ ! -s "$out/$run.vcd" ]; then
    echo "idle power: the $run run closed no activity window"
    status=1
  fi
done
[ $status -eq 0 ] || { echo "IDLE POWER FAIL: simulation"; exit 1; }

# The testbench's real variables leave the dump. OpenSTA's reader takes the
# identifier after a real value for a timestamp when it starts with '#', so
# "r907031.356 #2$" set the time to 2 ps for the rest of the first block and
# gave 8,355 constant pins a duty of 12.3.
for run in idle workload waiting; do
  sed -i -e '/^ *\$var real /d' -e '/^r/d' "$out/$run.vcd"
done
simulated=$(date +%s)

# power of each window
jobs=""
for run in idle workload waiting; do
  DESIGN_DB=$db ACTIVITY=$out/$run.vcd SCOPE=power_top/bench/dut RESULT=$out/$run.txt SPEF=$spef \
    SDC=constraints/jessore_pdet.sdc CLK_PERIOD=$period CORE_PERIOD=$period PROJECT_ROOT=$root \
    openroad -exit -no_init -threads "$threads" scripts/idle_power/power.tcl > "$out/$run.power.log" 2>&1 &
  jobs="$jobs $!"
done
for job in $jobs; do
  wait "$job" || status=1
done
for run in idle workload waiting; do
  if [ $status -ne 0 ] || [ ! -s "$out/$run.txt" ]; then
    grep "IDLE POWER FAIL\|Error" "$out/$run.power.log" | head -5
    [ -s "$out/$run.txt" ] || { echo "IDLE POWER FAIL: no result for the $run window"; exit 1; }
  fi
done
[ $status -eq 0 ] || { echo "IDLE POWER FAIL: power of a window"; exit 1; }

# ratio
summary=$out/summary.txt
awk -v limit="$limit" -v db="$db" '
  FNR == 1 { run++ }
  $1 == "enable" || $1 == "branch" {
    key = $1 " " $2
    if (!(key in known)) { known[key] = 1; keys[++count] = key }
    value[key, run] = $3
  }
  $1 ~ /_mw$/ { value[$1, run] = $2 }
  $1 == "annotated" { value[$1, run] = 100 * $2 }
  $1 == "parasitics" { sub(/^parasitics /, ""); parasitics = $0 }
  END {
    printf "%s, typ_1p20V_25C, parasitics: %s\n\n", db, parasitics
    printf "%-32s %10s %10s %10s\n", "", "idle", "workload", "waiting"
    split("standard_cells_mw sequential_mw combinational_mw clock_mw macros_mw annotated", rows, " ")
    split("standard cells (mW)|  sequential|  combinational|  clock network|srams (mW)|pins annotated (%)", labels, "|")
    for (k = 1; k <= 6; k++) {
      printf "%-32s %10.3f %10.3f %10.3f\n", labels[k], value[rows[k], 1], value[rows[k], 2], value[rows[k], 3]
    }
    printf "\nstandard cells by clock branch (mW)\n"
    for (k = 1; k <= count; k++) {
      if (keys[k] ~ /^branch/) {
        printf "%-32s %10.3f %10.3f %10.3f\n", "  " substr(keys[k], 8), value[keys[k], 1], value[keys[k], 2], value[keys[k], 3]
      }
    }
    printf "\nclock gate enable duty\n"
    for (k = 1; k <= count; k++) {
      if (keys[k] ~ /^enable/) {
        printf "%-32s %10.3f %10.3f %10.3f\n", "  " substr(keys[k], 8), value[keys[k], 1], value[keys[k], 2], value[keys[k], 3]
      }
    }
    if (value["standard_cells_mw", 2] <= 0) {
      print "\nIDLE POWER FAIL: no workload power"
      exit 1
    }
    failed = 0
    split("idle|waiting", states, "|")
    split("1|3", columns, "|")
    printf "\n"
    for (k = 1; k <= 2; k++) {
      ratio = value["standard_cells_mw", columns[k]] / value["standard_cells_mw", 2]
      printf "%s over workload, standard cells: %.1f%% (limit %.0f%%)\n", states[k], 100 * ratio, 100 * limit
      if (ratio > limit) failed = 1
    }
    if (failed) {
      print "IDLE POWER FAIL"
      exit 1
    }
    print "IDLE POWER PASS"
  }
' "$out/idle.txt" "$out/workload.txt" "$out/waiting.txt" > "$summary" && result=0 || result=1
cat "$summary"
grep -h "^POWER WINDOW" "$out/idle.log" "$out/workload.log" "$out/waiting.log"
echo "idle power: build $((built - start)) s, simulation $((simulated - built)) s, power $(($(date +%s) - simulated)) s"
exit $result
