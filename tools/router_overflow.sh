#!/bin/bash
# Prints "TRACKS EDGES CLOSER" for the final global route in a stage log: the tracks and gcell edges
# over capacity, and 1 if the route took the closer tracks on upper layers that the router gives an
# overfull die as a last resort, else 0.
# laypnr names the gcell edges that stay over capacity in GRT-9010, and only when some do, and the
# closer tracks in GRT-9013; the final route starts at the flow's marker line and ends with its
# congestion report (GRT-0096).
set -u
python3 - "$1" <<'PYTHON'
import re
import sys

marker = "FLOW grt: final global route"
started = ended = False
tracks = edges = closer = 0
for line in open(sys.argv[1]):
    line = line.rstrip("\n")
    if line == marker:
        started, ended, tracks, edges, closer = True, False, 0, 0, 0
    elif started and not ended and "[INFO GRT-9010]" in line:
        found = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", line)
        if not found:
            sys.exit(f"unparsed router line: {line}")
        edges, tracks = int(found.group(1)), int(found.group(2))
    elif started and not ended and "GRT-9013" in line:
        closer = 1
    elif started and "[INFO GRT-0096]" in line:
        ended = True
if not (started and ended):
    sys.exit("no final global route in the log")
print(tracks, edges, closer)
PYTHON
