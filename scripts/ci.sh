#!/bin/bash
# Runs every CI step in order, goes on after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
opened=0
failures=""

step() {
    local name="$1"
    shift
    local start=$(date +%s)
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($(( $(date +%s) - start )) s)"
    elif grep -q "^$name " signoff/pending; then
        opened=$((opened + 1))
        echo "OPEN  $name ($(( $(date +%s) - start )) s): $(grep "^$name " signoff/pending | sed 's/^[^ ]* *//')"
        tail -n 10 "$log_dir/$name.log"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($(( $(date +%s) - start )) s)"
        tail -n 25 "$log_dir/$name.log"
    fi
    grep -h "^SIGNOFF \|^FLOW \|passed, .* failed" "$log_dir/$name.log" | tail -n 12 | sed 's/^/      /'
}

# FUNCTION
for level in cal_channel aegirine_cal; do
    step "signoff-function-$level" make signoff-quick-$level THREADS=$threads
done

# THE PROJECT'S OWN RESET, TONE-COUNT AND INTERFACE-BOUND TESTS
step bench-resets make bench-resets THREADS=$threads
step bench-bounds make bench-bounds THREADS=$threads

# FLOW AT FULL SIZE
step flow make ci-flow THREADS=$threads
step route-check scripts/check_route.sh cal_channel aegirine_cal
for level in cal_channel aegirine_cal; do
    step "global-route-$level" scripts/check_global_route.sh $level
done
step route-densities make route-densities THREADS=$threads
step scan-shift make scan-shift THREADS=$threads
step floorplan-check make floorplan-check THREADS=$threads
for level in cal_channel aegirine_cal; do
    step "early-$level" make early-$level THREADS=$threads
done
for level in cal_channel aegirine_cal; do
    step "equiv-$level" make equiv-$level THREADS=$threads
done

# STAND-IN FOR THE TOP'S MUTANT PROOFS (signoff/pending)
step mutants-stand-in make mutants-stand-in THREADS=$threads

echo "${opened} failed but listed as open in signoff/pending"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
