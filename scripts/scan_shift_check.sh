#!/bin/bash
# Usage: SIMULATOR="COMMAND" scripts/scan_shift_check.sh cal_channel|aegirine_cal SUMMARY OUT_DIR NETLIST...
set -euo pipefail

if [ $# -lt 4 ]; then
    sed -n 2p "$0" >&2
    exit 2
fi
top=$1
summary=$2
out=$3
shift 3
netlists=("$@")
: "${SIMULATOR:?SIMULATOR names the simulator command}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# CHAIN LENGTHS
lengths=$(sed -n 's/^SCAN chain \([0-9]*\): length \([0-9]*\),.*/\1 \2/p' "$summary")
if [ "$(echo "$lengths" | grep -c .)" -ne 8 ]; then
    echo "scan shift: $summary does not give 8 chain lengths" >&2
    exit 1
fi
total=$(echo "$lengths" | awk '{ sum += $2 } END { print sum }')

# SCAN FLOPS IN THE NETLIST
# Each module's own scan flops, then the top's total through its instances of other modules
flops=$(awk -v top="$top" -v files=${#netlists[@]} '
    FNR == 1 { file++; pass = file <= files ? 1 : 2 }
    /^module / { name = $2; sub(/\(.*/, "", name); module = name; if (pass == 1) defined[name] = 1 }
    pass == 2 && /^ *sg13g2_sdfrbp(q)?_[12] / { own[module]++ }
    pass == 2 && /^ *[A-Za-z_][A-Za-z0-9_]* [^ ]+ \(/ && ($1 in defined) { child[module, $1]++ }
    END {
        for (name in defined) count[name] = own[name] + 0
        for (key in child) {
            split(key, part, SUBSEP)
            if (part[1] == top) extra += child[key] * count[part[2]]
        }
        print count[top] + extra
    }' "${netlists[@]}" "${netlists[@]}")
echo "scan shift: $flops scan flops in the netlist, $total in the chains"
if [ "$flops" -ne "$total" ]; then
    echo "scan shift: FAIL: the chains do not hold every scan flop" >&2
    exit 1
fi

# SIMULATION
{
    echo "+nospecify"
    echo "-top scan_shift_tb"
    if [ "$top" = aegirine_cal ]; then
        echo "+define+SCAN_TOP"
    fi
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    for netlist in "${netlists[@]}"; do
        realpath "$netlist"
    done
    realpath "$(dirname "$0")/../tb/scan_shift_tb.sv"
    echo "$lengths" | awk '{ printf "+length%d=%d\n", $1, $2 }'
} > "$out/files.f"

status=0
$SIMULATOR -f "$out/files.f" > "$out/shift.log" 2>&1 || status=$?
grep -E "^chain |^scan shift:" "$out/shift.log" || true
if [ $status -ne 0 ] || ! grep -q "^scan shift: 8 passed, 0 failed" "$out/shift.log"; then
    echo "scan shift: FAIL (exit $status), see $out/shift.log" >&2
    exit 1
fi
