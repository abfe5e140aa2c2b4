#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

EDGE_ORDER = ["north", "east", "south", "west"]


def fail(message):
    sys.stderr.write("pin_table: %s\n" % message)
    sys.exit(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and section):
        fail("%s: no DESIGN, UNITS, DIEAREA or PINS section" % path)
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not (head and place and shapes):
            fail("%s: pin entry not understood: %s" % (path, entry[:120]))
        if place.group(3) != "N":
            fail("%s: pin %s has orientation %s, only N is handled" % (path, head.group(1), place.group(3)))
        use = re.search(r"\+ USE (\S+)", entry)
        x0, y0 = int(place.group(1)), int(place.group(2))
        rects = []
        for layer, left, bottom, right, top in shapes:
            rects.append((layer, (x0 + int(left)) / scale, (y0 + int(bottom)) / scale,
                          (x0 + int(right)) / scale, (y0 + int(top)) / scale))
        pins.append({"name": head.group(1), "use": use.group(1) if use else "SIGNAL", "rects": rects})
    if len(pins) != int(section.group(1)):
        fail("%s: %d pins read, the section declares %s" % (path, len(pins), section.group(1)))
    return design.group(1), die, pins


def edge_of(rect, die):
    layer, left, bottom, right, top = rect
    x = (left + right) / 2
    y = (bottom + top) / 2
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 2.0:
        fail("pin at (%.2f, %.2f) is %.2f um inside the die" % (x, y, gaps[edge]))
    position = x if edge in ("north", "south") else y
    return edge, position


def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_rows(die, pins):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["rects"]) != 1:
            fail("signal pin %s has %d shapes" % (pin["name"], len(pin["rects"])))
        rect = pin["rects"][0]
        edge, position = edge_of(rect, die)
        bus, bit = bus_of(pin["name"])
        groups[(edge, bus)].append((position, bit, rect[0]))

    rows = []
    for (edge, bus), members in groups.items():
        positions = [member[0] for member in members]
        bits = [member[1] for member in members if member[1] is not None]
        name = "``%s[%d:%d]``" % (bus, max(bits), min(bits)) if bits else "``%s``" % bus
        layers = ", ".join(sorted({member[2] for member in members}))
        rows.append((EDGE_ORDER.index(edge), min(positions), edge, name, len(members),
                     "%.2f" % min(positions), "%.2f" % max(positions), layers))
    rows.sort()
    return [row[2:] for row in rows]


def power_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for rect in pin["rects"]:
            by_layer[rect[0]].append(rect[1:])
        for layer, rects in sorted(by_layer.items()):
            widths = {round(right - left, 3) for left, bottom, right, top in rects}
            heights = {round(top - bottom, 3) for left, bottom, right, top in rects}
            vertical = min(widths) < min(heights)
            width = min(widths) if vertical else min(heights)
            centres = sorted({round((left + right) / 2 if vertical else (bottom + top) / 2, 3)
                              for left, bottom, right, top in rects})
            steps = [round(b - a, 2) for a, b in zip(centres, centres[1:])]
            pitch = max(set(steps), key=steps.count) if steps else None
            rows.append(("``%s``" % pin["name"], pin["use"].lower(), layer,
                         "vertical" if vertical else "horizontal", len(centres), "%.2f" % width,
                         "%.2f" % pitch if pitch else "",
                         "%.2f to %.2f" % (centres[0], centres[-1])))
    return rows


def clock_rows(paths):
    rows = []
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        library = next((re.match(r"\s*library\s*\(\"?(\w+?)_(slow|typ|fast)\"?\)", line) for line in lines
                        if re.match(r"\s*library\s*\(", line)), None)
        if not library:
            fail("%s: no library named LEVEL_CORNER" % path)
        pin = kind = group = None
        found = {}
        for line in lines:
            match = re.match(r'\s*pin\s*\("?([^")]+)"?\)', line)
            if match:
                pin, kind = match.group(1), None
                continue
            match = re.match(r"\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;", line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"\s*(cell_rise|cell_fall)\s*\(", line)
            if match:
                group = match.group(1)
                continue
            match = re.match(r'\s*values\s*\("([^"]+)"\)', line)
            if match and kind and group == "cell_rise":
                found.setdefault(pin, {})[kind] = float(match.group(1).split(",")[0])
                kind = None
        if not found:
            fail("%s: no clock tree path on any pin" % path)
        for pin, kinds in sorted(found.items()):
            if set(kinds) != {"min", "max"}:
                fail("%s: pin %s lacks a min or max clock tree path" % (path, pin))
            rows.append(("``%s``" % library.group(1), "``%s``" % pin, library.group(2),
                         "%.3f" % kinds["min"], "%.3f" % kinds["max"]))
    order = {"slow": 0, "typ": 1, "fast": 2}
    rows.sort(key=lambda row: (row[0], row[1], order[row[2]]))
    return rows


def table(caption, header, rows, widths):
    lines = [".. list-table:: %s" % caption, "   :header-rows: 1", "   :widths: %s" % " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    lines.append("")
    return lines


def main():
    layouts = [path for path in sys.argv[1:] if path.endswith(".def")]
    views = [path for path in sys.argv[1:] if path.endswith(".lib")]
    if not layouts or len(layouts) + len(views) != len(sys.argv) - 1:
        fail("usage: pin_table.py FINAL_DEF... [LIBERTY...]")
    lines = [".. Generated by scripts/pin_table.py (make pin-tables) from %s. Do not edit." % " ".join(sys.argv[1:]), ""]
    for path in layouts:
        design, die, pins = read_def(path)
        lines.extend(table(
            "``%s``: signal pins by edge, die %.2f x %.2f um, positions along the edge from the west or south corner (um)"
            % (design, die[2] - die[0], die[3] - die[1]),
            ["Edge", "Pins", "Count", "From", "To", "Layers"], signal_rows(die, pins), [8, 30, 8, 10, 10, 20]))
        lines.extend(table(
            "``%s``: supply pins, straps across the die (um)" % design,
            ["Pin", "Use", "Layer", "Direction", "Straps", "Width", "Pitch", "Centres"],
            power_rows(pins), [8, 8, 12, 12, 8, 8, 8, 20]))
    if views:
        lines.extend(table(
            "Clock insertion delay from each clock port to the registers, from the timing views"
            " (ns, rising edge, sharp edge at the port)",
            ["Level", "Port", "Corner", "Min", "Max"], clock_rows(views), [14, 12, 10, 10, 10]))
    sys.stdout.write("\n".join(lines))


if __name__ == "__main__":
    main()
