#!/usr/bin/env bash
# Equivalence check of a netlist against the RTL

set -u

top=$EQUIV_TOP
threads=${THREADS:-4}
budget=${EQUIV_BUDGET:-480}

# Resolve every path, since eqcheck refuses one through a symbolic link
dir=$(mkdir -p "$EQUIV_DIR" && readlink -f "$EQUIV_DIR")
inputs=$dir/inputs
netlist=$(readlink -f "$EQUIV_NETLIST")
stages=$(readlink -f "$EQUIV_STAGES")
libs=()
for lib in $EQUIV_LIBS; do
    libs+=("$(readlink -f "$lib")")
done

fail() {
    echo "FAIL $top: $1"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist at $EQUIV_NETLIST"
[ -f "$stages/hints.lec" ] || fail "no synthesis stages in $EQUIV_STAGES; synthesize again"

# Put the inputs one folder below the working folder, which eqcheck needs
rm -rf "$inputs"
mkdir -p "$inputs"
cp "$netlist" "$inputs/net.v"

# Write the reference without the removed ports and with boxes kept
echo "equivalence: reference of $top"
ref_args=(--top "$top" --threads "$threads" -o "$inputs/ref.v" --findings "$inputs/ref.findings")
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
for module in ${EQUIV_BLACKBOXES:-}; do
    ref_args+=(--blackbox "$module")
done
for port in ${EQUIV_REMOVE_PORTS:-}; do
    ref_args+=(--remove-port "$port")
done
"${REF_TOOL:-gatesyn}" ref "${ref_args[@]}" $EQUIV_RTL > "$dir/ref.log" 2>&1 \
    || { tail -n 20 "$dir/ref.log"; fail "no reference could be written"; }

# Write the job
# The boxes come from their Liberty views alone: a .boxes file beside a
# library that defines the same cell is refused.
quote_list() {
    local out="" item
    for item in "$@"; do
        out+="${out:+, }'$item'"
    done
    echo "[$out]"
}
constants=""
for hold in ${EQUIV_HOLD:-}; do
    constants+="${constants:+, }${hold%%=*}: ${hold#*=}"
done
# Let an x of the RTL take any value only where the level asks for it
golden_x=free
[ "${EQUIV_X:-strict}" = any ] && golden_x=dont_care
clocks=($EQUIV_CLOCKS)
control_rule=on
[ ${#clocks[@]} -gt 1 ] && control_rule=off

cat > "$dir/job.yaml" <<EOF
input_paths: ['inputs/ref.v', 'inputs/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quote_list "${libs[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quote_list "${clocks[@]}")
control_rule: $control_rule
constants: {$constants}
hints: ['$stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove, with a hard stop a minute past the budget
echo "equivalence: proving $top, at most $budget s on $threads threads"
start=$(date +%s)
(cd "$dir" && timeout $((budget + 60)) "${EQUIV_TOOL:-eqcheck}" --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep -h 'Verdict' "$dir/run.log" | sed 's/^.*Verdict: /equivalence: /' | cut -c1-600

case $status in
    0) echo "PASS $top: the netlist equals the RTL ($seconds s)" ;;
    1) fail "not equivalent ($seconds s), see $dir/report.json" ;;
    2) fail "no answer, which counts as a failure ($seconds s), see $dir/report.json" ;;
    124) fail "stopped after $seconds s" ;;
    *) fail "the check could not run (exit $status), see $dir/run.log" ;;
esac
