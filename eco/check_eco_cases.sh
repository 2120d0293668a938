#!/bin/bash
# ==============================================================================
# check_eco_cases.sh
# ECO check against layouts with planted faults
# ==============================================================================

set -u
python=${PYTHON:-python3}

work=$1
base=$2
layout=$3
shift 3
mkdir -p "$work"

passed=0
failed=0
for case in tests/cases/eco/*.sed; do
  name=$(basename "$case" .sed)
  expect=$(sed -n 's/^# expect: //p' "$case")
  faulty="$work/$name.def"
  log="$work/$name.log"

  # A case whose edit matches nothing would pass unseen
  if [ -z "$expect" ] || ! sed -f "$case" "$layout" > "$faulty" || cmp -s "$layout" "$faulty"; then
    echo "FAIL $name: the case changes nothing or names no expected result"
    failed=$((failed + 1))
    continue
  fi

  if "$python" eco/check_eco.py --base "$base" --eco "$faulty" "$@" > "$log" 2>&1; then
    echo "FAIL $name: the check passed the faulty layout"
    failed=$((failed + 1))
  elif ! grep -qF "$expect" "$log"; then
    echo "FAIL $name: the check failed otherwise than with '$expect'"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -m1 -F "$expect" "$log")"
    passed=$((passed + 1))
  fi
  rm -f "$faulty"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
