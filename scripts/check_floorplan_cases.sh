#!/bin/bash
# ==============================================================================
# check_floorplan_cases.sh
# Floorplan check against placements with planted faults
# ==============================================================================

set -u
python=${PYTHON:-python3}
check=${FLOORPLAN_CHECK:-scripts/check_floorplan.py}
cases=${FLOORPLAN_CASES:-tests/cases/floorplan}

work=$1
placement=$2
shift 2
mkdir -p "$work"

passed=0
failed=0
for case in "$cases"/*.sed; do
  name=$(basename "$case" .sed)
  expect=$(sed -n 's/^# expect: //p' "$case")
  fault=$(sed -n 's/^# fault: //p' "$case")
  faulty="$work/$name.def"
  log="$work/$name.log"

  # A case whose edit matches nothing would pass unseen
  if [ -z "$expect" ] || ! sed -f "$case" "$placement" > "$faulty" || cmp -s "$placement" "$faulty"; then
    echo "FAIL $name: the case changes nothing or names no expected result"
    failed=$((failed + 1))
    continue
  fi

  if "$python" "$check" "$@" --placement "$faulty" > "$log" 2>&1; then
    echo "FAIL $name: the check passed the faulty placement"
    failed=$((failed + 1))
  elif ! grep -q "^$expect" "$log"; then
    echo "FAIL $name: the check failed otherwise than with '$expect'"
    failed=$((failed + 1))
  elif [ -n "$fault" ] && ! grep -qF -- "$fault" "$log"; then
    echo "FAIL $name: the check reported no fault '$fault'"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -m1 "^$expect" "$log")"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
