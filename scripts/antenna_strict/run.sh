#!/bin/sh
# Strict antenna check of a GDS, with the metal and gates inside the srams.
#
# usage: run.sh GDS OUT [DB]     judges GDS; DB names the instance under each gate
#        run.sh selftest OUT     three small layouts, two of which must fail
#
# The kit's antenna deck takes a net as protected when any diffusion joins
# it through any metal, even one made after the metal being judged. This
# copy of the deck, made at run time in OUT, counts a driver or diode only
# from the metal that joins it: at each metal the ratio is zeroed only if a
# diffusion of more than 0.16 um2 is joined through that metal or lower.
# judge.py then fails any gate over 110% of its rule's limit and lists the
# others at or over it. A missing tool, deck, report or ratio fails.
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

gds=$1
out=$2
db=${3:-}
threads=${ANTENNA_THREADS:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
if [ -z "$gds" ] || [ -z "$out" ]; then
  echo "ANTENNA STRICT FAIL: usage: run.sh GDS|selftest OUT [DB]"
  exit 1
fi
command -v klayout > /dev/null || { echo "ANTENNA STRICT FAIL: no klayout"; exit 1; }
[ -f "$deck_dir/antenna.drc" ] || { echo "ANTENNA STRICT FAIL: no deck $deck_dir/antenna.drc"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)

# the strict copy; each of its three edits must have taken
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck_dir'"; do
  grep -qF "$edit" "$out/strict.drc" || { echo "ANTENNA STRICT FAIL: the deck did not take the edit $edit"; exit 1; }
done

# runs the deck on $1 (top cell $2) into $3.lyrdb, then judges it
judge() {
  rm -f "$3.lyrdb"
  timeout 7200 klayout -b -r "$out/strict.drc" -rd input="$1" -rd topcell="$2" -rd report="$3.lyrdb" \
    -rd threads="$threads" > "$3.log" 2>&1
  rc=$?
  if [ $rc -ne 0 ] || [ ! -s "$3.lyrdb" ]; then
    echo "ANTENNA STRICT FAIL: the deck stopped with $rc on $1 (log $3.log)"
    return 2
  fi
  python3 scripts/antenna_strict/judge.py "$3.lyrdb" $4 > "$3.txt"
  rc=$?
  tail -1 "$3.txt"
  return $rc
}

if [ "$gds" = selftest ]; then
  cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
  klayout -b -r scripts/antenna_strict/cases.py -rd cells="$cells" -rd out="$out" > "$out/cases.log" 2>&1 \
    || { echo "ANTENNA STRICT FAIL: no self-test layouts (log $out/cases.log)"; exit 1; }
  status=0
  for case in bare:1 low:0 high:1; do
    kind=${case%:*}
    want=${case#*:}
    judge "$out/$kind.gds" antenna_case "$out/$kind" > "$out/$kind.verdict"
    got=$?
    echo "$kind: $(cat "$out/$kind.verdict")"
    [ "$got" -eq "$want" ] || status=1
  done
  if [ $status -eq 0 ]; then
    echo "ANTENNA STRICT SELFTEST PASS: a bare wire and a diode joined above Metal3 fail, a diode joined by Metal1 passes"
  else
    echo "ANTENNA STRICT SELFTEST FAIL: a self-test layout was judged wrongly"
  fi
  exit $status
fi

[ -f "$gds" ] || { echo "ANTENNA STRICT FAIL: no GDS $gds"; exit 1; }
instances=
if [ -n "$db" ]; then
  DB=$db OUT=$out/instances.txt openroad -exit -no_init scripts/antenna_strict/instances.tcl > "$out/instances.log" 2>&1 \
    && instances=$out/instances.txt
fi
judge "$gds" jessore_pdet "$out/antenna" $instances
