#!/usr/bin/env python3
"""Cells of the path with the least slack in a sign-off timing report (setup.rpt or hold.rpt).

Usage: worst_path.py REPORT... > CELLS
Takes the path of least slack over all the reports given, and prints its slack on the first line
("slack S startpoint -> endpoint (REPORT)") and then one instance name a line, from the startpoint on,
in path order. Fails when a report holds no path.
"""
import re
import sys


def paths(text, report):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise SystemExit(f"worst_path: a path without a slack line in {report}")
        start = re.sub(r" \(.*$", "", block.split("\n", 1)[0].split(": ", 1)[1].strip())
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        yield float(slack.group(1)), start, end, block, report


def data_cells(block, start):
    # The data path begins at the startpoint: its clock pin for a register, its own line for a port
    arrival = block.split("data arrival time")[0]
    cells = []
    begun = False
    for line in arrival.splitlines():
        pin = re.search(r"\s([^\s()]+)/([A-Za-z_0-9\[\]]+) \((\w+)\)\s*$", line)
        if not begun:
            if (pin and pin.group(1) == start) or re.search(r"\s" + re.escape(start) + r" \(in\)\s*$", line):
                begun = True
                if pin:
                    cells.append(pin.group(1))
            continue
        if pin and pin.group(1) not in cells:
            cells.append(pin.group(1))
    return cells


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    found = []
    for report in sys.argv[1:]:
        these = list(paths(open(report).read(), report))
        if not these:
            raise SystemExit(f"worst_path: no path in {report}")
        found += these
    slack, start, end, block, report = min(found, key=lambda path: path[0])
    cells = data_cells(block, start)
    if not cells:
        raise SystemExit(f"worst_path: no cells on the path from {start} in {report}")
    print(f"slack {slack} {start} -> {end} ({report})")
    for cell in cells:
        print(cell)


if __name__ == "__main__":
    main()
