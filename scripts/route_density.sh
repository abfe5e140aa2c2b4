#!/bin/bash
# Usage: PNR="..." THREADS=N scripts/route_density.sh DENSITY OUT_DIR
# Reruns the top's global placement, clock tree, shift-mode repair and global route at one placement
# density, from the kept floorplan and with every other setting of the kept flow, in OUT_DIR. Then
# writes the final global route's usage by layer in the arms (scripts/route_usage.py) and one result
# line: the router's gcell edges over capacity, the congestion report's gcells over, setup at global
# route, and the busiest gcell edge of the east and south arms on each layer.
set -u
cd "$(dirname "$0")/.."
density="$1"
out="$2"
level=aegirine_cal
: "${PNR:?PNR, the place-and-route command, is not set}"
mkdir -p "$out/logs" "$out/reports"
cp -f build/$level/floorplan.odb "$out/floorplan.odb"
start=$(date +%s)
for stage in place:flow/lib/place.tcl cts:flow/$level/clock.tcl shift:flow/lib/shift.tcl grt:flow/lib/global_route.tcl; do
    name=${stage%%:*}
    script=${stage#*:}
    if ! LEVEL=$level NETLIST=build/$level/synth/$level.v SDC=constraints/$level.func.sdc FLOW_THREADS="${THREADS:-4}" \
        STAGE_DIR="$out" PLACE_DENSITY="$density" $PNR "$script" > "$out/logs/$name.log" 2>&1; then
        echo "FAIL density $density: stage $name stopped (see $out/logs/$name.log)"
        tail -5 "$out/logs/$name.log"
        exit 1
    fi
done
if ! SEGMENTS_DB="$out/grt.odb" SEGMENTS_FILE="$out/grt.seg" $PNR scripts/route_segments.tcl > "$out/logs/segments.log" 2>&1; then
    echo "FAIL density $density: no global routes written (see $out/logs/segments.log)"
    exit 1
fi
python3 scripts/route_usage.py --def "$out/grt.def" --segments "$out/grt.seg" \
    --lef "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" \
    --lef build/cal_channel/views/cal_channel.lef \
    --adjust "$(sed -n 's/^set layer_adjustments {\(.*\)}.*/\1/p' flow/$level/setup.tcl)" \
    --arms --csv "$out/usage.csv" \
    --column east_strip_west 1522 1181 1251.18 --column east_sram_west 1522 1062.18 1181 \
    --column east_strip_mid 2000 1181 1251.18 --column east_sram_mid 2000 1062.18 1181 \
    > "$out/usage.txt" || { echo "FAIL density $density: route usage not measured"; exit 1; }

log="$out/logs/grt.log"
report=$(sed -n 's/^FLOW grt: overflow of \([0-9]*\) tracks in \([0-9]*\) gcells$/\2 \1/p' "$log" | tail -n 1)
setup=$(sed -n 's/^FLOW grt: worst setup slack \(-*[0-9.]*\) ns.*/\1/p' "$log" | tail -n 1)
if ! router=$(tools/router_overflow.sh "$log"); then
    echo "FAIL density $density: no overflow figure of the router's final global route in $log"
    exit 1
fi
if [ -z "$report" ] || [ -z "$setup" ]; then
    echo "FAIL density $density: no overflow or setup line in $log"
    exit 1
fi
read -r router_tracks router_edges router_closer <<< "$router"
closer=$([ "$router_closer" = "1" ] && echo "closer upper-layer tracks used" || echo "on the tracks")
read -r report_gcells report_tracks <<< "$report"
busiest=$(awk -F, 'NR > 1 && $1 != "" {printf "%s %s %s/%s; ", $1, $2, $3, $4}' "$out/usage.csv")
line="density $density: router $router_edges edges ($router_tracks tracks) over, report $report_gcells gcells ($report_tracks tracks) over, setup at global route ${setup} ns, $closer, $(($(date +%s) - start)) s"
echo "$line" > "$out/result.txt"
echo "busiest: $busiest" >> "$out/result.txt"
cat "$out/result.txt"
