#!/usr/bin/env bash
# Timed CI steps
set -uo pipefail

usage() {
    echo "usage: ci_step.sh NAME LOG LINES COMMAND...  run COMMAND into LOG, then show LINES of it (all, or 0)" >&2
    echo "       ci_step.sh --end PHASE                 close a phase after its last step" >&2
    echo "       ci_step.sh --summary                   every phase and step, and the failed steps' tails" >&2
    exit 2
}

times=${CI_TIMES:?CI_TIMES must name the folder of the step times}
start=${CI_START:-$(date +%s)}
mkdir -p "$times"
touch "$times/steps.txt"

clock() { date -d "@$1" '+%F %T'; }

# Print a start or end line, with the wall clock and the seconds since
# CI_START, and keep each end for the summary
mark() {
    local what=$1 name=$2 begin=$3 now=$4 log=${5:-} status=${6:-}
    if [ "$what" = start ]; then
        printf 'ci-time start %-22s %s  at %5d s\n' "$name" "$(clock "$now")" $((now - start))
    else
        printf 'ci-time end   %-22s %s  at %5d s  took %5d s  %s\n' "$name" "$(clock "$now")" \
            $((now - start)) $((now - begin)) "$status"
        printf '%s %s %s %s %s\n' "$name" "$begin" "$now" "${log:--}" "$status" >> "$times/steps.txt"
    fi
}

# Open a phase at its first step. Steps start side by side, and mkdir lets
# only one of them do it.
open_phase() {
    local phase=$1 now=$2
    if mkdir "$times/$phase" 2>/dev/null; then
        echo "$now" > "$times/$phase/start"
        mark start "$phase" "$now" "$now"
    fi
}

case "${1:-}" in
--end)
    [ $# -eq 2 ] || usage
    phase=$2
    now=$(date +%s)
    begin=$(cat "$times/$phase/start" 2>/dev/null || echo "$now")
    failed=$(awk -v phase="$phase" 'index($1, phase "/") == 1 && $5 != "ok"' "$times/steps.txt" | wc -l)
    if [ "$failed" -eq 0 ]; then status=ok; else status="FAILED ($failed steps)"; fi
    mark end "$phase" "$begin" "$now" - "$status"
    exit 0
    ;;
--summary)
    echo "ci-time summary, in seconds from the start of the run"
    printf 'ci-time %-22s %6s %6s %6s  %s\n' step start end took status
    sort -k2,2n -k1,1 "$times/steps.txt" | while read -r name begin end log status; do
        printf 'ci-time %-22s %6d %6d %6d  %s\n' "$name" $((begin - start)) $((end - start)) $((end - begin)) "$status"
    done

    # Show every failure again at the end, where it is found first
    awk '$4 != "-" && $5 != "ok" { print $1, $4 }' "$times/steps.txt" | while read -r name log; do
        printf '%s\n' "---- $name failed, last 40 lines of $log" "$(tail -n 40 "$log")" "---- end of $name"
    done
    passed=$(awk '$4 != "-" && $5 == "ok"' "$times/steps.txt" | wc -l)
    failed=$(awk '$4 != "-" && $5 != "ok"' "$times/steps.txt" | wc -l)
    echo "steps: $passed passed, $failed failed"
    exit 0
    ;;
--*)
    usage
    ;;
esac

[ $# -ge 4 ] || usage
name=$1 log=$2 lines=$3
shift 3

begin=$(date +%s)
case "$name" in */*) open_phase "${name%%/*}" "$begin";; esac
mark start "$name" "$begin" "$begin"

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
now=$(date +%s)

# Show the tail as one block, so that steps running side by side do not
# interleave inside it
if [ $status -ne 0 ]; then
    mark end "$name" "$begin" "$now" "$log" "FAILED (exit $status)"
    printf '%s\n' "---- $name failed, last 40 lines of $log" "$(tail -n 40 "$log")" "---- end of $name"
    exit $status
fi
mark end "$name" "$begin" "$now" "$log" ok
case "$lines" in
0) ;;
all) printf '%s\n' "---- $name: $log" "$(cat "$log")" "---- end of $name" ;;
*) printf '%s\n' "---- $name: last $lines lines of $log" "$(tail -n "$lines" "$log")" "---- end of $name" ;;
esac
exit 0
