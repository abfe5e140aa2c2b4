Run 28: the east arm planned for its wires (toward release 1.6)
===============================================================

Release 1.5's top routed without overflow at one placement density alone:
its final global route left 16, 0 and 100 gcell edges over capacity at
densities 0.50, 0.55 and 0.60, and 16 at 0.45 (run 26). This run counts the
wires of the east arm against its tracks, writes the count into the plan
(``doc/plan.rst``, East arm wiring), changes the top's floorplan where the
count says, checks every change at global route at the four densities, and
records the kept layout with ``signoff run --record``. The RTL, the
testbench, the outlines, the channel's layout, the constraints, the pins,
the test controller's protocol and the sign-off's power settings are release
1.5's.

Commits, in order: ebe3f0d (tools: the overflow reader names the router's
closer tracks), 41c6ca6 (``make route-densities`` and
``scripts/route_usage.py``), a726446 (flow), 117d377 (``signoff/pending``),
then this record with the plan.

The four-density target
-----------------------

``make route-densities`` reruns the top's placement, clock tree, shift-mode
repair and global route from the kept floorplan at densities 0.45, 0.50,
0.55 and 0.60, with every other setting of the flow, in
``build/densities/DENSITY``; each density's line gives the router's gcell
edges over capacity, the congestion report's gcells over,
setup at global route, whether the final route took the closer upper-layer
tracks that the router gives an overfull die, and the
busiest gcell edge of the east and south arms on each layer. It fails if any
density is over capacity. On release 1.5's floorplan it failed::

    FAIL density 0.45: router 16 edges (16 tracks) over, report 3 gcells (3 tracks) over, setup at global route 0.369 ns, 103 s
    FAIL density 0.50: router 16 edges (16 tracks) over, report 8 gcells (8 tracks) over, setup at global route 0.300 ns, 97 s
    PASS density 0.55: router 0 edges (0 tracks) over, report 0 gcells (0 tracks) over, setup at global route 0.222 ns, 100 s
    FAIL density 0.60: router 100 edges (100 tracks) over, report 8 gcells (9 tracks) over, setup at global route 0.227 ns, 105 s
    make: *** [flow/densities.mk:14: route-densities] Error 1

(that first version of the line did not yet name the closer tracks; the
route at 0.45 took them). The figures at 0.45, 0.50 and 0.60 are run 26's,
and 0.55 repeats release 1.5's kept route: the runs repeat at 3 threads what
8 threads made.

On the kept floorplan::

    PASS density 0.45: router 0 edges (0 tracks) over, report 0 gcells (0 tracks) over, setup at global route 0.233 ns, closer upper-layer tracks used, 101 s
    FAIL density 0.50: router 5 edges (6 tracks) over, report 2 gcells (2 tracks) over, setup at global route 0.446 ns, on the tracks, 98 s
    PASS density 0.55: router 0 edges (0 tracks) over, report 0 gcells (0 tracks) over, setup at global route 0.037 ns, on the tracks, 96 s
    FAIL density 0.60: router 4 edges (4 tracks) over, report 0 gcells (0 tracks) over, setup at global route 0.299 ns, on the tracks, 101 s

All gcells over capacity at 0.50 and 0.60 lie in the vertical arms, on
Metal4: at 0.50 x 1144 to 1238 um, y 576 to 605 um (the foot of the
configuration pins of ``u_ch0`` and ``u_ch3``), at 0.60 the same stretch and
x 1094 to 1102 um, y 1454 to 1462 um in the north arm. The east arm is
within capacity at all four. Setup at global route at 0.55 is read after
the stage's repair on global routes; the routed layout reads +0.297 ns.

The target is missed, and ``signoff/pending`` lists it (``route-densities``)
with what limits it (below).

Counts in the east arm
----------------------

``scripts/route_usage.py`` reads the router's global routes (written by
``write_global_route_segments`` from the saved stage) and estimates each
gcell edge's capacity from the tracks, the macros' obstructions and pins, the
supply straps and the supply vias' pads, less the layer's adjustment. Its
totals before adjustment come within 0.4% of the router's on Metal3 and
Metal5 and 1.5% on Metal2 and Metal4 (TopMetal1 is 66% over the router's,
which counts that layer's wide wires differently). It is an estimate: at the
kept density it finds one Metal3 edge of the strip at 14 against 13 where
the router's count, which decides, finds none.

Nets against tracks across the strip, release 1.5's final global route
(run 27's layout, density 0.55) and the kept one (``build/densities/0.55``,
the same route as the flow's), nets / tracks on Metal3, Metal5 and
TopMetal2:

.. list-table::
   :header-rows: 1

   * - Column
     - Release 1.5
     - Run 28
   * - x 1522 um, strip entry
     - 239 nets: 114/137, 121/147, 4/5
     - 247 nets: 116/137, 130/147, 2/14
   * - x 1522 um, over the first SRAM (Metal5, TopMetal2)
     - 51 nets: 47/186, 4/9
     - 47 nets: 39/186, 8/23
   * - x 1605 um, strip, in the column of a TopMetal1 strap
     - 235 nets: 116/128, 114/121, 5/5
     - 240 nets: 114/137, 122/147, 4/14
   * - x 2000 um, strip middle
     - 211 nets: 103/137, 105/147, 3/5
     - 209 nets: 97/137, 108/147, 4/14
   * - x 2300 um, strip east end
     - 160 nets: 71/137, 89/147, 0/5
     - 159 nets: 71/137, 86/147, 2/14

By group at the entry (release 1.5; run 28 in brackets): DDS words 129
(131), capture logic and SRAM nets 36 (30), residual words 33 (41), read-back
and other logic 23 (27), clock, reset, ``scan_en`` and scan 16 (17), banks 2
(2). The plan's counts are those of release 1.5.

Router usage in the east arm (x 1273.92 to 2355.84 um, y 1062.18 to 1251.18
um), summed over its gcell edges by layer, and its busiest gcell edge on
each layer by the estimate (usage/capacity at the place given):

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.5, usage
     - busiest
     - Run 28, usage
     - busiest
   * - Metal2
     - 4,875
     - 10/12 at (1515.6, 1184.4)
     - 4,941
     - 10/11 at (1515.6, 1177.2)
   * - Metal3
     - 17,290
     - 14/14 at (1357.2, 1076.4)
     - 17,654
     - 14/13 at (1825.2, 1213.2)
   * - Metal4
     - 4,972
     - 11/11 at (1515.6, 1177.2)
     - 4,850
     - 11/11 at (1515.6, 1177.2)
   * - Metal5
     - 22,286
     - 13/12 at (2127.6, 1213.2)
     - 21,883
     - 15/15 at (1515.6, 1184.4)
   * - TopMetal1
     - 545
     - 1/1 at (1760.4, 1148.4)
     - 527
     - 1/2 at (1609.2, 1141.2)
   * - TopMetal2
     - 1,058
     - 1/1 at (1278.0, 1069.2)
     - 1,246
     - 1/1 at (1782.0, 1170.0)

Pictures of the global route's congestion over the east arm (x 1274 to 2356
um, y 1030 to 1290 um, 4 pixels a gcell; each gcell in the colour of its
busier direction, usage over capacity summed over that direction's layers,
as the congestion report counts: blue idle, green, yellow from 90%, red at
capacity, magenta over; the strips of blue at top and bottom are the
channels): ``pictures/28-aegirine_cal-grt-east-release-1.5.png`` and
``pictures/28-aegirine_cal-grt-east.png``, drawn by
``scripts/route_usage.py --png`` from the two routes above. In release 1.5
the strip's hot gcells stand in columns, at the TopMetal1 straps; in run 28
they are fewer and none is over.

Floorplans tried
----------------

Each at the four densities, gcell edges over capacity by the router's count
(0.45 / 0.50 / 0.55 / 0.60). The first row is release 1.5; every later row
has the top metals without adjustment, the second row's change:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Edges over
     - Why tried, and what it showed
   * - Release 1.5
     - 16 / 16 / 0 / 100
     -
   * - TopMetal1 and TopMetal2 without layer adjustment (kept)
     - 0 / 6 / 2 / 4
     - their 3.2 and 1.8 tracks a gcell had been rounded down to 2 and 1
   * - A lane of 35 um over the strip kept clear of cells
     - 18 / 62 / 1 / 4
     - wires alone in the upper half; the capture logic packed into the
       lower half overflowed there
   * - TopMetal2 straps taken off the spine
     - 1 / 3 / 1 / 2
     - 9 more TopMetal2 tracks in the strip; closes at no density
   * - The same, with the east SRAMs flush with the east edge
     - 13 / 27 / 5 / 31
     - 4.32 um more entry, no track gained
   * - DDS words held to Metal5 to TopMetal2
     - 5 / 7 / 2 / 64
     - Metal3 left to the rest; Metal5 crowded
   * - Each bank in a guide box of 96 um beside its pins, filled to 72%
     - 0 (940 gcells of the report) / 1,079 / 1,644 / 1,160
     - the arms' other logic pushed out of the bank stretches
   * - Rail stacks left out under the straps over the strip's first 122 um,
       their pads left in place
     - 3 / 1 / 0 / 0
     - the grid check found the pads unconnected (``VDD is not in one
       piece``)
   * - The same over 272 um (four straps)
     - 0 / 1 / 0 / 4
     - twice the rails without stacks
   * - The same over 122 um, with the TopMetal2 straps off the spine
     - 2 / 7 / 1 / 7
     -
   * - Rail stacks of one cut column everywhere
     - 1 / 7 / 0 / 10
     - narrower pads
   * - Rail stacks and their pads left out over the strip's first 122 um
       (kept)
     - 0 / 5 / 0 / 4
     - the grid is in one piece; the east arm is within capacity at all four

The rows with the entry's stacks left out differ by the 18 pads of one
version, and their counts in the vertical arms differ by a few edges either
way: the arms' bank stretches run close to capacity at every density, and
the placement's draw decides where the last edges fall. The east arm's
strip, which took 6 to 16 edges at 0.45 and 0.50 in release 1.5, took none
in any of the three entry rows.

What limits the vertical arms
-----------------------------

Across the south arm at y 620 um, at density 0.50, 603 nets ask for
vertical tracks: Metal2 251 of 321, Metal4 330 of 346, TopMetal1 26 of 76.
The banks of ``u_ch0`` and ``u_ch3`` take 216 and 221 of them. In the band
from y 560 to 680 um the gcell columns of the arm run 75 to 92% full on
Metal2 and Metal4 together, 86% on average (62% below it, 67% above; at 0.55
the band averages 76%). Each channel has
250 configuration pins on its arm side, at 1.25 um, each driven by a bank
register with its shadow register held beside it; the two banks of the arm
put 2 x 30,400 um2 of registers beside 382 um of pins, where the arm offers
73,300 um2, so they reach below their pins and their wires come back up
through the band. The router's own routability report
(``tools/README.rst``) named the same
stretches, and the north arm's banks of ``u_ch1`` and ``u_ch2`` at y 1392
to 1666 um. A wider arm, the channels' pins spread further, or smaller banks
would remove it; this release holds the outline, the channel's layout and
the RTL.

Kept density
------------

The kept floorplan closes at 0.45 and 0.55. Both went to final layouts at 8
threads: setup +0.297 ns on the routed layout at 0.55 against +0.108 ns at
0.45 (+0.290 and +0.285 ns after the rounds on the routed layout), hold
+0.101 and +0.115 ns at the fast corner, no router violation; at 0.45 the
global route closes only on the router's closer tracks. The density stays at
0.55, for timing.

Record
------

The top's final layout (``build/aegirine_cal/final.def``, md5
``ad475984...``, the same at every rebuild of a726446 at 8 threads) was
signed off with ``--record`` at 117d377, which wrote its figures to
``runs/signoff.csv``::

    SIGNOFF OPEN aegirine_cal (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The mutant row is the ``tool:`` row, tried again with the same result (23 of
30, none tried for equivalence). Against release 1.5 (run 26's record of the
layout of run 27):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Run 28
   * - Power in the sustained workload (goal 155.6 mW)
     - 154.62 mW
     - 154.69 mW
   * - Static drop at the top (limit 1%)
     - 0.42%
     - 0.49%
   * - Setup / hold at sign-off
     - +0.296 / +0.079 ns
     - +0.334 / +0.074 ns
   * - Cell area (at most 1% above 405,388 um2)
     - 405,388 um2
     - 403,370 um2 (-0.50%)
   * - Wire
     - 1,842,780 um
     - 1,830,850 um
   * - Cells without fill (channels and SRAMs as one each)
     - 16,235
     - 16,225
   * - DRC, from the sign-off log
     - 1,277 s
     - 1,448 s

The channel's layout is release 1.5's, byte for byte (md5 ``84843066...``),
and its record of run 26 stands; the release run signs it again. A clean
checkout of 5fc1375 rebuilt both final DEFs of release 1.5 byte for byte at
8 threads in this run (``67552091...`` and ``84843066...``).

Pictures: ``pictures/28-aegirine_cal-final.png`` (the final layout),
``pictures/28-aegirine_cal-scan-en.png`` (with the scan-enable tree) and
``pictures/28-aegirine_cal-east-arm.png`` (the east arm, x 1274 to 2356 um,
y 1030 to 1290 um, with its cells and clock nets), by ``make pictures`` and
``scripts/layout_picture.tcl``.
