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
    "+test=bist_reset"
    "+test=bist_restart"
    "+test=ring_release"
    "+test=shift_start +seed=1 +period_ns=2.5 +verilator+rand+reset+2 +verilator+seed+1"
    "+test=shift_start +seed=2 +period_ns=2.5 +verilator+rand+reset+2 +verilator+seed+2"
    "+test=shift_start +seed=10 +period_ns=2.5 +verilator+rand+reset+2 +verilator+seed+10"
    "+test=shift_start +seed=5 +period_ns=2.5 +verilator+rand+reset+2 +verilator+seed+5"
    "+lanes=32 +test=reset_query"
    "+lanes=32 +test=random +seed=1"
    "+lanes=32 +test=workload"
)

# Pick the runs named on the command line, if any
if [ $# -gt 0 ]; then
    runs=("$@")
fi

# Tile width of a run (+lanes=N, else 64) and the suffix of its build
lanes_of() {
    echo "$1" | sed -n 's/.*+lanes=\([0-9]*\).*/\1/p' | grep . || echo 64
}
suffix_of() {
    if [ "$1" -ne 64 ]; then
        echo "_lanes$1"
    fi
}

# Build one binary for each tile width that the runs name
mkdir -p "$build"
for lanes in $(for args in "${runs[@]}"; do lanes_of "$args"; done | sort -rnu); do
    obj="$build/obj$(suffix_of "$lanes")"
    build_log="$build/build$(suffix_of "$lanes").log"
    echo "building the testbench with $lanes-lane tiles in $obj"

    # Give the tiles another width in a copy of the top
    # The top sets no parameter of its hardened tiles, so a copy of it with
    # the width on each tile instance stands in for it.
    sources=(rtl/*.sv)
    if [ "$lanes" -ne 64 ]; then
        mkdir -p "$obj"
        top_copy="$obj/scu_top_lanes$lanes.sv"
        sed "s/^\( *\)scu_tile \(u_tile_[0-7]\) (/\1scu_tile #(.LANES($lanes)) \2 (/" rtl/scu_top.sv > "$top_copy"
        if [ "$(grep -c "scu_tile #(.LANES($lanes)) u_tile_" "$top_copy")" -ne 8 ]; then
            echo "the copy of the top does not set the width of all eight tiles"
            echo "0 passed, ${#runs[@]} failed"
            exit 1
        fi
        sources=($(ls rtl/*.sv | grep -v '^rtl/scu_top.sv$') "$top_copy")
    fi

    if ! verilator --binary --timing -j "$jobs" --threads 1 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
            --timescale 1ns/1ps --top-module scu_tb -GLANES="$lanes" -Mdir "$obj" -o scu_tb \
            tb/models/*.sv "${sources[@]}" model/scu_model_pkg.sv tb/scu_tb.sv > "$build_log" 2>&1; then
        grep -m 20 "%Error" "$build_log"
        echo "build failed, see $build_log"
        echo "0 passed, ${#runs[@]} failed"
        exit 1
    fi
done

passed=0
failed=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log="$build/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj$(suffix_of "$(lanes_of "$args")")/scu_tb" $args "+period_ns=$period" > "$log" 2>&1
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
