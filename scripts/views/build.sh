#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

revision=${VIEWS_REVISION:?set VIEWS_REVISION}
results=${VIEWS_RESULTS:-}
threads=${VIEWS_THREADS:-4}
openroad=${OPENROAD_EXE:-$(command -v openroad || true)}
rules=${RCX_RULES:-$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules}
design=jessore_pdet
db=$results/6_final.odb
gds=$results/6_final.gds

for file in "$db" "$gds"; do
  if [ -z "$results" ] || [ ! -f "$file" ]; then
    echo "views $revision: no '$file'. The views are built from the routed 6_final results of the flow, which must exist."
    exit 1
  fi
done
period=${VIEWS_PERIOD:?set VIEWS_PERIOD}
out=${VIEWS_OUT:?set VIEWS_OUT}
[ -x "$openroad" ] || { echo "views $revision: no openroad"; exit 1; }
[ -f "$rules" ] || { echo "views $revision: no extraction rules '$rules'"; exit 1; }

# old views go first, so that a failed step leaves no stale file behind
rm -rf "$out"
mkdir -p "$out/logs"
export VIEWS_DB=$db VIEWS_OUT=$out VIEWS_PERIOD=$period VIEWS_REVISION=$revision

step() {
  name=$1
  shift
  begin=$(date +%s)
  if ! "$@" > "$out/logs/$name.log" 2>&1; then
    tail -15 "$out/logs/$name.log"
    echo "views $revision: $name failed, see $out/logs/$name.log"
    exit 1
  fi
  echo "views $revision: $name $(($(date +%s) - begin)) s"
}

session="$openroad -exit -no_init -threads $threads"

start=$(date +%s)
cp "$gds" "$out/$design.gds"

# abstract and netlists
step abstract env VIEWS_REFERENCE=$out/reference.txt $session scripts/views/abstract.tcl
grep -E "^(VDD|VSS):" "$out/logs/abstract.log" | sed "s/^/views $revision: /"

# parasitics
# The kit's rules are nominal, so the slow and fast corners take 1.12 and
# 0.88 times every capacitance, as in sign-off. Each extraction runs in a
# session of its own that never writes the database, because extraction
# drops the router's minimum-area patches.
for corner in slow:1.12 typ:1.0 fast:0.88; do
  name=${corner%:*}
  step extract_$name env EXTRACT_DB=$db EXTRACT_SPEF=$out/${design}_$name.spef \
    EXTRACT_CAP_FACTOR=${corner#*:} RCX_RULES=$rules $session flow/extract.tcl
done

# timing models, one corner per session
for corner in slow typ fast; do
  step model_$corner env VIEWS_CORNER=$corner VIEWS_SPEF=$out/${design}_$corner.spef \
    VIEWS_MODEL=$out/${design}_$corner.lib $session scripts/views/model.tcl
  grep -E "^setup" "$out/logs/model_$corner.log" | sed "s/^/views $revision: $corner /"
done

# constraints by mode
for mode in func shift; do
  step sdc_$mode env VIEWS_MODE=$mode VIEWS_SDC=$out/${design}_$mode.sdc \
    VIEWS_SPEF_SLOW=$out/${design}_slow.spef VIEWS_SPEF_TYP=$out/${design}_typ.spef \
    VIEWS_SPEF_FAST=$out/${design}_fast.spef $session scripts/views/constraints.tcl
done

echo "views $revision: built in $(($(date +%s) - start)) s from $db"
