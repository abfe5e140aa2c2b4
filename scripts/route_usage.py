#!/usr/bin/env python3
"""Global-route usage against capacity, by layer and gcell edge, in named regions of a layout.

Usage: route_usage.py --def LAYOUT.def --segments ROUTES.seg --lef A.lef [--lef B.lef ...]
                      --adjust "Metal2 0.15 Metal3 0.15 ..." [--region NAME x0 y0 x1 y1 ...]
                      [--arms] [--column NAME x y0 y1 ...] [--row NAME y x0 x1 ...] [--csv FILE]
                      [--png FILE --png-area x0 y0 x1 y1 --png-scale N]

ROUTES.seg is the router's global routes written as segments (write_global_route_segments), one
block of "x1 y1 layer1 x2 y2 layer2" lines a net, on gcell centres. The layout's DEF gives the
gcell grid, the tracks, the macros and the supply straps; the LEFs give the macros' obstructions
and pins.

Usage of a gcell edge on a layer is the number of nets whose global route crosses it on that layer.
Its capacity is estimated here as the router derives it: the layer's tracks between the two gcell
centres that obstructions of that layer (macro obstructions and pins, supply straps, each widened by
half a wire and a spacing) cover for less than half that span, less the layer's adjustment, rounded
down. The estimate is printed beside the router's own total of each
layer's resources, so that the two can be compared.

For each region the busiest edge of each layer (the highest usage over capacity) is printed with its
place, and the edges over capacity are counted. For each column, the nets whose global routes cross
the vertical line x between y0 and y1 are counted by layer and by group (the group rules below).
"""
import argparse
import collections
import math
import re
import struct
import sys
import zlib

HORIZONTAL = {"Metal1", "Metal3", "Metal5", "TopMetal2"}
# Half the minimum width plus the minimum spacing of each layer, in um (the kit's layout rules)
HALO = {"Metal2": 0.31, "Metal3": 0.31, "Metal4": 0.31, "Metal5": 0.31, "TopMetal1": 2.46, "TopMetal2": 3.0}
ROUTING = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    sys.exit(f"route_usage: {message}")


# LEF: macro sizes, obstructions and pin shapes by layer, in um
def read_lef(path, macros):
    name = None
    layer = None
    section = None
    for raw in open(path):
        words = raw.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": None, "rects": collections.defaultdict(list)}
        elif name is None:
            continue
        elif words[0] == "SIZE":
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] in ("OBS", "PIN"):
            section = words[0]
            layer = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer is not None:
            values = [float(v) for v in words[1:5]] if words[1] != "MASK" else [float(v) for v in words[3:7]]
            macros[name]["rects"][layer].append(values)
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


def transform(rect, orient, x, y, w, h):
    x0, y0, x1, y1 = rect
    if orient == "N":
        pts = [(x0, y0), (x1, y1)]
    elif orient == "S":
        pts = [(w - x0, h - y0), (w - x1, h - y1)]
    elif orient == "FS":
        pts = [(x0, h - y0), (x1, h - y1)]
    elif orient == "FN":
        pts = [(w - x0, y0), (w - x1, y1)]
    else:
        fail(f"orientation {orient} not handled")
    xs = [p[0] + x for p in pts]
    ys = [p[1] + y for p in pts]
    return [min(xs), min(ys), max(xs), max(ys)]


# DEF: units, die, gcell grid, tracks, placed macros, supply straps, nets' pins and uses
def read_def(path, macros):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    grid = {}
    for axis, start, count, step in re.findall(r"GCELLGRID (X|Y) (-?\d+) DO (\d+) STEP (\d+)", text):
        grid.setdefault(axis, []).append((int(start), int(count), int(step)))
    tracks = collections.defaultdict(dict)
    for axis, start, count, step, layer in re.findall(r"TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        tracks[layer][axis] = [(int(start) + i * int(step)) / units for i in range(int(count))]
    blocks = collections.defaultdict(list)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    instances = {}
    placed = {}
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components):
        instances[name] = master
        placed[name] = (master, int(x) / units, int(y) / units)
        if master in macros:
            w, h = macros[master]["size"]
            for layer, rects in macros[master]["rects"].items():
                for rect in rects:
                    blocks[layer].append(transform(rect, orient, int(x) / units, int(y) / units, w, h))
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (?:STRIPE|RING|BLOCKRING|COREWIRE)\s+\( (-?\d+) (-?\d+) \)\s+\( (\S+) (\S+) \)",
            special):
        half = int(width) / units / 2
        x0, y0 = int(x0) / units, int(y0) / units
        x1 = x0 if x1 == "*" else int(x1) / units
        y1 = y0 if y1 == "*" else int(y1) / units
        blocks[layer].append([min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half])
    # Supply vias: the pads that each via of the grid draws on its two metal layers
    pads = collections.defaultdict(list)
    shapes = {}
    if "\nVIAS" in text:
        for name, body in re.findall(r"- (\S+)(.*?);", text[text.index("\nVIAS"):text.index("END VIAS")], re.S):
            rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if rule:
                cut = [int(v) / units for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", body).groups()]
                spacing = [int(v) / units for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", body).groups()]
                enclosure = [int(v) / units for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body).groups()]
                found = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
                rows, cols = (int(found.group(1)), int(found.group(2))) if found else (1, 1)
                width = cols * cut[0] + (cols - 1) * spacing[0]
                height = rows * cut[1] + (rows - 1) * spacing[1]
                shapes[name] = [
                    (rule.group(1), width / 2 + enclosure[0], height / 2 + enclosure[1]),
                    (rule.group(3), width / 2 + enclosure[2], height / 2 + enclosure[3])]
            else:
                found = []
                for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                    found.append((layer, abs(int(x1) - int(x0)) / units / 2, abs(int(y1) - int(y0)) / units / 2))
                shapes[name] = found
    for x, y, name in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", special):
        if name in shapes:
            for layer, half_w, half_h in shapes[name]:
                cx, cy = int(x) / units, int(y) / units
                pads[layer].append([cx - half_w, cy - half_h, cx + half_w, cy + half_h])
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";"):
        found = re.match(r"\s*- (\S+)", entry)
        if not found:
            continue
        head = entry.split("+ ROUTED")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        use = re.search(r"\+ USE (\S+)", entry)
        nets[found.group(1)] = (pins, use.group(1) if use else "SIGNAL")
    gx = grid["X"][0]
    gy = grid["Y"][0]
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return units, (gx[0] / units, gx[1], gx[2] / units), (gy[0] / units, gy[1], gy[2] / units), tracks, blocks, pads, instances, nets, placed, die


def arm_regions(placed, macros, die):
    """The east and south arms between the four channels u_ch0 (southwest) to u_ch3 (southeast)."""
    boxes = {}
    for name in ("u_ch0", "u_ch1", "u_ch2", "u_ch3"):
        if name not in placed:
            fail(f"no channel {name} in the layout")
        master, x, y = placed[name]
        w, h = macros[master]["size"]
        boxes[name] = (x, y, x + w, y + h)
    east = ["east", boxes["u_ch3"][0], boxes["u_ch3"][3], die[2], boxes["u_ch2"][1]]
    south = ["south", boxes["u_ch0"][2], boxes["u_ch0"][1], boxes["u_ch3"][0], boxes["u_ch0"][3]]
    return [east, south]


def read_segments(path, units):
    routes = {}
    net = None
    for raw in open(path):
        line = raw.strip()
        if not line:
            continue
        if line == "(":
            continue
        if line == ")":
            net = None
            continue
        words = line.split()
        if len(words) == 1:
            net = words[0]
            routes[net] = []
            continue
        if net is None or len(words) != 6:
            fail(f"unparsed segment line: {line}")
        x0, y0, l0, x1, y1, l1 = words
        routes[net].append((int(x0) / units, int(y0) / units, l0, int(x1) / units, int(y1) / units, l1))
    if not routes:
        fail(f"no global routes in {path}")
    return routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--adjust", required=True)
    parser.add_argument("--region", nargs=5, action="append", default=[])
    parser.add_argument("--arms", action="store_true", help="add the east and south arms as regions")
    parser.add_argument("--column", nargs=4, action="append", default=[])
    parser.add_argument("--row", nargs=4, action="append", default=[])
    parser.add_argument("--csv")
    parser.add_argument("--png", help="picture of each gcell's busier direction over --png-area")
    parser.add_argument("--png-area", nargs=4, default=["1081.92", "1000", "2355.84", "1300"])
    parser.add_argument("--png-scale", type=int, default=4)
    args = parser.parse_args()

    macros = {}
    for lef in args.lef:
        read_lef(lef, macros)
    units, gx, gy, tracks, blocks, pads, instances, nets, placed, die = read_def(args.def_file, macros)
    if args.arms:
        args.region = arm_regions(placed, macros, die) + args.region
    words = args.adjust.split()
    adjust = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    x_origin, x_count, x_step = gx
    y_origin, y_count, y_step = gy

    def centre(index, origin, step, count):
        return origin + (index + 0.5) * step

    # Capacity of the edge between gcell (i, j) and its neighbour along the layer's direction,
    # keyed (layer, i, j) with (i, j) the lower gcell
    capacity = {}
    totals = {}
    for layer in ROUTING:
        horizontal = layer in HORIZONTAL
        lines = tracks[layer]["Y" if horizontal else "X"]
        # An obstruction takes the tracks within a wire's half width and a spacing of it
        halo = HALO[layer]
        rects = [[x0 - halo, y0 - halo, x1 + halo, y1 + halo] for x0, y0, x1, y1 in blocks.get(layer, [])]
        # Per track, the spans that obstructions cover along it
        covered = collections.defaultdict(list)
        touched = collections.defaultdict(list)
        for x0, y0, x1, y1 in [[x0 - halo, y0 - halo, x1 + halo, y1 + halo] for x0, y0, x1, y1 in pads.get(layer, [])]:
            lo, hi = (y0, y1) if horizontal else (x0, x1)
            for k in range(max(0, int((lo - lines[0]) // (lines[1] - lines[0]))), len(lines)):
                line = lines[k]
                if line > hi:
                    break
                if lo < line < hi:
                    touched[k].append((x0, x1) if horizontal else (y0, y1))
        for x0, y0, x1, y1 in rects:
            lo, hi = (y0, y1) if horizontal else (x0, x1)
            for k in range(max(0, int((lo - lines[0]) // (lines[1] - lines[0]))), len(lines)):
                line = lines[k]
                if line > hi:
                    break
                if lo < line < hi:
                    covered[k].append((x0, x1) if horizontal else (y0, y1))
        count_across = y_count if horizontal else x_count
        count_along = x_count if horizontal else y_count
        step_across = y_step if horizontal else x_step
        origin_across = y_origin if horizontal else x_origin
        step_along = x_step if horizontal else y_step
        origin_along = x_origin if horizontal else y_origin
        total = 0
        for band in range(count_across):
            lo = origin_across + band * step_across
            hi = lo + step_across
            members = [k for k in range(len(lines)) if lo <= lines[k] < hi] if band == 0 or band == count_across - 1 else None
            if members is None:
                first = max(0, int(math.ceil((lo - lines[0]) / (lines[1] - lines[0]))) - 1)
                members = []
                for k in range(first, len(lines)):
                    if lines[k] >= hi:
                        break
                    if lines[k] >= lo:
                        members.append(k)
            for cell in range(count_along - 1):
                a = centre(cell, origin_along, step_along, count_along)
                b = a + step_along
                free = 0
                for k in members:
                    # blocked where obstructions cover half the span between the two centres or more
                    spans = sorted((max(s0, a), min(s1, b)) for s0, s1 in covered.get(k, ()) if s0 < b and s1 > a)
                    length = 0.0
                    end = a
                    for s0, s1 in spans:
                        if s1 > end:
                            length += s1 - max(s0, end)
                            end = s1
                    # and where a supply via's pad lies on it
                    if length < 0.5 * (b - a) and not any(s0 < b and s1 > a for s0, s1 in touched.get(k, ())):
                        free += 1
                total += free
                key = (layer, cell, band) if horizontal else (layer, band, cell)
                capacity[key] = int(math.floor(free * (1 - adjust.get(layer, 0)) + 1e-9))
        totals[layer] = total

    # Usage: nets crossing each edge on each layer
    routes = read_segments(args.segments, units)
    usage = collections.Counter()
    crossings = collections.defaultdict(list)
    columns = [(name, float(x), float(y0), float(y1)) for name, x, y0, y1 in args.column]
    rows_cut = [(name, float(y), float(x0), float(x1)) for name, y, x0, x1 in args.row]
    for net, segments in routes.items():
        edges = set()
        for x0, y0, l0, x1, y1, l1 in segments:
            if l0 != l1:
                continue
            if l0 in HORIZONTAL and y0 == y1 and x0 != x1:
                j = int((y0 - y_origin) // y_step)
                i0 = int((min(x0, x1) - x_origin) // x_step)
                i1 = int((max(x0, x1) - x_origin) // x_step)
                for i in range(i0, i1):
                    edges.add((l0, i, j))
                for name, x, c0, c1 in columns:
                    if min(x0, x1) < x < max(x0, x1) and c0 <= y0 <= c1:
                        crossings[name].append((net, l0))
            elif l0 not in HORIZONTAL and x0 == x1 and y0 != y1:
                i = int((x0 - x_origin) // x_step)
                j0 = int((min(y0, y1) - y_origin) // y_step)
                j1 = int((max(y0, y1) - y_origin) // y_step)
                for j in range(j0, j1):
                    edges.add((l0, i, j))
                for name, y, c0, c1 in rows_cut:
                    if min(y0, y1) < y < max(y0, y1) and c0 <= x0 <= c1:
                        crossings[name].append((net, l0))
        for edge in edges:
            usage[edge] += 1

    print("Layer       tracks over edges (this estimate, before adjustment)")
    for layer in ROUTING:
        print(f"  {layer:10s} {totals[layer]}")

    rows = []
    for name, x0, y0, x1, y1 in args.region:
        x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
        print(f"Region {name} ({x0:.0f},{y0:.0f})-({x1:.0f},{y1:.0f}): busiest gcell edge by layer, usage/capacity")
        for layer in ROUTING:
            best = None
            over = 0
            used = 0
            for key, cap in capacity.items():
                if key[0] != layer:
                    continue
                _, i, j = key
                cx = centre(i, x_origin, x_step, x_count)
                cy = centre(j, y_origin, y_step, y_count)
                if not (x0 <= cx < x1 and y0 <= cy < y1):
                    continue
                use = usage.get(key, 0)
                used += use
                if use > cap:
                    over += 1
                ratio = use / cap if cap > 0 else (math.inf if use > 0 else 0.0)
                if best is None or ratio > best[0] or (ratio == best[0] and use > best[1]):
                    best = (ratio, use, cap, cx, cy)
            if best is None:
                fail(f"region {name} holds no gcell edge of {layer}")
            ratio, use, cap, cx, cy = best
            shown = "inf" if math.isinf(ratio) else f"{100 * ratio:.0f}%"
            print(f"  {layer:10s} {use:3d}/{cap:3d} {shown:>5s} at ({cx:.1f},{cy:.1f}); edges over {over}; usage {used}")
            rows.append([name, layer, use, cap, shown, f"{cx:.1f}", f"{cy:.1f}", over, used])

    groups = classify(nets, instances)
    for name, x, c0, c1 in columns:
        found = crossings[name]
        print(f"Column {name} x {x:.1f} y {c0:.1f}-{c1:.1f}: {len(set(n for n, _ in found))} nets")
        by_layer = collections.Counter(layer for _, layer in found)
        edge = int((x - x_origin - x_step / 2) // x_step)
        offered = collections.Counter()
        for layer in ROUTING:
            if layer not in HORIZONTAL:
                continue
            for j in range(y_count):
                cy = centre(j, y_origin, y_step, y_count)
                if c0 <= cy <= c1:
                    offered[layer] += capacity[(layer, edge, j)]
        print("  by layer, nets/capacity: " + ", ".join(
            f"{layer} {by_layer[layer]}/{offered[layer]}" for layer in ROUTING if layer in HORIZONTAL))
        by_group = collections.defaultdict(collections.Counter)
        for net, layer in found:
            by_group[groups.get(net, "other")][layer] += 1
        for group in sorted(by_group, key=lambda g: -sum(by_group[g].values())):
            counts = by_group[group]
            print(f"  {group:14s} {sum(counts.values()):4d}  " +
                  " ".join(f"{layer} {counts[layer]}" for layer in ROUTING if counts[layer]))
    for name, y, c0, c1 in rows_cut:
        found = crossings[name]
        print(f"Row {name} y {y:.1f} x {c0:.1f}-{c1:.1f}: {len(set(n for n, _ in found))} nets")
        edge = int((y - y_origin - y_step / 2) // y_step)
        by_layer = collections.Counter(layer for _, layer in found)
        offered = collections.Counter()
        for layer in ROUTING:
            if layer in HORIZONTAL:
                continue
            for i in range(x_count):
                cx = centre(i, x_origin, x_step, x_count)
                if c0 <= cx <= c1:
                    offered[layer] += capacity[(layer, i, edge)]
        print("  by layer, nets/capacity: " + ", ".join(
            f"{layer} {by_layer[layer]}/{offered[layer]}" for layer in ROUTING if layer not in HORIZONTAL))
        by_group = collections.defaultdict(collections.Counter)
        for net, layer in found:
            by_group[groups.get(net, "other")][layer] += 1
        for group in sorted(by_group, key=lambda g: -sum(by_group[g].values())):
            counts = by_group[group]
            print(f"  {group:14s} {sum(counts.values()):4d}  " +
                  " ".join(f"{layer} {counts[layer]}" for layer in ROUTING if counts[layer]))
    if args.png:
        # Each gcell's busier direction: the usage of its edges over their capacity, summed over the
        # layers of that direction, as the congestion report counts them
        x0, y0, x1, y1 = [float(v) for v in args.png_area]
        i0 = int((x0 - x_origin) // x_step)
        i1 = min(x_count - 1, int((x1 - x_origin) // x_step))
        j0 = int((y0 - y_origin) // y_step)
        j1 = min(y_count - 1, int((y1 - y_origin) // y_step))
        scale = args.png_scale
        picture = []
        for j in range(j1, j0 - 1, -1):
            row = []
            for i in range(i0, i1 + 1):
                worst = None
                for horizontal in (True, False):
                    layers = [layer for layer in ROUTING if (layer in HORIZONTAL) == horizontal]
                    cap = sum(capacity.get((layer, i, j), 0) for layer in layers)
                    use = sum(usage.get((layer, i, j), 0) for layer in layers)
                    ratio = (use / cap) if cap > 0 else (2.0 if use > 0 else None)
                    if ratio is not None and (worst is None or ratio > worst):
                        worst = ratio
                row.extend([colour(worst)] * scale)
            picture.extend([row] * scale)
        write_png(args.png, picture, (i1 - i0 + 1) * scale, (j1 - j0 + 1) * scale)
        print(f"Picture {args.png}: gcells ({i0},{j0})-({i1},{j1}), {scale} pixels a gcell")
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("region,layer,usage,capacity,ratio,x,y,edges_over,region_usage\n")
            for row in rows:
                out.write(",".join(str(v) for v in row) + "\n")


def write_png(path, pixels, width, height):
    """An RGB picture from rows of (r, g, b) tuples, top row first."""
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(ratio):
    """Grey where no track is offered; blue (idle) to green, yellow at 90%, red at capacity, magenta over."""
    if ratio is None:
        return (60, 60, 60)
    if ratio > 1.0:
        return (255, 0, 255)
    if ratio >= 1.0:
        return (230, 0, 0)
    if ratio >= 0.9:
        return (250, 200, 0)
    shade = ratio / 0.9
    return (int(40 + 60 * shade), int(60 + 160 * shade), int(200 - 160 * shade))


BUFFER = re.compile(r"sg13g2_(buf|dlygate|inv|antennanp)")


def classify(nets, instances):
    """Group of each net, followed back through buffers and inverters to the net that feeds them."""
    direct = {}
    feeds = {}
    for net, (pins, use) in nets.items():
        names = [f"{c}/{p}" for c, p in pins]
        group = None
        if use == "CLOCK":
            group = "clock"
        elif net.startswith("scan_en"):
            group = "scan_en"
        elif net.startswith("reset_t") or net.startswith("reset_tie"):
            group = "reset"
        for comp, pin in pins:
            clean = comp.replace("\\", "")
            if group:
                break
            if comp == "PIN" and re.match(r"dds_", pin):
                group = "dds"
            elif re.match(r"u_ch\d$", clean) and pin.startswith("dds_"):
                group = "dds"
            elif clean.startswith("u_dds_out"):
                group = "dds"
            elif re.match(r"u_ch\d$", clean) and pin.startswith("res_"):
                group = "residual"
            elif clean.startswith("u_capture") and "u_sram.u_macro" in clean:
                group = "capture sram"
            elif re.match(r"u_ch\d$", clean) and pin.startswith("scan"):
                group = "scan"
            elif comp == "PIN" and pin.startswith("scan"):
                group = "scan"
            elif comp == "PIN" and pin.endswith("rst_n"):
                group = "reset"
        if group is None:
            prefixes = collections.Counter(
                re.sub(r"^g_bank\[(\d)\].*", r"bank\1", c.replace("\\", "")).split(".")[0] for c, p in pins
                if c != "PIN" and re.match(r"(u_|g_bank)", c.replace("\\", "")) and not BUFFER.match(instances.get(c, "")))
            if prefixes:
                top = prefixes.most_common(1)[0][0]
                group = "capture" if top == "u_capture" else top.replace("u_", "")
        direct[net] = group
        for comp, pin in pins:
            master = instances.get(comp, "")
            if BUFFER.match(master) and pin in ("X", "Y"):
                feeds[net] = comp
    inputs = {}
    for net, (pins, use) in nets.items():
        for comp, pin in pins:
            master = instances.get(comp, "")
            if BUFFER.match(master) and pin in ("A",):
                inputs[comp] = net
    groups = {}
    for net in nets:
        seen = set()
        current = net
        while direct.get(current) is None and current in feeds and current not in seen:
            seen.add(current)
            current = inputs.get(feeds[current], current)
        groups[net] = direct.get(current) or "other"
    # A buffered net's group also passes forward: a net fed by a buffer whose input has a group
    return groups


if __name__ == "__main__":
    main()
