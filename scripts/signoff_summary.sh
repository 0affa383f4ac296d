#!/bin/sh
# verdicts of the last make signoff, from its logs
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
dir=build/signoff
status=0

commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  commit="$commit with local changes"
fi
started=$(cat $dir/started 2>/dev/null || echo "")
took=""
if [ -n "$started" ]; then
  took=", $(( ($(date +%s) - started) / 60 )) min from the first sign-off"
fi
echo "make signoff at commit $commit$took"

# sign-off of each revision
for config in jessore_pdet jessore_pdet_b; do
  line=$(grep -E "^SIGNOFF (PASS|FAIL|PARTIAL)" $dir/$config.log 2>/dev/null | tail -1)
  case "$line" in
    "SIGNOFF PASS"*) ;;
    "") line="SIGNOFF FAIL $config: no verdict in $dir/$config.log"; status=1 ;;
    *) status=1 ;;
  esac
  echo "$line"
done

# sign-off's layout checks on the base run alone
line=$(grep -E "^(PASS|FAIL) +drc " $dir/base_drc.log 2>/dev/null | tail -1)
case "$line" in
  PASS*) echo "base run: $line" ;;
  "") echo "base run: drc FAIL, no verdict in $dir/base_drc.log"; status=1 ;;
  *) echo "base run: $line"; status=1 ;;
esac

# own checks of each database
for revision in a b; do
  verdicts=build/own_checks/$revision/verdicts.txt
  if [ ! -s "$verdicts" ]; then
    echo "$revision own checks FAIL: no verdicts"
    status=1
    continue
  fi
  count=$(wc -l < "$verdicts")
  expected=14
  [ "$revision" = a ] && expected=15
  if [ "$count" -ne "$expected" ]; then
    echo "$revision own checks FAIL: $count verdicts of $expected"
    status=1
  fi
  cat "$verdicts"
  grep -qv "^$revision [a-z-]* PASS" "$verdicts" && status=1
done

# hand-off views and their self-test
for revision in a b; do
  line=$(grep -E "^views check: .* in (.*/)?build/views/$revision \(" $dir/views.log 2>/dev/null | tail -1 \
    | sed "s| in .*/build/views/| in build/views/|")
  case "$line" in
    "views check: all "*) echo "$revision $line" ;;
    "") echo "$revision views FAIL: no check in $dir/views.log"; status=1 ;;
    *) echo "$revision $line"; status=1 ;;
  esac
done
line=$(tail -1 $dir/views_selftest.log 2>/dev/null)
echo "views self-test: $line"
grep -q "^views selftest: .*as it must" $dir/views_selftest.log 2>/dev/null || status=1

if [ $status -eq 0 ]; then
  echo "RELEASE CHECKS PASS"
else
  echo "RELEASE CHECKS FAIL"
fi
exit $status
