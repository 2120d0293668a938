#!/bin/bash
# ==============================================================================
# mutant_equiv.sh
# eqcheck proof that a patched RTL equals the RTL
# ==============================================================================

set -euo pipefail

work=$(realpath -m "$1")
patch=$(realpath "$2")
unit=${3:+$(realpath "$3")}

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"

top=$EQUIV_TOP
files=$EQUIV_FILES
if [ -n "$unit" ]; then
    top=$(basename "$unit" .sv)
    files="$files $unit"
fi

libs=()
read_libs=""
liberty=""
for lib in $EQUIV_LIBS; do
    libs+=(--lib "$(realpath "$lib")")
    read_libs="$read_libs read_liberty -lib $(realpath "$lib");"
    liberty="$liberty, '$(realpath "$lib")'"
done

# ==============================================================================
# Mutant
# ==============================================================================

for file in $EQUIV_FILES; do
    mkdir -p "$work/mutant/$(dirname "$file")"
    cp "$file" "$work/mutant/$file"
done
patch -s -p1 -d "$work/mutant" < "$patch"

# ==============================================================================
# References
# ==============================================================================

gatesyn ref --top "$top" "${libs[@]}" --threads "$EQUIV_THREADS" \
    --findings "$work/in/golden.findings" -o "$work/in/golden.v" $files > "$work/golden.log" 2>&1
(cd "$work/mutant" && gatesyn ref --top "$top" "${libs[@]}" --threads "$EQUIV_THREADS" \
    --findings "$work/mutant.findings" -o "$work/mutant.v" $files) > "$work/mutant.log" 2>&1

# A patch outside the proof's top would prove nothing.
if cmp -s <(grep -v 'generated-by' "$work/in/golden.v") <(grep -v 'generated-by' "$work/mutant.v"); then
    echo "mutant_equiv.sh: $patch changes nothing in $top as read" >&2
    exit 1
fi

# The candidate has to be a netlist, so the mutant's reference is mapped to
# Yosys's gate cells. Its x become 0, one of the values that the golden's
# x may take under dont_care.
yosys -q -p "$read_libs read_verilog -icells $work/mutant.v; hierarchy -top $top;
             techmap; setundef -zero; opt_clean; write_verilog -noexpr -noattr $work/in/mutant.v" \
    > "$work/yosys.log" 2>&1

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/golden.findings"; then
    golden_x=dont_care
fi

# ==============================================================================
# Job
# ==============================================================================

ports() {
    for port in "$@"; do
        if grep -qE "^ *input $port;" "$work/in/golden.v"; then
            echo "$port"
        fi
    done
}

clocks=""
for clock in $(ports clk cfg_clk); do
    clocks="$clocks, '$clock'"
done
reset=""
for pin in $(ports rst_n cfg_rst_n test_mode); do
    reset="$reset, $pin: 0"
done

# Both designs start from a reset of both pins with test_mode low, after which
# every input is free, test_mode included.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty#, }]
mode: reset
reset: {${reset#, }}
reset_cycles: 16
golden_x: $golden_x
coarse_cells: true
fine_cells: both
clock: [${clocks#, }]
control_rule: off
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: report.json
log_file: eqcheck.log
EOF

# ==============================================================================
# Proof
# ==============================================================================

# Only exit 0 is a proof. A fault can also end as 2, with no answer.
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out || tail -n 5 eqcheck.out
exit $status
