#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

db=$1
spef=$2
windows=$3
run=$4
threads=${DFT_THREADS:-4}
for file in "$db" "$windows/workload.vcd" "$windows/idle.vcd"; do
  [ -f "$file" ] || { echo "POWER TABLE FAIL: missing $file (run make idle-power first)"; exit 1; }
done
out=$windows/table
mkdir -p "$out"

jobs=""
for window in workload idle; do
  DESIGN_DB=$db SPEF=$spef ACTIVITY=$windows/$window.vcd SCOPE=power_top/bench/dut \
    SDC=constraints/jessore_pdet.sdc RESULT=$out/$window.csv PROJECT_ROOT=$root \
    openroad -exit -no_init -threads "$threads" scripts/power_table/instances.tcl > "$out/$window.log" 2>&1 &
  jobs="$jobs $!"
done
status=0
for job in $jobs; do
  wait "$job" || status=1
done
for window in workload idle; do
  grep -q "^instances " "$out/$window.log" || status=1
done
[ $status -eq 0 ] || { grep -h "FAIL\|Error" "$out"/*.log | head -5; echo "POWER TABLE FAIL: instance power"; exit 1; }

python3 scripts/power_table/power_table.py --workload "$out/workload.csv" --idle "$out/idle.csv" \
  --vcd "$windows/workload.vcd" --run "$run" --output "$out/power_table.rst"
