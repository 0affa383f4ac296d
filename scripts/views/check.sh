#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

dir=${1:?usage: check.sh VIEWS_DIR}
period=${VIEWS_PERIOD:?set VIEWS_PERIOD}
logs=${CHECK_LOGS:-$dir/logs}
threads=${VIEWS_THREADS:-4}
openroad="${OPENROAD_EXE:-$(command -v openroad)} -exit -no_init -threads $threads"
sta="$(command -v sta) -no_init -no_splash -exit"
klayout=$(command -v klayout)
design=jessore_pdet
reference=$dir/reference.txt
netlist=$dir/$design.v
views=0
failures=0
start=$(date +%s)
mkdir -p "$logs"

# one line per view. A view passes only on the tool's own "verdict ok" and a
# zero exit, so a missing tool, a crash or a Tcl error is a failure. A line
# that checks a view a second time is named before it (name=view).
check() {
  name=${1%%=*}
  view=${1#*=}
  shift
  log=$logs/check_$name.log
  views=$((views + 1))
  if [ ! -s "$dir/$view" ]; then
    verdict="FAIL missing"
  elif [ ! -s "$reference" ]; then
    verdict="FAIL no reference.txt from the build"
  else
    env CHECK_FILE="$dir/$view" CHECK_REFERENCE="$reference" CHECK_NETLIST="$netlist" "$@" > "$log" 2>&1
    status=$?
    verdict=$(sed -n 's/^verdict //p' "$log" | tail -1)
    case "$status:$verdict" in
      "0:ok "*) ;;
      *:FAIL*) ;;
      *) verdict="FAIL exit $status, see $log" ;;
    esac
  fi
  case $verdict in
    ok*) ;;
    *) failures=$((failures + 1)) ;;
  esac
  printf '%-24s %s\n' "$name" "$verdict"
}

check $design.gds $klayout -b -r scripts/views/check_gds.py -rd gds="$dir/$design.gds" -rd reference="$reference"
check $design.lef CHECK_KIND=lef $openroad scripts/views/check_layout.tcl
check pin_access=$design.lef $openroad scripts/views/check_access.tcl
check $design.v CHECK_KIND=netlist $openroad scripts/views/check_layout.tcl
check ${design}_pg.v CHECK_KIND=netlist $openroad scripts/views/check_layout.tcl
for corner in slow typ fast; do
  check ${design}_$corner.lib CHECK_KIND=liberty $sta scripts/views/check_timing.tcl
done
check ${design}_func.sdc CHECK_KIND=sdc CHECK_PERIODS="clk $period apb_pclk 25" $sta scripts/views/check_timing.tcl
check ${design}_shift.sdc CHECK_KIND=sdc CHECK_PERIODS="clk 20 apb_pclk 20" $sta scripts/views/check_timing.tcl
for corner in slow typ fast; do
  check ${design}_$corner.spef CHECK_KIND=spef CHECK_CORNER=$corner $sta scripts/views/check_timing.tcl
done

if [ $failures -gt 0 ]; then
  echo "views check: $failures of $views views fail in $dir ($(($(date +%s) - start)) s)"
  exit 1
fi
echo "views check: all $views views read back in $dir ($(($(date +%s) - start)) s)"
