#!/bin/bash
# Holds a level's final global route to no overflow, from the flow's global-route log: the gcells
# of its congestion report and the router's own count of gcell edges must both be within capacity.
set -u
cd "$(dirname "$0")/.."

level="$1"
log=build/$level/logs/grt.log
if [ ! -s "$log" ]; then
    echo "FAIL $level: no global-route log at $log"
    exit 1
fi
line=$(grep "^FLOW grt: overflow of " "$log" | tail -n 1)
tracks=$(echo "$line" | sed -n 's/^FLOW grt: overflow of \([0-9]*\) tracks in \([0-9]*\) gcells$/\1/p')
gcells=$(echo "$line" | sed -n 's/^FLOW grt: overflow of \([0-9]*\) tracks in \([0-9]*\) gcells$/\2/p')
if [ -z "$tracks" ] || [ -z "$gcells" ]; then
    echo "FAIL $level: no overflow line in $log"
    exit 1
fi
if ! router=$(tools/router_overflow.sh "$log"); then
    echo "FAIL $level: no overflow figure of the router's final global route in $log"
    exit 1
fi
read -r router_tracks router_edges router_closer <<< "$router"
if [ "$tracks" -ne 0 ] || [ "$gcells" -ne 0 ] || [ "$router_tracks" -ne 0 ] || [ "$router_edges" -ne 0 ]; then
    echo "FAIL $level: global route over capacity by $tracks tracks in $gcells gcells of the congestion report, $router_tracks tracks on $router_edges gcell edges by the router"
    exit 1
fi
if [ "$router_closer" = "1" ]; then
    echo "PASS $level: global route within capacity, on the closer upper-layer tracks that the router gives an overfull die"
else
    echo "PASS $level: global route within capacity"
fi
