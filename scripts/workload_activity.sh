#!/usr/bin/env bash
# Workload activity of both levels

set -euo pipefail
cd "$(dirname "$0")/.."

out=$(realpath -m "${OUT:?}")
harness=$PWD/scripts/workload_saif.cpp
sums=${SYNTH_SUM:?}
start_ns=${START_NS:?}
stop_ns=${STOP_NS:?}
period_ns=${PERIOD_NS:?}
busy_share=${BUSY_SHARE:?}
verilate=${VERILATE:?}
jobs=${THREADS:-3}

# Find the RTL that the layout was synthesized from
# The layout can lag the working tree. The bench is built from the commit
# whose RTL matches the synthesis record's content sums, with that commit's
# bench and model, so that every register name of the netlist is in the dump.
mkdir -p "$out"
rm -rf "$out/source" "$out/obj"
mkdir -p "$out/source"
[ -s "$sums" ] || { echo "FAIL no synthesis record $sums"; exit 1; }
grep ' rtl/' "$sums" > "$out/rtl.sum" || { echo "FAIL $sums lists no RTL"; exit 1; }
if sha256sum --quiet -c "$out/rtl.sum" > /dev/null 2>&1 \
        && [ "$(ls rtl/*.sv | wc -l)" -eq "$(wc -l < "$out/rtl.sum")" ]; then
    revision=working
    cp -r rtl tb model "$out/source/"
else
    revision=""
    for commit in $(git rev-list HEAD -- rtl); do
        matched=1
        while read -r sum file; do
            if [ "$(git show "$commit:$file" 2>/dev/null | sha256sum | cut -d' ' -f1)" != "$sum" ]; then
                matched=0
                break
            fi
        done < "$out/rtl.sum"
        if [ $matched -eq 1 ]; then
            revision=$commit
            break
        fi
    done
    [ -n "$revision" ] || { echo "FAIL no commit has the RTL of $sums"; exit 1; }
    git archive "$revision" rtl tb model | tar -x -C "$out/source"
fi
echo "Workload: RTL, bench and model of ${revision}, as $sums records"

# Build the bench with the dump harness
echo "Workload: building the bench in $out/obj"
(cd "$out/source" && $verilate --cc --exe --build --timing -j "$jobs" --threads 1 --trace-saif \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module scu_tb -Mdir "$out/obj" -o scu_tb_saif \
    tb/models/*.sv rtl/*.sv model/scu_model_pkg.sv tb/scu_tb.sv "$harness") \
    > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "FAIL the bench did not build"; exit 1; }

# Run the workload test and dump its busy window
"$out/obj/scu_tb_saif" +test=workload "+period_ns=$period_ns" "+saif=$out/workload.saif" \
    "+saif_start_ns=$start_ns" "+saif_stop_ns=$stop_ns" > "$out/workload.log" 2>&1 \
    || { tail -n 5 "$out/workload.log"; echo "FAIL the workload run stopped"; exit 1; }
grep -q '^BENCH PASS$' "$out/workload.log" || { grep -m 3 'BENCH FAIL' "$out/workload.log"; echo "FAIL the workload test failed"; exit 1; }
grep '^SAIF' "$out/workload.log"

# Write the tables of the top and of each tile
# Ingress and every SRAM must be busy in the window, as the heaviest load
# has them, for the share of its cycles that the grade sustains.
dut=scu_tb/scu_tb/dut
tables=(--table "$dut=$out/scu_top.txt")
busy=(--busy "$dut/ingress_valid" --busy "$dut/ingress_ready")
for tile in 0 1 2 3 4 5 6 7; do
    tables+=(--table "$dut/u_tile_$tile=$out/scu_tile_$tile.txt")
    for buffer in 0 1; do
        for macro in 0 1 2 3; do
            busy+=(--busy "$dut/u_tile_$tile/u_page_buffer/g_buffer[$buffer]/g_macro[$macro]/u_sram/ce")
        done
    done
done
python3 scripts/saif_activity.py "$out/workload.saif" --from-ns "$start_ns" --period-ns "$period_ns" \
    --busy-share "$busy_share" "${tables[@]}" "${busy[@]}" > "$out/tables.log" || { grep FAIL "$out/tables.log"; exit 1; }
grep -v '^ok' "$out/tables.log"
echo "Workload: $(grep -c '^ok' "$out/tables.log") nets busy in at least $busy_share of the window"
