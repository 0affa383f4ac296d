#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export PROJECT_ROOT=$root
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

db=${DB:-}
period=${PERIOD:-}
out=${OUT:-build/electrical_margin}
threads=${THREADS:-4}
limit=${LIMIT_PCT:-90}
here=scripts/electrical_margin
if [ -z "$db" ] || [ ! -f "$db" ]; then
  echo "ELECTRICAL MARGIN FAIL no database '$db' (set DB)"
  exit 1
fi
case $period in
  ''|*[!0-9.]*) echo "ELECTRICAL MARGIN FAIL no clk period '$period' (set PERIOD)"; exit 1 ;;
esac
mkdir -p "$out"
stamp="$(cd "$(dirname "$db")" && pwd)/$(basename "$db") $(stat -c '%s %Y' "$db") $period"
# both sign-off modes at every corner, as their case values differ
sessions="slow:func slow:shift typ:func typ:shift fast:func fast:shift"

evaluate() {
  report=$1
  percent=$2
  shift 2
  arguments=""
  for session in $sessions; do
    arguments="$arguments $session:$out/sessions/${session%:*}_${session#*:}"
  done
  python3 $here/margin.py --limit "$percent" --report "$report" \
    --header "electrical margin of $db, clk $period ns, limit $percent% of each pin's max_transition and max_capacitance" \
    --header "parasitics: one nominal extraction, capacitance times 1.12 slow, 1.00 typ, 0.88 fast" \
    "$@" $arguments
}

# The self-test judges the sessions of a normal run again, first at 50%,
# where a routed database of this design must fail, then with a Liberty
# copy whose sram inputs claim a limit of 1 ns, which the comparison with
# sta must catch.
if [ "${1:-}" = selftest ]; then
  if [ "$(cat "$out/stamp" 2>/dev/null)" != "$stamp" ]; then
    DB=$db PERIOD=$period OUT=$out THREADS=$threads sh "$0" > "$out/check.log" 2>&1
    if [ "$(cat "$out/stamp" 2>/dev/null)" != "$stamp" ]; then
      tail -3 "$out/check.log"
      echo "electrical margin selftest: the sessions did not run"
      exit 1
    fi
  fi
  test_dir=$out/selftest
  mkdir -p "$test_dir"
  status=0

  evaluate "$test_dir/half_limit.txt" 50 > "$test_dir/half_limit.log" 2>&1
  result=$?
  verdict=$(tail -1 "$test_dir/half_limit.txt" 2>/dev/null)
  echo "at 50%: $verdict"
  case $verdict in
    "ELECTRICAL MARGIN FAIL worst slew "*) [ $result -ne 0 ] || status=1 ;;
    *) status=1 ;;
  esac

  macro=$(python3 -c 'import json; print(json.load(open("design.json"))["macros"][1])')
  original=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  edited=$test_dir/${macro}_slow_1p08V_125C.lib
  sed 's/\(max_transition *: *\)"0\.5952"/\1"1"/' "$original" > "$edited"
  if cmp -s "$original" "$edited"; then
    echo "electrical margin selftest: no limit of $macro was edited"
    exit 1
  fi
  evaluate "$test_dir/edited_liberty.txt" "$limit" --swap-liberty "$original=$edited" \
    > "$test_dir/edited_liberty.log" 2>&1
  result=$?
  verdict=$(tail -1 "$test_dir/edited_liberty.txt" 2>/dev/null)
  echo "with $macro inputs at 1 ns: $verdict"
  case $verdict in
    "ELECTRICAL MARGIN FAIL slow "*"disagree with sta's slew check"*) [ $result -ne 0 ] || status=1 ;;
    *) status=1 ;;
  esac

  if [ $status -eq 0 ]; then
    echo "electrical margin selftest: the check failed on both, as it must"
  else
    echo "electrical margin selftest: the check did not fail as it must"
  fi
  exit $status
fi

rm -rf "$out/sessions" "$out/stamp" "$out/electrical_margin.txt"
start=$(date +%s)

# Extraction runs apart from the timing sessions and never writes the
# database, as in flow/extract.tcl.
mkdir -p "$out/parasitics"
nominal=$out/parasitics/typ.spef
env -u EXTRACT_CAP_FACTOR -u EXTRACT_CORNERS EXTRACT_DB="$db" EXTRACT_SPEF="$nominal" \
  RCX_RULES="$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules" \
  openroad -exit -no_init -threads "$threads" flow/extract.tcl > "$out/parasitics/extract.log" 2>&1
if [ $? -ne 0 ] || grep -q "ERROR" "$out/parasitics/extract.log" || [ "$(sed -n 12p "$nominal")" != "*C_UNIT 1 PF" ]; then
  tail -3 "$out/parasitics/extract.log"
  echo "ELECTRICAL MARGIN FAIL extraction of $db"
  exit 1
fi

# corner parasitics, scaled in the header as sign-off does
for corner in slow:1.12 fast:0.88; do
  sed "12s/^\*C_UNIT 1 PF\$/*C_UNIT ${corner#*:} PF/" "$nominal" > "$out/parasitics/${corner%:*}.spef"
  if [ "$(sed -n 12p "$out/parasitics/${corner%:*}.spef")" != "*C_UNIT ${corner#*:} PF" ]; then
    echo "ELECTRICAL MARGIN FAIL no ${corner%:*} corner parasitics"
    exit 1
  fi
done
extracted=$(date +%s)

# Each corner is timed in a session of its own with that corner's Liberty
# alone. The fast srams are characterized at -55 C, the cells at -40 C.
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
failed=0
for session in $sessions; do
  corner=${session%:*}
  mode=${session#*:}
  case $corner in
    slow) libraries="$cells/sg13g2_stdcell_slow_1p08V_125C.lib"; sram_corner=slow_1p08V_125C ;;
    typ) libraries="$cells/sg13g2_stdcell_typ_1p20V_25C.lib"; sram_corner=typ_1p20V_25C ;;
    fast) libraries="$cells/sg13g2_stdcell_fast_1p32V_m40C.lib"; sram_corner=fast_1p32V_m55C ;;
  esac
  for macro in $macros; do
    libraries="$libraries $srams/${macro}_$sram_corner.lib"
  done
  directory=$out/sessions/${corner}_$mode
  mkdir -p "$directory"
  echo "$libraries" | tr ' ' '\n' > "$directory/liberty.txt"
  LIBERTY="$libraries" MARGIN_DB=$db SPEF=$out/parasitics/$corner.spef MODE=$mode CORE_PERIOD=$period \
    SESSION_DIR=$directory openroad -exit -no_init -threads "$threads" $here/corner.tcl > "$directory/session.log" 2>&1
  result=$?
  if [ $result -ne 0 ] || grep -q "ERROR\|WARNING\|^Error" "$directory/session.log" \
      || ! grep -q "^electrical margin session done" "$directory/session.log"; then
    grep "ERROR\|WARNING\|^Error" "$directory/session.log" | head -3
    echo "electrical margin: the $corner $mode session failed (exit $result)"
    failed=1
  fi
done
[ $failed -eq 0 ] && echo "$stamp" > "$out/stamp"
rm -f "$out/parasitics/slow.spef" "$out/parasitics/fast.spef"
timed=$(date +%s)

evaluate "$out/electrical_margin.txt" "$limit"
result=$?
[ $failed -eq 0 ] || result=1
echo "electrical margin: extraction $((extracted - start)) s, timing $((timed - extracted)) s, evaluation $(($(date +%s) - timed)) s"
exit $result
