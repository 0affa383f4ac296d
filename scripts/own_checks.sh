#!/bin/sh
# usage: own_checks.sh NAME DB PERIOD [POWER_SPEF]
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export PROJECT_ROOT=$root
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

name=$1
db=$2
period=$3
power_spef=${4:-}
threads=${DFT_THREADS:-4}
out=build/own_checks/$name
mkdir -p "$out"
verdicts=$out/verdicts.txt
: > "$verdicts"
status=0

verdict() {
  echo "$name $1 $2 $3" >> "$verdicts"
  [ "$2" = PASS ] || status=1
}

openroad_run() {
  openroad -exit -no_init -threads "$threads" "$@"
}

if [ ! -f "$db" ]; then
  verdict database FAIL "no database $db"
  cat "$verdicts"
  exit 1
fi
spef=${db%.odb}.spef

# strict antenna check of the GDS beside the database, with the srams'
# metal and gates, in the background (it can take over half an hour)
gds=${db%.odb}.gds
antenna_out=$out/antenna_strict
rm -f "$antenna_out.rc"
( ANTENNA_THREADS=$threads sh scripts/antenna_strict/run.sh "$gds" "$antenna_out" "$db" > "$antenna_out.log" 2>&1
  echo $? > "$antenna_out.rc" ) &
antenna_job=$!

# floorplan, pins, orientation and keep-outs on the routed database, and
# pins, outline, srams, rows and grid against the committed tables
if PLACED_DB=$db CHECK_STAGE=routed FLOW_SETTINGS=flow/config.mk PIN_TABLE=flow/pins.csv \
    FLOORPLAN_TABLE=flow/floorplan.csv GRID_TABLE=flow/grid.csv openroad_run scripts/check_floorplan.tcl \
    > "$out/floorplan.log" 2>&1; then
  verdict floorplan PASS "$(grep -m1 "utilization" "$out/floorplan.log" | sed 's/^ *ok *//;s/  */ /g')"
else
  verdict floorplan FAIL "$(grep -E "FAIL|ERROR|Error" "$out/floorplan.log" | head -3 | tr '\n' ' ')"
fi

# sram clock lead
if [ -f "$spef" ] && OFFSET_DB=$db OFFSET_SPEF=$spef openroad_run scripts/sram_clock_offset.tcl \
    > "$out/sram_offset.log" 2>&1; then
  verdict sram-offset PASS "$(awk '$2 == "slow" || $2 == "fast" {n++; if ($5 < min || n == 1) min = $5; if ($5 > max) max = $5}
    END {printf "%d leads, %.2f to %.2f ns", n, min, max}' "$out/sram_offset.log")"
else
  verdict sram-offset FAIL "$(tail -2 "$out/sram_offset.log" 2>/dev/null | tr '\n' ' ')"
fi

# routed timing at the revision's period and in shift, each corner as
# sign-off times it, then at 6 ns, where the check must fail
for run in func:$period shift:20.0 func:6.0; do
  mode=${run%:*}
  clock=${run#*:}
  corners="slow typ fast"
  [ "$clock" = 6.0 ] && corners=slow
  result=0
  figures=
  for corner in $corners; do
    report=$out/timing_${mode}_${clock}_$corner.txt
    log=$out/timing_${mode}_${clock}_$corner.log
    ROUTED_DB=$db SPEF=$spef MODE=$mode CORE_PERIOD=$clock CORNER=$corner REPORT=$report REQUIRE_MET=1 \
      openroad_run scripts/routed_timing.tcl > "$log" 2>&1 || result=1
    grep -q "^ROUTED TIMING \(PASS\|FAIL\)" "$log" || result=2
    figures="$figures$(awk '$2 == "setup" {printf "%s setup %s hold %s ", $1, $4, $9}' "$report" 2>/dev/null)"
  done
  if [ "$clock" = 6.0 ]; then
    if [ $result -eq 1 ] && grep -q "^ROUTED TIMING FAIL" "$log"; then
      verdict timing-selftest PASS "fails at 6 ns, as it must: $figures"
    else
      verdict timing-selftest FAIL "did not fail at 6 ns: $figures"
    fi
  elif [ $result -eq 0 ] && [ "$(echo "$figures" | wc -w)" -eq 15 ]; then
    verdict timing-$mode PASS "$clock ns: $figures"
  else
    verdict timing-$mode FAIL "$clock ns: $figures"
  fi
done

# slew and capacitance within 90% of every limit at each corner, and the
# self-test, which must fail at 50%
margin_out=$out/electrical_margin
if DB=$db PERIOD=$period OUT=$margin_out THREADS=$threads sh scripts/electrical_margin/run.sh \
    > "$out/electrical_margin.log" 2>&1; then
  verdict electrical-margin PASS "$(tail -1 "$margin_out/electrical_margin.txt" | sed 's/^ELECTRICAL MARGIN PASS //')"
else
  verdict electrical-margin FAIL "$(tail -1 "$margin_out/electrical_margin.txt" 2>/dev/null || tail -1 "$out/electrical_margin.log")"
fi
if DB=$db PERIOD=$period OUT=$margin_out THREADS=$threads sh scripts/electrical_margin/run.sh selftest \
    > "$out/electrical_margin_selftest.log" 2>&1; then
  verdict electrical-margin-selftest PASS "$(tail -1 "$out/electrical_margin_selftest.log")"
else
  verdict electrical-margin-selftest FAIL "$(tail -1 "$out/electrical_margin_selftest.log")"
fi

# scan shift and its self-test, then idle power
scan_out=$out/scan_shift
if SCAN_DB=$db SCAN_OUT=$scan_out DFT_THREADS=$threads sh scripts/scan_shift/run.sh > "$out/scan_shift.log" 2>&1; then
  verdict scan-shift PASS "$(grep -c "expected .* ok" "$out/scan_shift.log") chains, $(grep -m1 "^scan flops" "$out/scan_shift.log")"
else
  verdict scan-shift FAIL "$(grep -E "FAIL|failed" "$out/scan_shift.log" | head -2 | tr '\n' ' ')"
fi
if SCAN_DB=$db SCAN_OUT=$scan_out DFT_THREADS=$threads sh scripts/scan_shift/run.sh selftest \
    > "$out/scan_shift_selftest.log" 2>&1; then
  verdict scan-shift-selftest PASS "$(tail -1 "$out/scan_shift_selftest.log")"
else
  verdict scan-shift-selftest FAIL "$(tail -1 "$out/scan_shift_selftest.log")"
fi
if POWER_DB=$db POWER_SPEF=$power_spef POWER_PERIOD=$period POWER_OUT=$out/idle_power DFT_THREADS=$threads \
    sh scripts/idle_power/run.sh > "$out/idle_power.log" 2>&1; then
  verdict idle-power PASS "$(grep -E "(idle|waiting) over workload" "$out/idle_power.log" | tr "\n" " ")"
else
  verdict idle-power FAIL "$(grep -E "(idle|waiting) over workload|FAIL" "$out/idle_power.log" | head -3 | tr "\n" " ")"
fi

# chirp and port benches on the routed netlist, for revision a also on the
# synthesized one, then the self-test
netlists=$db
[ "$name" = a ] && netlists="$netlists build/flow/results/ihp-sg13g2/jessore_pdet/base/1_2_yosys.v"
for netlist in $netlists; do
  kind=routed
  case "$netlist" in *.v) kind=synthesized ;; esac
  if DFT_THREADS=$threads BENCH_CONFIG=signoff/jessore_pdet.toml sh scripts/netlist_benches/run.sh "$netlist" \
      "$out/netlist_benches_$kind" > "$out/netlist_benches_$kind.log" 2>&1; then
    verdict netlist-benches-$kind PASS "$(tail -1 "$out/netlist_benches_$kind.log")"
  else
    verdict netlist-benches-$kind FAIL "$(grep -E "^FAIL|NETLIST BENCHES" "$out/netlist_benches_$kind.log" | head -3 | tr "\n" " ")"
  fi
done
if DFT_THREADS=$threads sh scripts/netlist_benches/run.sh "$db" "$out/netlist_benches_selftest" selftest \
    > "$out/netlist_benches_selftest.log" 2>&1; then
  verdict netlist-benches-selftest PASS "$(tail -1 "$out/netlist_benches_selftest.log")"
else
  verdict netlist-benches-selftest FAIL "$(tail -1 "$out/netlist_benches_selftest.log")"
fi

# the strict antenna check and its self-test
wait $antenna_job
if [ "$(cat "$antenna_out.rc" 2>/dev/null)" = 0 ]; then
  verdict antenna-strict PASS "$(tail -1 "$antenna_out.log")"
else
  verdict antenna-strict FAIL "$(tail -1 "$antenna_out.log" 2>/dev/null)"
fi
if sh scripts/antenna_strict/run.sh selftest "$out/antenna_strict_selftest" > "$out/antenna_strict_selftest.log" 2>&1; then
  verdict antenna-strict-selftest PASS "$(tail -1 "$out/antenna_strict_selftest.log")"
else
  verdict antenna-strict-selftest FAIL "$(tail -1 "$out/antenna_strict_selftest.log")"
fi

cat "$verdicts"
exit $status
