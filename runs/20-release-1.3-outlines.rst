Run 20: release 1.3, outlines at 62% and the top's floorplan
=============================================================

Release 1.3 lays both levels out again at the specification's starting
utilization of 62% over release 1.2's netlists, with release 1.2's RTL,
testbench and function. This record covers the sizing, the floorplan check's
new band, the pins, and the floorplan attempts at global route. Every layout
figure here is the flow's own (its timer and its global router, at 8
threads), from the stage logs kept for each attempt; the sign-off figures of
the chosen layouts are in run 21.

Sizing
------

``scripts/size_outline.py`` reads each level's floorplan log, whose line
``FLOW floorplan: cells A um2, SRAMs B um2`` gives the cell area after the
scan swap and the SRAMs' area, and writes the calculation out (the plan's
Size and outline section gives it in full). From the floorplan logs of run
19's release run (release 1.2's netlists; the figures are those of runs 16
and 17 too)::

    cal_channel: cells 477693 um2 and SRAMs 197954 um2 over a core of 1066.56 x 1020.60 um (270 rows): 62.07%
    cal_channel: die 1081.92 x 1035.72 um, 1120566 um2
    aegirine_cal: cells 322305 um2 and SRAMs 197954 um2; equal arms would be 190.11 um
    aegirine_cal: vertical arm 191.04 um, spine 189.00 um, cross 838627 um2: 62.04%

- The channel keeps its width of 1081.92 um: the spine's stretch beside a
  channel holds the two capture SRAMs (833.28 um) and the 244 um kept free
  beside the channel's inner corner for its north pins, 1081.12 um with the
  top's core margin. Only its height falls, by 13 rows, to 1035.72 um.
- The top's arms were first sized equal, as at RTL freeze, and then moved to
  192.00 um (vertical arm) and 189.00 um (spine), 61.88% of the cross by the
  script and 61.9% by the floorplan check (attempts below). The die is
  2355.84 x 2286.90 um, 5.388 mm2 against release 1.2's 5.688 mm2.

Floorplan check
---------------

The check (``scripts/check_floorplan.tcl``) now holds a floorplan to 61.5% to
62.5% of the free area, in place of a floor of 60% (a placed layout stays
between 61.5% and 72%). On release 1.2's floorplans (main at 1a28425, before
any change of outline) it fails as it should::

    FAIL utilization: 59.2% of 1140942 um2 (floorplan, 61.5% to 62.5%)
    17 passed, 1 failed
    FAIL utilization: 55.5% of 937087 um2 (floorplan, 61.5% to 62.5%)
    25 passed, 1 failed

On the chosen outlines it passes at both levels and at both the floorplan and
the final stage: 62.1% of 1,088,531 um2 and 61.9% of 840,793 um2 at the
floorplan, 66.0% and 71.5% in the final layouts. The ``floorplan-check`` row
left ``signoff/pending``.

Pins
----

``scripts/pin_move.py`` moves release 1.2's frozen pin files onto the new
outlines and writes them as the flows' pin files:

- Channel: every pin keeps its distance from the northeast (inner) corner,
  so the north pins keep their x and the east pins move down with the north
  edge by 49.14 um (117 Metal3 tracks). The top's routes meet each instance
  as in release 1.2.
- Top: the clock ports and ``core_rst_n`` keep their places at the southwest
  corner. The ADC pins on the west edge and the DDS pins on the east edge
  fill the spine above the capture SRAMs, whose band falls from 89.1 um to
  70.2 um; the sequencer and AHB-Lite pins on the north edge and the test
  pins on the south edge fill the vertical arm, 192.00 um wide against
  205.92. On each layer the space between neighbours keeps its first two
  tracks and only what lies above that shrinks, so every pin keeps its order
  and its layer. The script fails if a band overflows.

Release 1.2's pins were 0.84 um (two tracks) apart at the closest on one
layer; so are release 1.3's. A check of the pin files against release 1.2's
found every pin on its track and every edge and layer in its order.

The sign-off's mutant row, tried again
--------------------------------------

The top's mutant check alone (``signoff run signoff/aegirine_cal.toml
--only mutants``, signoff 1.6d) on release 1.2's layout gave the same result
as in run 18: 23 of 30 caught, no survivor tried, "the design has a cell that
cannot be modelled, $mem_v2". The row stays a ``tool:`` row.

The channel
-----------

The channel was laid out once at its new outline with release 1.2's
settings: the final global route ends within capacity by the congestion
report and by the router's count, detailed routing ends with no violation,
and the flow reads setup +0.358 ns and hold +0.107 ns (fast corner) after
routing. Its final cell area is 520,476 um2 (release 1.2: 525,057), 66.0% of
the core.

The top
-------

Each attempt ran the top's flow to the final global route over the same
channel views; the overflow is the router's own count (tracks over on gcell
edges) and the congestion report's gcells over capacity, as CI's global-route
check reads them (both must be 0). Setup is the flow's figure after the
global-route repair.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Outline (vertical arm, spine, trunk strip, um)
     - Placement
     - Router: tracks / edges over
     - Report: gcells over
     - Setup (ns)
   * - A
     - 191.04, 189.00, 22.68
     - release 1.2's: density 0.68, routability-driven
     - 131 / 127
     - 45
     - +0.300
   * - B
     - 191.04, 189.00, 22.68
     - density 0.65
     - 165 / 163
     - 44
     - +0.345
   * - C
     - 191.04, 189.00, 22.68
     - even spread (``uniform``)
     - 41 / 40
     - 11
     - +0.257
   * - D
     - 191.04, 189.00, 22.68
     - even spread, not routability-driven
     - 228 / 220
     - 94
     - +0.140
   * - E
     - 191.04, 189.00, 22.68
     - even spread, routes aimed at 90% of capacity
     - 31 / 31
     - 12
     - +0.175
   * - F
     - 195.36, 185.22, 22.68
     - as E
     - 0 / 0
     - 12
     - +0.177
   * - G
     - 197.76, 185.22, 22.68
     - as E
     - 134 / 134
     - 53
     - +0.248
   * - H
     - 192.00, 189.00, 22.68
     - as E
     - 23 / 23
     - 15
     - +0.377
   * - I
     - 192.00, 189.00, 22.68
     - as E, with a guide box for each configuration bank
     - first global route stopped, over capacity
     - 8,724
     - not reached
   * - J
     - 192.00, 189.00, 26.46
     - as E
     - 3 / 3
     - 1
     - +0.382
   * - K
     - 192.00, 189.00, 26.46
     - as E, routes aimed at 85%
     - 4 / 4
     - 2
     - +0.331
   * - L
     - 192.00, 189.00, 26.46
     - as E, configuration registers not held at the channel pins
     - 163 / 151
     - 79
     - +0.037
   * - M
     - 197.28, 185.22, 26.46
     - as E
     - 148 / 145
     - 53
     - +0.229
   * - N
     - 192.00, 189.00, 26.46
     - as E, foot of the south arm at 30% density
     - 37 / 32
     - 19
     - -0.101
   * - O
     - 192.00, 189.00, 26.46
     - as E, foot at 50%
     - 186 / 144
     - 62
     - +0.357
   * - P
     - 192.00, 189.00, 26.46
     - as J, final global route with 100 rounds
     - 3 / 3
     - 1
     - +0.382
   * - T
     - 191.04, 189.00, 26.46
     - density 0.50, routes aimed at 90%
     - 2 / 2
     - 1
     - +0.155
   * - Q (taken)
     - 192.00, 189.00, 26.46
     - density 0.50, routes aimed at 90%
     - 0 / 0
     - 0
     - +0.211
   * - Q at 0.45
     - 192.00, 189.00, 26.46
     - density 0.45
     - 7 / 7
     - 3
     - +0.410
   * - Q at 0.55
     - 192.00, 189.00, 26.46
     - density 0.55
     - 92 / 92
     - 7
     - +0.176
   * - Q, routes at 100%
     - 192.00, 189.00, 26.46
     - density 0.50, the placer's default aim
     - 9 / 9
     - 1
     - +0.153

What each attempt showed:

- A, the sized outline with release 1.2's settings. The north arm went over
  capacity across its whole width at y 1600 to 1750 (vertical demand on
  Metal4 and TopMetal1: bank 1's active and shadow words, the north read
  data), just below an empty band under the FIFO's box, and the foot of the
  south arm (y 30 to 510) stayed empty (picture
  ``pictures/20-aegirine_cal-place-a.png``). Release 1.2's placement shows the
  same two empty areas over its larger cross. Global placement spreads the
  cells that it moves to the target density, and with routability on lets
  them swell to 0.99 where routes crowd, so the logic of the north arm was
  packed where it connects and the rest of the cross left to the later
  repairs. A lower target (B, 0.65) changed neither area.
- C and E, an even spread (the placer's ``uniform`` density, which it set at
  0.33 for the cells outside the guide boxes): the north arm cleared, and the
  overflow moved to the south arm at y 500 to 600 (picture
  ``pictures/20-aegirine_cal-place-c.png``). There, 633 nets crossed y 550,
  256 of them the banks' ``shadow_frequency`` words and 128 ``shadow_scale``
  words: the active words stand at the channels' configuration pins (y 567
  to 994, held beside the pins), and the spread sent their shadow words to
  the foot of the arm (y 91 to 374). Without routability (D) the spine
  overflowed as well.
- F, a wider vertical arm and a lower spine: no edge over by the router's
  count, but 12 gcells over in the report, all on Metal3 at x 1267 to 1274,
  the gcell column that holds the arm's east edge. The router counts
  capacity in gcells of 7.2 um from the origin, and there the arm's edge
  stood 2.88 um into its gcell, which left one track to the channels'
  Metal3 pins. G (197.76 um) and M (197.28 um) went over in the south arm
  again: the widths that keep the share within 61.5% to 62.5% and the edge
  well inside its gcell are 190.08 to 192.00 um
  (``scripts/size_outline.py`` lists them).
- H moved the vertical arm to 192.00 um (its east edge 6.72 um into its
  gcell, 61.9%). The rest of its overflow lay in the spine: the east
  capture SRAMs' pin edge and the gcells just above it (capacity 3 to 7 on
  Metal2). That edge stood 3.58 um into a gcell; the trunk strip of seven rows
  (J, 26.46 um) puts it 0.16 um in, and the pin gcells cleared. J left 3
  edges over, one at the east SRAMs' west end and two in the south arm at
  y 561 to 576, with the shadow words again at the foot.
- Holding the shadow words by the pins: a guide box for each bank (I) left
  the active registers to the placer too, since a register in a group is not
  held at its pin, and global routing stopped with 1,635 nets across the
  spine; leaving the configuration registers unheld (L) overflowed the west
  spine. A thin foot of the south arm (N, O) pushed cells into the trunk
  strip under the channels. More rounds of the final global route (P)
  changed nothing.
- Q: the cells that global placement moves at a density of 0.50, between the
  packed 0.68 and the even 0.33, with routes aimed at 90% of capacity. The
  foot of the south arm keeps a short empty stretch instead of the shadow
  words, and the north arm is not packed (picture
  ``pictures/20-aegirine_cal-place-q.png``). Both counts are 0. At 0.45 and
  0.55 7 and 92 edges stay over, and with the placer's default aim 9: the
  result is close to its limit, and the record says so. The next netlist
  change should be judged at global route again, with these neighbours.

Q was taken to the end of the flow. Its final global route has no overflow by
either count, detailed routing ends with 0 violations, and the flow reads
setup +0.273 ns and hold +0.100 ns (fast corner) on the final layout, with
71.5% of the cross in cells and SRAMs: 403,213 um2 of cells, 0.29% above
release 1.2's 402,057 um2. The shift round added 127 cells (release 1.2:
247). Run 21 signs these layouts off.

Before Q, three floorplans with well-founded differences had been judged
and had not closed: A (release 1.2's placement on the sized outline), E (an
even spread) and J (the arm moved onto the router's gcells and the trunk
strip set by the SRAMs' pin edge). The fourth, Q, closes.
