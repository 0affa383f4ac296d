#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

db=${SCAN_DB:-}
out=${SCAN_OUT:-build/dft_power/scan_shift}
threads=${DFT_THREADS:-4}
if [ -z "$db" ] || [ ! -f "$db" ]; then
  echo "scan shift: no database '$db' (set SCAN_DB)"
  exit 1
fi
mkdir -p "$out"

# netlist and chains from the database
DESIGN_DB=$db NETLIST=$out/netlist.v CHAINS=$out/chains.txt MEMBERS=$out/members.txt \
  openroad -exit -no_init -threads "$threads" scripts/scan_shift/chains.tcl > "$out/chains.log" 2>&1 \
  || { grep -E "ERROR|broken|chain" "$out/chains.log"; echo "scan shift: chain trace failed on $db"; exit 1; }
grep -E "^chain|^scan flops" "$out/chains.log"
[ -s "$out/chains.txt" ] || { echo "scan shift: no chains traced in $db"; exit 1; }

# models
models=$out/sg13g2_cells.v
scripts/scan_shift/cell_models.sh "$models"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams="$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  srams="$srams $kit/$macro.v"
done

plusargs=$(awk '{printf "+length%d=%d +clock%d=%s +inverted%d=%d ", $1, $3, $1, $2, $1, $4}' "$out/chains.txt")

build() {
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module scan_shift_tb -Mdir "$1/obj" -o scan_shift \
    scripts/scan_shift/scan_shift_tb.sv "$1/netlist.v" "$models" scripts/scan_shift/sg13g2_slgcp_1.v $srams \
    > "$1/build.log" 2>&1 || { grep -m 20 "%Error" "$1/build.log"; echo "scan shift: build failed"; exit 1; }
}

simulate() {
  "$1/obj/scan_shift" $plusargs > "$1/sim.log" 2>&1
}

if [ "$1" != selftest ]; then
  start=$(date +%s)
  build "$out"
  built=$(date +%s)
  status=0
  simulate "$out" || status=$?
  grep -E "^chain|shifts at|SCAN SHIFT" "$out/sim.log" || true
  echo "scan shift: build $((built - start)) s, simulation $(($(date +%s) - built)) s, $db"
  [ $status -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$out/sim.log"
  exit
fi

# The self-test gives the middle flop of chain 4 the scan data of the flop
# before it, in a copy of the netlist, which shortens the chain by one flop.
# The check must then fail on that chain alone.
test_dir=$out/selftest
mkdir -p "$test_dir"
chain=4
position=$(awk -v c=$chain '$1 == c {n = $3} END {print int(n / 2)}' "$out/chains.txt")
moved=$(awk -F'\t' -v c=$chain -v p="$position" '$1 == c && $2 == p {print $3}' "$out/members.txt")
source=$(awk -F'\t' -v c=$chain -v p="$position" '$1 == c && $2 == p - 1 {print $3}' "$out/members.txt")
flop=$(awk -F'\t' -v c=$chain -v p="$position" '$1 == c && $2 == p {print $4}' "$out/members.txt")
if [ -z "$moved" ] || [ -z "$source" ]; then
  echo "scan shift selftest: chain $chain has no flop at position $position"
  exit 1
fi
if [ "$(grep -cF ".SCD($moved)" "$out/netlist.v")" -ne 1 ]; then
  echo "scan shift selftest: .SCD($moved) is not found exactly once in the netlist"
  exit 1
fi
pattern=$(printf '%s' ".SCD($moved)" | sed 's/[]\/$*.^[]/\\&/g')
replacement=$(printf '%s' ".SCD($source)" | sed 's/[\/&]/\\&/g')
sed "s/$pattern/$replacement/" "$out/netlist.v" > "$test_dir/netlist.v"
echo "scan shift selftest: chain $chain, $flop (position $position) takes the scan data of position $((position - 1))"

build "$test_dir"
status=0
simulate "$test_dir" || status=$?
grep -E "^chain|SCAN SHIFT" "$test_dir/sim.log" || true
failed=$(grep -c "FAIL" "$test_dir/sim.log" || true)
if [ $status -ne 0 ] && grep -q "^chain $chain .*FAIL" "$test_dir/sim.log" && [ "$failed" -eq 2 ]; then
  echo "scan shift selftest: the check failed on chain $chain alone, as it must"
  exit 0
fi
echo "scan shift selftest: the check did not fail on the shortened chain $chain alone"
exit 1
