#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

source_dir=$(cd "${1:?usage: selftest.sh VIEWS_DIR}" 2>/dev/null && pwd) || true
scratch=${SELFTEST_DIR:-build/views/scratch/selftest}
design=jessore_pdet
if [ -z "$source_dir" ] || [ ! -s "$source_dir/reference.txt" ]; then
  echo "views selftest: no views in '$1'; run make views first"
  exit 1
fi

# Each case links the good views into a scratch folder, less one that is
# written there broken. The check must fail, and on that view alone.
link_views() {
  dir=$scratch/$2
  rm -rf "$dir"
  mkdir -p "$dir"
  for file in "$source_dir"/*; do
    [ -f "$file" ] && [ "${file##*/}" != "$1" ] && ln -s "$file" "$dir/"
  done
  echo "$dir"
}

# The check must fail on the lines named, and on no other.
status=0
expect_failure() {
  label=$1
  broken=$2
  dir=$3
  if CHECK_LOGS=$dir/logs sh scripts/views/check.sh "$dir" > "$dir/check.txt" 2>&1; then
    cat "$dir/check.txt"
    echo "views selftest: the check passed $label"
    status=1
    return
  fi
  failed=$(grep -E '^[^ ]+ +FAIL' "$dir/check.txt" || true)
  if [ -n "$failed" ]; then
    echo "$failed"
  fi
  names=$(echo "$failed" | awk '{ print $1 }' | sort | xargs)
  if [ "$names" != "$(echo $broken | tr ' ' '\n' | sort | xargs)" ]; then
    echo "views selftest: the check did not fail on $broken alone with $label"
    status=1
    return
  fi
  echo "views selftest: the check rejected $label, as it must"
}

# liberty cut off halfway
view=${design}_slow.lib
dir=$(link_views $view truncated_liberty)
head -c $(($(wc -c < "$source_dir/$view") / 2)) "$source_dir/$view" > "$dir/$view"
expect_failure "a Liberty model cut off halfway" $view "$dir"

# abstract without its supply pins
view=$design.lef
dir=$(link_views $view no_supply_pins)
awk '/^  PIN (VDD|VSS)$/ { skip = 1 } !skip { print } /^  END (VDD|VSS)$/ { skip = 0 }' "$source_dir/$view" > "$dir/$view"
expect_failure "an abstract without its VDD and VSS pins" "$view pin_access" "$dir"

# abstract of the old kind, every layer covered whole over the pins
# It is written from the views' own database, which the caller names.
dir=$(link_views $view covered_pins)
database=${SELFTEST_DB:-}
openroad=${OPENROAD_EXE:-$(command -v openroad || true)}
printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' "$database" "$dir/$view" > "$dir/covered.tcl"
if [ ! -f "$database" ] || ! "$openroad" -exit -no_init "$dir/covered.tcl" > "$dir/covered.log" 2>&1 || [ ! -s "$dir/$view" ]; then
  echo "views selftest: no covered abstract from database '$database', see $dir/covered.log"
  status=1
else
  expect_failure "an abstract whose obstructions cover the pins" pin_access "$dir"
fi

exit $status
