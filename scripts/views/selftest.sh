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
  if [ "$(echo "$failed" | wc -l)" -ne 1 ] || [ "${failed%% *}" != "$broken" ]; then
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
expect_failure "an abstract without its VDD and VSS pins" $view "$dir"

exit $status
