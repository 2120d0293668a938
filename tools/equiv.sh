#!/bin/bash
# ==============================================================================
# equiv.sh
# eqcheck proof of a netlist against the RTL
# ==============================================================================

set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
scan=$3

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"

# ==============================================================================
# Reference
# ==============================================================================

libs=()
for lib in $EQUIV_LIBS; do
    libs+=(--lib "$lib")
done
includes=()
for dir in $EQUIV_INCLUDES; do
    includes+=(-I "$dir")
done
removed=()
if [ "$scan" = 1 ]; then
    removed=(--remove-port scan_out)
fi

gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${includes[@]}" "${removed[@]}" --threads "$EQUIV_THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_FILES > "$work/ref.log" 2>&1

# An x in the RTL may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# ==============================================================================
# Netlist
# ==============================================================================

# The chains drive scan_out only in the layout, so the port becomes an inner
# wire of the copy.
if [ "$scan" = 1 ]; then
    awk -v top="$EQUIV_TOP" '
        $1 == "module" && $2 == top { header = 1 }
        header { gsub(/[ \t]*scan_out[ \t]*,/, " "); gsub(/,[ \t]*scan_out[ \t]*\)/, ")") }
        header && /\);/ { header = 0 }
        /^[ \t]*output[ \t].*[ \t]scan_out[ \t]*;/ { sub(/output/, "wire") }
        { print }
    ' "$netlist" > "$work/in/net.v"
    if grep -qE '^[ \t]*output[ \t].*scan_out' "$work/in/net.v"; then
        echo "equiv.sh: scan_out is still an output of $work/in/net.v" >&2
        exit 1
    fi
else
    cp "$netlist" "$work/in/net.v"
fi

cp -r "$EQUIV_STAGES" "$work/in/stages"

# ==============================================================================
# Job
# ==============================================================================

constants=""
if [ "$scan" = 1 ]; then
    constants="constants: {scan_en: 0}"
fi

liberty=""
for lib in $EQUIV_LIBS; do
    liberty="$liberty, '$(realpath "$lib")'"
done

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${liberty#, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
$constants
hints: ['in/stages']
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
