#!/bin/bash
# ==============================================================================
# check_floorplan_cases.sh
# Floorplan check against placements with planted faults
# ==============================================================================

set -u
python=${PYTHON:-python3}

work=$1
placement=$2
shift 2
mkdir -p "$work"

passed=0
failed=0
for case in tests/cases/floorplan/*.sed; do
  name=$(basename "$case" .sed)
  expect=$(sed -n 's/^# expect: //p' "$case")
  faulty="$work/$name.def"
  log="$work/$name.log"

  # A case whose edit matches nothing would pass unseen
  if [ -z "$expect" ] || ! sed -f "$case" "$placement" > "$faulty" || cmp -s "$placement" "$faulty"; then
    echo "FAIL $name: the case changes nothing or names no expected result"
    failed=$((failed + 1))
    continue
  fi

  if "$python" scripts/check_floorplan.py "$@" --placement "$faulty" > "$log" 2>&1; then
    echo "FAIL $name: the check passed the faulty placement"
    failed=$((failed + 1))
  elif ! grep -q "^$expect" "$log"; then
    echo "FAIL $name: the check failed otherwise than with '$expect'"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -m1 "^$expect" "$log")"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
