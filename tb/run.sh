#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run every test

set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/bench}
period=${PERIOD_NS:-0.6667}
jobs=${JOBS:-4}

runs=(
    "+test=workload"
    "+test=random +seed=1"
    "+test=random +seed=2"
    "+test=hold"
    "+test=skew"
    "+test=desc_fifo"
    "+test=counts"
    "+test=bist"
    "+test=commit"
    "+test=crossings"
    "+test=core_reset"
    "+test=ring_reset"
    "+test=both_resets"
    "+test=ready"
    "+test=bist_fault +seed=1"
    "+test=bist_fault +seed=2"
    "+test=bist_fault +seed=3"
    "+test=reset_ports"
    "+test=reset_tiles"
    "+test=bist_fault +seed=8"
)

# Pick the runs named on the command line, if any
if [ $# -gt 0 ]; then
    runs=("$@")
fi

mkdir -p "$build"
echo "building the testbench in $build"
if ! verilator --binary --timing -j "$jobs" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps --top-module scu_tb -Mdir "$build/obj" -o scu_tb \
        tb/models/*.sv rtl/*.sv model/scu_model_pkg.sv tb/scu_tb.sv > "$build/build.log" 2>&1; then
    grep -m 20 "%Error" "$build/build.log"
    echo "build failed, see $build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log="$build/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/scu_tb" $args "+period_ns=$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
        passed=$((passed + 1))
        printf 'PASS  %-26s %9s cycles %7.2f s\n' "$name" "${cycles:-?}" "$seconds"
    else
        failed=$((failed + 1))
        printf 'FAIL  %-26s %9s cycles %7.2f s  %s\n' "$name" "${cycles:-?}" "$seconds" \
            "$(grep -m 1 'BENCH FAIL\|%Error' "$log")"
    fi
    grep '^FIGURE codes_per_cycle' "$log"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
