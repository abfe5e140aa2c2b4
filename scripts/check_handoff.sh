#!/bin/bash
set -u
cd "$(dirname "$0")/.."

handoff_dir="$1"
shift
# The constraints of each level's views: func, shift and capture, and at the top also the views' own
modes="${MODES:-func shift capture}"
passed=0
failed=0

pass() {
    passed=$((passed + 1))
    echo "PASS  $*"
}

fail() {
    failed=$((failed + 1))
    echo "FAIL  $*"
}

# $1 file, $2 what it must contain (extended regex), $3 what that is
holds() {
    if grep -aEq "$2" "$1"; then
        pass "$(basename "$1"): $3"
    else
        fail "$(basename "$1"): no $3"
    fi
}

for level in "$@"; do
    dir="$handoff_dir/$level"
    files="$level.gds $level.lef $level.v"
    for corner in slow typ fast; do
        files="$files ${level}_$corner.lib ${level}_$corner.spef"
    done
    for mode in $modes; do
        files="$files $level.$mode.sdc"
    done

    # PRESENCE AND SIZE
    present=""
    for name in $files; do
        if [ ! -e "$dir/$name" ]; then
            fail "$name: missing"
        elif [ ! -s "$dir/$name" ]; then
            fail "$name: empty"
        else
            pass "$name: $(stat -c %s "$dir/$name") bytes"
            present="$present $name"
        fi
    done

    # CONTENTS
    for name in $present; do
        file="$dir/$name"
        case "$name" in
            *.gds) holds "$file" "$level" "structure $level" ;;
            *.lef) holds "$file" "^MACRO $level\$" "MACRO $level" ;;
            *.v) holds "$file" "^module $level[ (]" "module $level" ;;
            *.lib) holds "$file" "^[[:space:]]*cell[[:space:]]*\(\"?$level\"?\)" "cell $level" ;;
            *.spef) holds "$file" "^\*DESIGN \"$level\"" "design $level" ;;
            *.sdc)
                holds "$file" "^create_clock " "clock"
                if grep -nE '(^|[;[])[[:space:]]*source([[:space:]]|$)' "$file" > /dev/null; then
                    fail "$name: sources a file: $(grep -nE '(^|[;[])[[:space:]]*source([[:space:]]|$)' "$file" | head -1)"
                elif grep -nE '/opt/|at_mean_arrival|mean_clock_arrival' "$file" > /dev/null; then
                    fail "$name: names an installed file or the budget helper: $(grep -nE '/opt/|at_mean_arrival|mean_clock_arrival' "$file" | head -1)"
                else
                    pass "$name: no source, no installed file"
                fi
                ;;
        esac
    done

    # SDC READ BACK
    # Each mode's SDC into a session of its own for each corner, with the handoff netlist alone.
    for mode in $modes; do
        [ -s "$dir/$level.$mode.sdc" ] && [ -s "$dir/$level.v" ] || continue
        for corner in slow typ fast; do
            log="$dir/read_back_${mode}_$corner.log"
            if [ -z "${PNR:-}" ]; then
                fail "$level.$mode.sdc: not read back at the $corner corner, PNR is not set"
                continue
            fi
            LEVEL=$level MODE=$mode CORNER=$corner HANDOFF_DIR=$dir FLOW_THREADS="${THREADS:-4}" \
                $PNR scripts/sdc_read_back.tcl > "$log" 2>&1
            status=$?
            complaints=$(sed -n '/^HANDOFF reading/,/^HANDOFF read /p' "$log" | grep -ciE 'warning|error')
            if [ $status -ne 0 ]; then
                fail "$level.$mode.sdc: read back at the $corner corner stopped ($status), see $log"
            elif ! grep -q "^HANDOFF read " "$log"; then
                fail "$level.$mode.sdc: read back at the $corner corner did not finish, see $log"
            elif [ "$complaints" -ne 0 ]; then
                fail "$level.$mode.sdc: $complaints warnings or errors reading it back at the $corner corner, see $log"
            else
                pass "$level.$mode.sdc: read back at the $corner corner, $(sed -n 's/^HANDOFF clocks //p' "$log")"
            fi
        done
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
