#!/usr/bin/env python3
"""Moves a level's frozen pins onto a new outline, each interface on its edge and in its order.

Usage: pin_move.py LEVEL OLD_PINS.tcl RELEASE OLD_OUTLINE NEW_OUTLINE > NEW_PINS.tcl
OUTLINE is "W,H" or "W,H,START,REACH" for cal_channel and "W,H,CHANNEL_W,CHANNEL_H,SPINE,STRIP" for
aegirine_cal (die, channel die, spine height and the trunk's strip, in um).

cal_channel: the pins stand on the north and east edges near the northeast corner, which faces the
cross. Each keeps its distance from that corner, so that the top's routes meet it as before. Where
both outlines give START and REACH, the east pins' band, from START to REACH below the corner, is
stretched or shrunk onto the new one by one factor, each layer's pins in order (map_band says how).

aegirine_cal: the clock ports keep their place at the southwest corner. The ADC and DDS pins fill the
spine above the capture SRAMs on the west and east edges, and the sequencer, AHB-Lite and test pins
the vertical arm on the north and south edges: each band is moved onto the same band of the new
outline, so that every pin keeps its order along its edge (map_band says how).

A moved pin is put on its layer's track (0.48 um in x for the vertical layers, 0.42 um in y for the
horizontal ones) and at least as many tracks from its neighbour on the same layer as before, up to
two; it fails if a band then overflows, or if a pin lies outside the bands that it knows.
"""
import re
import sys

PITCH = {"Metal2": 0.48, "Metal4": 0.48, "Metal3": 0.42, "Metal5": 0.42}
SRAM_HEIGHT = 118.78
LINE = re.compile(r"^place_pin -pin_name \{(?P<name>[^}]+)\} -layer (?P<layer>\S+) "
                  r"-location \{(?P<x>[\d.]+) (?P<y>[\d.]+)\} -pin_size \{(?P<w>[\d.]+) (?P<h>[\d.]+)\} -placed_status$")


def read(path):
    pins = []
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("#") or not line.strip():
            continue
        found = LINE.match(line)
        if not found:
            sys.exit(f"pin_move: unparsed line: {line}")
        pins.append({"name": found["name"], "layer": found["layer"], "x": float(found["x"]),
                     "y": float(found["y"]), "w": float(found["w"]), "h": float(found["h"])})
    return pins


def edge(pin, width, height):
    gaps = {"west": pin["x"], "east": width - pin["x"], "south": pin["y"], "north": height - pin["y"]}
    return min(gaps, key=gaps.get)


def on_track(value, pitch):
    return round(round(value / pitch) * pitch, 3)


def map_band(pins, axis, old, new, keep_tracks=2):
    """Moves the pins' coordinate on axis from band old into band new, in order, on tracks.

    On each layer the spaces between neighbours, and between the band's ends and the outer pins,
    keep their first keep_tracks tracks, and only what lies above that shrinks or grows, by one
    factor for the whole band, so that at 2 tight groups stay as they were and the wide gaps between
    them give way, and at 0 every space scales alike. No space falls below the smaller of its old
    width and two tracks.
    """
    (old_low, old_high), (new_low, new_high) = old, new
    by_layer = {}
    for pin in pins:
        if not old_low <= pin[axis] <= old_high:
            sys.exit(f"pin_move: {pin['name']} at {pin[axis]} is outside its band {old}")
        by_layer.setdefault(pin["layer"], []).append(pin)
    for layer, members in by_layer.items():
        pitch = PITCH[layer]
        members.sort(key=lambda pin: pin[axis])
        places = [old_low] + [pin[axis] for pin in members] + [old_high]
        spaces = [b - a for a, b in zip(places, places[1:])]
        kept = [min(round(space / pitch), keep_tracks) * pitch for space in spaces]
        least = [min(round(space / pitch), 2) * pitch for space in spaces]
        spare = sum(spaces) - sum(kept)
        room = (new_high - new_low) - sum(kept)
        if room < 0:
            sys.exit(f"pin_move: {len(members)} pins on {layer} need {sum(kept):.2f} um, the band has {new_high - new_low:.2f}")
        factor = room / spare if spare > 0 else 1.0
        value = new_low
        previous = None
        for pin, space, keep, gap in zip(members, spaces, kept, least):
            value += keep + (space - keep) * factor
            place = on_track(value, pitch)
            if previous is not None:
                place = max(place, round(previous + gap, 3))
            if not new_low <= place <= new_high:
                sys.exit(f"pin_move: {pin['name']} on {layer} falls out of its band {new}")
            pin[axis] = previous = place


def channel(pins, old, new):
    if len(old) not in (2, 4) or len(new) != len(old):
        sys.exit("pin_move: a channel outline is W,H or W,H,START,REACH, the same for both")
    (old_width, old_height), (new_width, new_height) = old[:2], new[:2]
    east = []
    for pin in pins:
        side = edge(pin, old_width, old_height)
        if side not in ("north", "east"):
            sys.exit(f"pin_move: channel pin {pin['name']} is on the {side} edge")
        pin["x"] = round(new_width - (old_width - pin["x"]), 3)
        pin["y"] = round(new_height - (old_height - pin["y"]), 3)
        if side == "east":
            east.append(pin)
    if len(old) == 4:
        (old_start, old_reach), (new_start, new_reach) = old[2:], new[2:]
        map_band(east, "y", (new_height - old_reach, new_height - old_start),
                 (new_height - new_reach, new_height - new_start), keep_tracks=0)


def top(pins, old, new):
    def frame(outline):
        width, height, channel_width, channel_height, spine, strip = outline
        spine_bottom = strip + channel_height
        return {"width": width, "height": height, "arm": (channel_width, width - channel_width),
                "band": (spine_bottom + SRAM_HEIGHT, spine_bottom + spine)}
    before, after = frame(old), frame(new)
    sides = {}
    for pin in pins:
        if pin["x"] + pin["y"] <= 60.0:
            continue                       # the clock ports and core reset at the southwest corner
        sides.setdefault(edge(pin, before["width"], before["height"]), []).append(pin)
    for side, members in sides.items():
        if side in ("west", "east"):
            map_band(members, "y", before["band"], after["band"])
            for pin in members:
                if side == "east":
                    pin["x"] = round(after["width"] - (before["width"] - pin["x"]), 3)
        else:
            map_band(members, "x", before["arm"], after["arm"])
            for pin in members:
                if side == "north":
                    pin["y"] = round(after["height"] - (before["height"] - pin["y"]), 3)


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    level, path, release, old, new = sys.argv[1:]
    old = [float(value) for value in old.split(",")]
    new = [float(value) for value in new.split(",")]
    pins = read(path)
    if level == "cal_channel":
        channel(pins, old, new)
    elif level == "aegirine_cal":
        top(pins, old, new)
    else:
        sys.exit(f"pin_move: unknown level {level}")
    band = ""
    if level == "cal_channel" and len(old) == 4:
        band = (f", the east pins from {old[2]:.0f} to {old[3]:.0f} um below the northeast corner to "
                f"{new[2]:.0f} to {new[3]:.0f} um")
    print(f"# Generated by scripts/pin_move.py from the pins of release {release}, moved from the outline "
          f"{old[0]:.2f} x {old[1]:.2f} um to {new[0]:.2f} x {new[1]:.2f} um{band}. Do not edit.")
    print(f"# {len(pins)} signal pins, each at the centre, layer and size that it has there.")
    for pin in pins:
        print(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} -location {{{pin['x']:.3f} {pin['y']:.3f}}} "
              f"-pin_size {{{pin['w']:.3f} {pin['h']:.3f}}} -placed_status")


if __name__ == "__main__":
    main()
