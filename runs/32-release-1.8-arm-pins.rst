Run 32: channel arm pins spread over the side
=============================================

Release 1.7 left the top's final global route over capacity at the kept
density (15 Metal4 edges) and at all four densities of
``make route-densities`` (87, 8, 15 and 5 edges), all in the vertical arms
beside the channels' configuration pins (run 30). This run finds the cause
in the room that the banks have beside their pins, moves the channels' arm
pins, and signs both levels off on the new layouts.

Cause
-----

Counted on release 1.7's global route, 400 nets run across the south arm
from below y 610 um to above 680 um, 279 of them shadow words of the gated
banks. The two banks of the arm, their read-back and the rest of the arm's
logic fill the pin stretch (y 606 to 988 um) to 86% of its area, so global
placement puts some 400 shadow registers below it (y 300 to 606 um), while
the arm below y 300 um holds almost no cells. The gcells over capacity
stand in the columns of the two TopMetal1 straps that run up the arm (x
1151.4 and 1227.0 um), whose capacity the congestion report gives as 22
tracks against 27 beside them.

Tried, each judged at global route at the four densities:

.. list-table::
   :header-rows: 1

   * - Change
     - Router edges over at 0.45 / 0.50 / 0.55 / 0.60
     - Kept
   * - None (release 1.7)
     - 87 / 8 / 15 / 5
     -
   * - Rail stacks of one cut column instead of two at the top
     - 9 / 14 / 15 / 0; the strap columns' capacity stays at 22
     - no
   * - Arm pins stretched from 600 to 975 um below the inner corner, each
       bus at its old pitch and the gaps between buses widened
     - 14 / 0 / 0 / 0, the 14 in the west strip over the inner west SRAM
     - replaced
   * - The same, and the west strip's entry without rail stacks, like the
       east one
     - 1 / 0 / 0 / 0
     - replaced
   * - Arm pins stretched by one factor, every space alike, and the west
       strip's entry without rail stacks
     - 0 / 0 / 0 / 0
     - yes

The first stretch gave the configuration pins 1.54 times their span and
left a 233 um stretch without pins between the frequency pins and the scan
pins; stretched by one factor, they span 1.69 times as much (y 332 to 979 um
in the south arm, against 607 to 988). On the kept layout's global route,
144 nets run across the south arm from below y 610 um to above 680 um, 43 of
them shadow words. The 14 edges of the first stretch stood in the west
strip, in the column of the TopMetal1 strap at x 773.4 um, where the east
strip's entry had stood in run 28; the west entry's rails now draw from the
straps at x 697.8 and 849.0 um. Whether the kept pins still need that rule
was not run.

Congestion of the kept layout's final global route over the south arm, by
``scripts/route_usage.py --png`` over x 1060 to 1296 um and y 26 to 1062 um
(yellow above 90%, red over capacity; run 30's picture covered the same
arm):

.. image:: pictures/32-aegirine_cal-grt-south.png

Flow
----

The channel's flow (same netlist, new pins) reads setup +0.360 ns and hold
+0.103 ns at the fast corner; the top's final global route has no overflow
and sets +0.195 ns of setup at global route (release 1.7: +0.152 ns), and
its final layout reads +0.254 ns and +0.103 ns. ``make route-densities``::

    PASS density 0.45: router 0 edges (0 tracks) over, report 0 gcells (0 tracks) over, setup at global route 0.331 ns, on the tracks, 28 s
    PASS density 0.50: router 0 edges (0 tracks) over, report 0 gcells (0 tracks) over, setup at global route 0.316 ns, on the tracks, 32 s
    PASS density 0.55: router 0 edges (0 tracks) over, report 0 gcells (0 tracks) over, setup at global route 0.195 ns, on the tracks, 32 s
    PASS density 0.60: router 0 edges (0 tracks) over, report 0 gcells (0 tracks) over, setup at global route 0.296 ns, on the tracks, 31 s

Both rows of ``signoff/pending`` for the global route are gone.

Sign-off
--------

Both levels ran with ``--record``, since both layouts are new, and
``runs/signoff.csv`` now holds their figures::

    SIGNOFF PASS cal_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN aegirine_cal (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top's mutant row is the ``tool:`` row, tried again here (signoff 1.6d,
also on its own before the layout change): 23 of 30 caught, and the prover
again maps none of the memories written through clock gates of their own
("write clock 1 is incompatible with other clocks").

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (run 31)
     - This run
   * - Channel setup / hold (sign-off)
     - +0.327 / +0.095 ns
     - +0.429 / +0.100 ns
   * - Top setup func / shift / capture (slow)
     - +0.289 / +1.668 / +17.044 ns
     - +0.290 / +1.275 / +17.084 ns
   * - Top hold func / shift / capture (fast)
     - +0.098 / +0.070 / +0.070 ns
     - +0.091 / +0.084 / +0.084 ns
   * - Power in the workload (block, channel)
     - 154.57 mW, 34.76 mW
     - 154.90 mW, 34.82 mW
   * - Cell area, channel and top
     - 522,908 and 406,433 um2
     - 522,368 and 402,296 um2
   * - Wire, channel and top
     - 1,656,710 and 1,893,533 um
     - 1,684,845 and 1,759,051 um
   * - Static drop, channel and top
     - 0.21% and 0.43%
     - 0.19% and 0.45%
   * - DRC time in sign-off, channel and top
     - 377 and 724 s
     - 860 and 594 s

The block keeps 0.70 mW of its 155.6 mW goal. The top's cell area is 0.76%
under release 1.5's 405,388 um2.

The project's scripts
---------------------

- Flat timing: func setup +0.263 ns (into the channels; out of them +0.359
  ns) and hold +0.091 ns; shift +0.298 and +0.086 ns; capture +17.057 and
  +0.086 ns; no lockup latch borrows. The worst func setup is now a scan
  path, from lockup latch ``scan_lockup_6_6`` at the centre to ``u_ch3``'s
  scan input, whose pin moved with the arm pins to 62 to 119 um above the
  channel's far corner. The switch of ``scan_en``: setup +27.033 ns, latest
  endpoint 3.320 ns after the port (release 1.7: 3.127 ns, limit 6.0 ns),
  hold +1.714 ns slow and +0.695 ns fast.
- Clock targets: core insertion 3.199 ns, skew 0.300 ns, channel clock
  pins 0.030 ns apart; first leg's slew 0.043 ns against 0.039 to 0.049 ns.
- Mutant stand-in passes (28 of 30, 19 of 20 in control); scan shift passes
  on the 8 chains of each level (4,188 and 21,119 scan flops); the
  four-state runs, ``make bench-resets`` and ``make bench-bounds`` pass with
  the figures of run 30.

Floorplan check and review
--------------------------

``make floorplan-check`` failed on the channel with the new pins::

    FAIL pins/sides: 56 misplaced {cfg_frequency[0] (right, Metal3, 1081.6 305.3)} ...

Its rule held every channel pin within 60% of the side's length of the
inner corner, the plan's "near the inner corner", and 56 of the arm-side
pins now lie beyond that. The pins' move changes the plan, so the change
was reviewed against the requirements and the plan alone
(``doc/design_review.rst``, rows R25 to R27). The check now holds each side
to the plan's own band: the spine side's pins within 240 um of the corner
and the arm side's from 60 to 975 um below it. It passes on both levels'
floorplans and final layouts, and fails on copies of the channel's final
DEF with one north pin moved to 281 um from the corner or one arm pin to
996 um below it::

    FAIL pins/sides: 1 misplaced {adc_sample[0] (top, Metal2, 800.2 1035.4)}
    FAIL pins/sides: 1 misplaced {cfg_frequency[0] (right, Metal3, 1081.6 40.0)}

The review's third row gave ``scan_in`` its 24.0 ns in the channel's shift
constraints too; the channel's flow repaired nothing for it (its final DEF
is unchanged) and its sign-off timing in shift reads setup +14.056 ns with
the new budget (``--only timing``, against +29.392 ns before).

Not run here: the gate checks, the power table by bank and the hand-off;
the release run (run 33) makes the hand-off's tables.

.. image:: pictures/32-aegirine_cal-final.png
