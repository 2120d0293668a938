#!/bin/bash
# ==============================================================================
# clock_tree.sh
# Clock tree check at the slow, fast and typical corners
# ==============================================================================

set -u
out=$1
openroad=${OPENROAD:-openroad}
mkdir -p "$out"
rm -f "$out"/*.log "$out/result.txt"

if [ ! -r "${CLOCK_DEF:-}" ]; then
  echo "clock-tree: FAIL no database with a clock tree ('${CLOCK_DEF:-}')" | tee "$out/result.txt"
  exit 1
fi

if [ -n "${CLOCK_OPEN:-}" ] && [ ! -r "$CLOCK_OPEN" ]; then
  echo "clock-tree: FAIL no list of opened gates ('$CLOCK_OPEN')" | tee "$out/result.txt"
  exit 1
fi

failed=0
for corner in SS FF TT; do
  libs=CLOCK_LIBS_$corner
  log="$out/$corner.log"
  CLOCK_CORNER=$corner CLOCK_LIBS="${!libs:-}" \
    "$openroad" -no_init -no_splash -threads "${CLOCK_THREADS:-1}" -exit scripts/clock_tree.tcl > "$log" 2>&1
  status=$?

  # A corner counts only with its verdict lines and a clean exit
  grep -E '^(clock-tree: |  (latest|earliest|opened) )' "$log" >> "$out/result.txt"
  if [ $status -ne 0 ] || ! grep -q "^clock-tree: $corner PASS" "$log" || grep -q "^clock-tree: $corner FAIL" "$log"; then
    grep -E '^(Error|\[ERROR)' "$log" | head -n 5 >> "$out/result.txt"
    failed=$((failed + 1))
  fi
done

cat "$out/result.txt"
worst=$(awk '/^clock-tree: (SS|FF|TT) (PASS|FAIL) /{
  for (i = 1; i <= NF; i++) {
    if ($i == "insertion" && $(i + 1) + 0 > insertion) { insertion = $(i + 1) + 0; where_i = $2 " " $4 }
    if ($i == "skew" && $(i + 1) + 0 > skew) { skew = $(i + 1) + 0; where_s = $2 " " $4 }
  }
} END { printf "worst insertion %.1f ps (%s), worst skew %.1f ps (%s)", insertion, where_i, skew, where_s }' "$out/result.txt")

where="in $CLOCK_DEF${CLOCK_OPEN:+, gates opened by $CLOCK_OPEN}"
if [ $failed -eq 0 ]; then
  echo "clock-tree: PASS $worst, limits ${CLOCK_INSERTION_MAX_PS} and ${CLOCK_SKEW_MAX_PS} ps, $where" | tee -a "$out/result.txt"
else
  echo "clock-tree: FAIL at $failed of 3 corners, $worst, limits ${CLOCK_INSERTION_MAX_PS} and ${CLOCK_SKEW_MAX_PS} ps, $where" | tee -a "$out/result.txt"
  exit 1
fi
