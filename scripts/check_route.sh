#!/bin/bash
# Holds each level's logs of the rounds on the routed layout (ECO, shift-mode hold, power
# recovery) and its final log to zero router violations, and the
# final log to no negative slack unless signoff/pending lists the level's slack
# as open.
set -u
cd "$(dirname "$0")/.."

status=0
for level in "$@"; do
    for stage in eco eco_shift recover; do
        eco_log=build/$level/logs/$stage.log
        if [ ! -s "$eco_log" ]; then
            echo "FAIL $level: no $stage log at $eco_log"
            status=1
            continue
        fi
        grep -E "^FLOW $stage: ([0-9]+ cells added|nothing changed|[0-9]+ nets rerouted)" "$eco_log" \
            | sed "s/^FLOW $stage:/INFO $level $stage:/"
        violations=$(sed -n "s/^FLOW $stage: \([0-9]*\) router violations\$/\1/p" "$eco_log")
        if [ -z "$violations" ]; then
            echo "FAIL $level: no router violation count in $eco_log"
            status=1
        elif [ "$violations" -ne 0 ]; then
            echo "FAIL $level: $violations router violations after the $stage round"
            status=1
        else
            echo "PASS $level: 0 router violations after the $stage round"
        fi
    done

    log=build/$level/logs/final.log
    if [ ! -s "$log" ]; then
        echo "FAIL $level: no final log at $log"
        status=1
        continue
    fi

    violations=$(sed -n 's/^FLOW final: \([0-9]*\) router violations.*/\1/p' "$log")
    if [ -z "$violations" ]; then
        echo "FAIL $level: no router violation count in $log"
        status=1
    elif [ "$violations" -ne 0 ]; then
        echo "FAIL $level: $violations router violations with fill"
        status=1
    else
        echo "PASS $level: 0 router violations with fill"
    fi

    slack_open=0
    grep -q "^$level:slack" signoff/pending 2>/dev/null && slack_open=1
    slacks=$(sed -n 's/^FLOW final: worst \(setup\|hold\) slack \(-\{0,1\}[0-9.]*\) ns.*(\(.*\) corner)/\1 \3 \2/p' "$log")
    if [ -z "$slacks" ]; then
        echo "FAIL $level: no slack lines in $log"
        status=1
    fi
    while read -r kind corner value; do
        [ -z "$kind" ] && continue
        if awk -v v="$value" 'BEGIN { exit !(v + 0 < 0) }'; then
            if [ "$slack_open" -eq 1 ]; then
                echo "OPEN $level: $kind slack $value ns at the $corner corner, listed in signoff/pending"
            else
                echo "FAIL $level: $kind slack $value ns at the $corner corner"
                status=1
            fi
        else
            echo "PASS $level: $kind slack $value ns at the $corner corner"
        fi
    done <<< "$slacks"
done
exit $status
