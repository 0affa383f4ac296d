#!/bin/sh
# usage: run.sh NETLIST_OR_DB OUT [selftest]
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

design=$1
out=$2
mode=${3:-}
threads=${DFT_THREADS:-4}
config=${BENCH_CONFIG:-signoff/jessore_pdet.toml}
benches=${NETLIST_BENCHES-pdet_chirp_tb,pdet_port_tb}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ -z "$design" ] || [ ! -f "$design" ] || [ -z "$out" ]; then
  echo "NETLIST BENCHES FAIL: no netlist or database '$design', or no output folder"
  exit 1
fi
mkdir -p "$out"

# netlist, written from a database where one is given
case "$design" in
  *.odb)
    DESIGN_DB=$design NETLIST=$out/netlist.v openroad -exit -no_init -threads "$threads" \
      scripts/netlist_benches/netlist.tcl > "$out/netlist.log" 2>&1 \
      || { tail -3 "$out/netlist.log"; echo "NETLIST BENCHES FAIL: no netlist from $design"; exit 1; } ;;
  *)
    cp "$design" "$out/netlist.v" ;;
esac

# The self-test swaps the drivers of agc_gain[0] and agc_gain[3] in a copy
# of the netlist, so that every manual code with the two bits unequal reads
# wrong at the pins. The port bench must then fail.
if [ "$mode" = selftest ]; then
  count=$(grep -c -E '\(agc_gain\[(0|3)\]\)' "$out/netlist.v")
  if [ "$count" -ne 2 ]; then
    echo "NETLIST BENCHES FAIL: selftest found $count drivers of agc_gain[0] and [3], expected 2"
    exit 1
  fi
  sed -i -e 's/(agc_gain\[0\])/(agc_gain_swap)/; s/(agc_gain\[3\])/(agc_gain[0])/; s/(agc_gain_swap)/(agc_gain[3])/' "$out/netlist.v"
  benches=pdet_port_tb
fi

# cell and sram models
models=$out/sg13g2_cells.v
scripts/scan_shift/cell_models.sh "$models" || { echo "NETLIST BENCHES FAIL: no cell models"; exit 1; }
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams="$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  srams="$srams $kit/$macro.v"
done

python3 scripts/netlist_benches/benches.py "$config" "$benches" > "$out/runs.txt" \
  || { echo "NETLIST BENCHES FAIL: no benches read from $config"; exit 1; }
[ -s "$out/runs.txt" ] || { echo "NETLIST BENCHES FAIL: no runs in $config"; exit 1; }

status=0
passed=0
total=0
for top in $(cut -f1 "$out/runs.txt" | sort -u); do
  files=$(awk -F'\t' -v top="$top" '$1 == top {print $2; exit}' "$out/runs.txt" | tr ',' ' ')
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module "$top" -Itb -Mdir "$out/$top" -o sim \
    $files "$out/netlist.v" "$models" scripts/scan_shift/sg13g2_slgcp_1.v $srams \
    > "$out/$top.build.log" 2>&1 \
    || { grep -m 10 "%Error" "$out/$top.build.log"; echo "NETLIST BENCHES FAIL: $top does not build"; exit 1; }
  index=0
  awk -F'\t' -v top="$top" '$1 == top {print $3}' "$out/runs.txt" > "$out/$top.plusargs"
  while read -r plusargs; do
    index=$((index + 1))
    total=$((total + 1))
    log=$out/$top.$index.log
    # shellcheck disable=SC2086
    timeout 1800 "$out/$top/sim" $plusargs "+period_ns=$period" > "$log" 2>&1 < /dev/null
    if [ "$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -1 | cut -c1-10)" = "BENCH PASS" ] \
        && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
      echo "PASS  $top $plusargs"
      passed=$((passed + 1))
    else
      echo "FAIL  $top $plusargs: $(grep -m1 -E 'ERROR|BENCH FAIL|%Error' "$log")"
      status=1
    fi
  done < "$out/$top.plusargs"
done

if [ "$mode" = selftest ]; then
  if [ $status -ne 0 ]; then
    echo "NETLIST BENCHES SELFTEST PASS: the port bench fails on the netlist with agc_gain[0] and [3] swapped, as it must"
    exit 0
  fi
  echo "NETLIST BENCHES SELFTEST FAIL: the port bench passed a netlist with agc_gain[0] and [3] swapped"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "NETLIST BENCHES PASS: $passed of $total runs on $design"
else
  echo "NETLIST BENCHES FAIL: $passed of $total runs on $design"
fi
exit $status
