#!/usr/bin/env bash
# Verdicts of the crosstalk sessions
#
# xtalk_verdicts.sh OUT PENDING SESSION...
#
# A session passes only with its own PASS line and a slack on the judged
# side. A failing session may stand in the pending list under the key
# xtalk-timing-SESSION (xtalk-timing_1g6-SESSION for the 1.6 GHz grade, as
# XTALK_KEY gives it), and a listed session that passes fails the check,
# since its row must then be removed.
set -uo pipefail

out=$1
pending=$2
key=${XTALK_KEY:-xtalk-timing}
shift 2
[ $# -gt 0 ] || { echo "xtalk: no sessions named"; exit 1; }

status=0
printf '%-18s %-6s %9s %9s %6s  %s\n' session check slack tns time verdict
for session in "$@"; do
    log=$out/$session.log
    line=$(grep -h '^xtalk .* bound$' "$log" 2>/dev/null | tail -n 1)
    verdict=$(grep -h '^PASS xtalk\|^FAIL xtalk' "$log" 2>/dev/null | tail -n 1)
    [ -n "$verdict" ] || verdict="FAIL, no verdict: $(grep -h 'Error' "$log" 2>/dev/null | tail -n 1)"
    [ -n "$line" ] || { case "$verdict" in PASS*) verdict="FAIL, no slack read";; esac; }
    row=$(awk -v key="$key-$session" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending" 2>/dev/null)

    # Judge the session against its pending row
    case "$verdict" in
        PASS*)
            if [ -n "$row" ]; then
                verdict="FAIL, passes but $pending lists it: remove the row"
                status=1
            fi;;
        *)
            if [ -n "$row" ]; then
                verdict="$verdict (pending: ${row:0:60})"
            else
                status=1
            fi;;
    esac

    seconds=$(sed -n 's/.*Elapsed (wall clock) time (h:mm:ss or m:ss): //p' "$out/$session.time" 2>/dev/null)
    set -- $line
    printf '%-18s %-6s %9s %9s %6s  %s\n' "$session" "${5:--}" "${7:--}" "${9:--}" "${seconds:--}" "$verdict"
done
exit $status
