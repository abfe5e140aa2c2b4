#!/bin/bash
# Builds the testbench on a copy of the RTL in which one clock gate's enable misses some of its
# bank's loads, runs the workload, and passes only if the bank's gate check stops the run.
# Usage: gate_check_fails.sh NAME FILE SED_EXPRESSION
set -u
name=$1
file=$2
expression=$3
work=build/gate-check/$name
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.v rtl/*.vh "$work/rtl/"
sed -i "$expression" "$work/rtl/$(basename "$file")"
if cmp -s "$file" "$work/rtl/$(basename "$file")"; then
    echo "FAIL $name: the edit changed nothing in $file"
    exit 1
fi
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/|$work/rtl/|g")
make -s bench-build BENCH_DIR="$work/bench" BENCH_RTL="$rtl" BENCH_INC="$work/rtl" BENCH_JOBS=4 > "$work/build.log" 2>&1 || {
    echo "FAIL $name: the testbench did not build"
    tail -5 "$work/build.log"
    exit 1
}
"$work/bench/obj/bench" +verilator+seed+1 +test=workload +period_ns=6.4516 > "$work/run.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "Assertion failed" "$work/run.log"; then
    echo "PASS $name: $(grep -m1 'Assertion failed' "$work/run.log")"
    exit 0
fi
echo "FAIL $name: exit $status, last line: $(tail -1 "$work/run.log")"
exit 1
