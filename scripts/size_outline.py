#!/usr/bin/env python3
"""Sizes both outlines at the specification's starting utilization of 62%.

Usage: python3 scripts/size_outline.py CHANNEL_FLOORPLAN_LOG TOP_FLOORPLAN_LOG

Each log is a level's floorplan stage log; its "FLOW floorplan: cells A um2, SRAMs B um2" line gives
the cell area after the scan swap and the SRAMs' area. The calculation is the one that the plan's
"Size and outline" section writes out:

- The channel keeps its width, which the top's spine needs: the stretch of the spine beside a
  channel holds two capture SRAMs and the stretch kept free beside the channel's inner corner for its
  north pins. Its core height is the whole number of rows that brings the cells and SRAMs closest
  to 62% of the core.
- The top's cross is the vertical arm (width a, the die's height less the trunk's strip) and the
  spine (height s, between the channels). Over the core, less the channels and the strip, its free
  area is 2 (W - mx) s + a (2 H + s - my), with W and H the channel's die and mx, my the top's core
  margins in x and y. The two arms are first taken equal, as at RTL freeze; the spine is then
  rounded to whole rows and the vertical arm solved for 62% and rounded to whole sites.
- The router counts capacity in gcells of 7.2 um from the die's origin. An edge of the cross that
  stands only a little way into a gcell leaves the channel's pins there too few tracks, so every
  arm width on the site grid whose share lies within the floorplan check's band (61.5% to 62.5%) is
  listed with how far the arm's east edge stands into its gcell, and the plan names the one taken.

The free areas are those that the floorplan check measures (scripts/check_floorplan.tcl).
"""
import math
import re
import sys

TARGET = 0.62
SITE = 0.48
ROW = 3.78

# Channel
CHANNEL_WIDTH = 1081.92          # held: see SPINE_STRETCH below
CHANNEL_MARGIN_X = 7.68          # sixteen sites
CHANNEL_MARGIN_Y = 7.56          # two rows

# Top
TOP_MARGIN_X = 3.84
TOP_MARGIN_Y = 3.78
SOUTH_STRIP = 26.46              # the core trunk's strip, seven rows: the capture SRAMs' pin edge then
                                 # stands 0.16 um into a gcell (3.58 um with six rows)
GCELL = 7.2
BAND = (0.615, 0.625)
SRAM_WIDTH = 416.64
SRAM_HEIGHT = 118.78
PIN_CLEARANCE = 244.0            # spine beside a channel's inner corner kept free of capture SRAMs
SRAM_CHANNEL = 30.24             # capture SRAM pin edge to the spine's far side, at least
SPINE_STRETCH = 2 * SRAM_WIDTH + PIN_CLEARANCE + TOP_MARGIN_X


def areas(path):
    for line in open(path):
        found = re.search(r"FLOW floorplan: cells (\d+) um2, SRAMs (\d+) um2", line)
        if found:
            return float(found.group(1)), float(found.group(2))
    sys.exit(f"no floorplan area line in {path}")


def snap(value, grid):
    return round(round(value / grid) * grid, 2)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    channel_cells, channel_srams = areas(sys.argv[1])
    top_cells, top_srams = areas(sys.argv[2])
    if CHANNEL_WIDTH < SPINE_STRETCH:
        sys.exit(f"a channel of {CHANNEL_WIDTH} um is narrower than the spine stretch of {SPINE_STRETCH} um")

    # CHANNEL
    channel_used = channel_cells + channel_srams
    core_width = CHANNEL_WIDTH - 2 * CHANNEL_MARGIN_X
    rows = round(channel_used / (TARGET * core_width) / ROW)
    core_height = rows * ROW
    channel_height = round(core_height + 2 * CHANNEL_MARGIN_Y, 2)
    channel_share = channel_used / (core_width * core_height)

    # TOP
    top_used = top_cells + top_srams
    free_target = top_used / TARGET
    w = CHANNEL_WIDTH - TOP_MARGIN_X
    h = channel_height
    # equal arms t: 2 w t + t (2 h + t - my) = free
    b = 2 * w + 2 * h - TOP_MARGIN_Y
    equal = (-b + math.sqrt(b * b + 4 * free_target)) / 2
    spine = snap(equal, ROW)
    if spine < SRAM_HEIGHT + SRAM_CHANNEL:
        sys.exit(f"a spine of {spine} um leaves the capture SRAMs less than {SRAM_CHANNEL} um")
    arm = snap((free_target - 2 * w * spine) / (2 * h + spine - TOP_MARGIN_Y), SITE)
    free = 2 * w * spine + arm * (2 * h + spine - TOP_MARGIN_Y)
    die_width = round(2 * CHANNEL_WIDTH + arm, 2)
    die_height = round(SOUTH_STRIP + 2 * channel_height + spine, 2)

    print(f"cal_channel: cells {channel_cells:.0f} um2 and SRAMs {channel_srams:.0f} um2 over a core of "
          f"{core_width:.2f} x {core_height:.2f} um ({rows} rows): {100 * channel_share:.2f}%")
    print(f"cal_channel: die {CHANNEL_WIDTH:.2f} x {channel_height:.2f} um, {CHANNEL_WIDTH * channel_height:.0f} um2")
    print(f"aegirine_cal: cells {top_cells:.0f} um2 and SRAMs {top_srams:.0f} um2; equal arms would be "
          f"{equal:.2f} um")
    print(f"aegirine_cal: vertical arm {arm:.2f} um, spine {spine:.2f} um, cross {free:.0f} um2: "
          f"{100 * top_used / free:.2f}%")
    print(f"aegirine_cal: die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2")
    sram_edge = (SOUTH_STRIP + channel_height + SRAM_HEIGHT) % GCELL
    print(f"aegirine_cal: capture SRAMs' pin edge {sram_edge:.2f} um into its gcell")
    width = round(arm - 10 * SITE, 2)
    while width <= arm + 10 * SITE:
        area = 2 * w * spine + width * (2 * h + spine - TOP_MARGIN_Y)
        share = top_used / area
        if BAND[0] <= share <= BAND[1]:
            edge = (CHANNEL_WIDTH + width) % GCELL
            print(f"  arm {width:.2f} um: {100 * share:.2f}%, die {2 * CHANNEL_WIDTH + width:.2f} um wide, "
                  f"east edge {edge:.2f} um into its gcell")
        width = round(width + SITE, 2)


if __name__ == "__main__":
    main()
