Run 26: the channel's clock power and the top's global route (toward release 1.5)
=================================================================================

Run 25 left two targets of release 1.5 missed on its final layouts: the
block's power in the sustained workload (156.72 mW against the goal of
155.6 mW) and the top's final global route (7 gcells of the congestion
report and 20 gcell edges by the router's count over capacity at its
setting). This run finds the cause of the first, changes the channel's
placement and the top's placement density for both, and records the new
layouts with ``signoff run --record``. Nothing of the RTL, the
constraints, the outlines, the pins or the trees' plan changes.

Commits, in order: 4a1914f (tools: the option that prices power), beef5b1
(flow), 8dacb58 (``signoff/pending``), then this record.

Where the channel's power went
------------------------------

The sign-off's power check writes each instance's power
(``power/instances.tsv``). Release 1.4's layout was checked again with
``signoff run --only power`` from a checkout of 8714eb4 (34.56 mW, as
recorded), and both layouts' instances were summed by kind, in mW:

.. list-table::
   :header-rows: 1

   * - Kind (instances in run 25)
     - Release 1.4
     - Run 25
     - Run 26
   * - Scan flops, ``sdfrbpq_1`` (4,117)
     - 16.405
     - 16.236
     - 16.286
   * - Clock tree buffers (822)
     - 5.919 (761)
     - 6.418
     - 5.979 (768)
   * - Logic (21,933)
     - 8.328
     - 8.455
     - 8.380
   * - Repair buffers (2,126)
     - 1.530 (3,506)
     - 1.492
     - 1.594 (2,283)
   * - Scan flops, ``sdfrbpq_2`` (71)
     - 0.288 (46)
     - 0.448
     - 0.447 (68)
   * - SRAMs, clock gates, port buffers, hold buffers
     - 2.092
     - 2.090
     - 2.076
   * - Scan-enable and reset trees (614 and 584)
     - none
     - 0.002
     - 0.002
   * - The channel
     - 34.56
     - 35.14
     - 34.76

Most of run 25's rise is in the clock tree: 61 more buffers (670 leaves
against 616, nine more ``buf_16``) for the same 4,192 clock pins. The
tree builder's leaves held eight registers in 305 clusters in release 1.4
and in 151 in run 25; the trees' leaf buffers, placed among the registers
they feed, had spread the registers that the clock tree then gathered.

Power in the price
------------------

The router can weigh power against area in placement, the clock tree and
the repairs, with the registers' clock pins priced by their clock, so that
placement lines registers up for their clock (its option is in
``tools/tools.mk``, ``POWER_PRICE_OPTIONS``; a level asks for it with
``power_priced`` in its setup). On the channel:

- Priced alone: the tree took 816 buffers and 90,600 um of clock wire
  (99,700 um in run 25), and the channel 34.10 mW at sign-off (``--only
  power``); flow setup +0.256 ns. Its final global route left one gcell of
  the table read data one track over (18 of 17), with the router's count
  at one edge.
- Priced, with routability-driven placement aimed at 85% as at the top:
  the route has no gcell or edge over, the tree 768 buffers and 93,100 um,
  and the channel 34.76 mW (flow setup +0.254 ns, hold +0.086 ns). Kept.
  Routability at the placer's default aim changed nothing (the same tree
  and the same overflow).

Priced at the top as well (at density 0.50), the top's final global route
went from 23 to 45 edges over, so the top is not priced. The top's own
cells draw 15.57 mW on the kept layout (run 25: 16.15 mW), 0.51 mW less in
its clock tree.

The top's global route
----------------------

Final global route of the top, gcells over capacity in the congestion
report / gcell edges over by the router's count (``tools/router_overflow.sh``),
each row with the channel named:

.. list-table::
   :header-rows: 1

   * - Channel
     - 0.45
     - 0.50
     - 0.55
     - 0.60
   * - Run 25's (final layouts of run 25)
     - 2 / 5
     - 7 / 20
     - 1 / 3
     - not run
   * - Priced alone
     - 0 / 4
     - 5 / 23
     - 1 / 1
     - not run
   * - Priced, routability aimed at 85% (kept)
     - 3 / 16
     - 8 / 16
     - 0 / 0
     - 8 / 100

The gcells over lie where they lay in run 25: the strip over the east
capture SRAMs (x 1519 to 1605 um, y 1188 to 1252 um), and the south arm's
east side beside ``u_ch3``'s pins (x 1224 to 1252 um, y 648 to 662 um).
The strip is 70 um high between the SRAMs' pin edge and ``u_ch2``, and it
carries all 128 bits of the DDS output words from the channels' pins to
the output pins on the die's east edge, as well as the residual words of
``u_ch2`` and ``u_ch3`` to their capture logic and the capture SRAMs' nets:
244 nets cross the column at x 1519 um near the strip in run 26, and 244 did
in release 1.4. The SRAMs block Metal1 to Metal4, so the gcells over them
carry horizontal wires on Metal5 and TopMetal2 only, and nets that end in
the strip can leave it only at the SRAMs' ends: the global routes over the
SRAMs at x 1522 um hold 1 to 4 Metal5 wires a gcell, against 7 to 14 in the
strip.

The kept density is 0.55, the only one of the four at which the final
global route closes; timing at global route is +0.222 ns (0.50: +0.353
ns), and the final layout's flow setup +0.289 ns, hold +0.100 ns. The
closure is narrow: 0.50 leaves 16 edges over and 0.60 leaves 100.

Record
------

Both final layouts were signed off with ``--record`` at beef5b1's flow
(commit 8dacb58 lists neither miss), one whole run at a time, which wrote
``runs/signoff.csv``::

    SIGNOFF PASS cal_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN aegirine_cal (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
            pass power_mw: 154.62 (at most 155.6)

Channel: setup +0.327 ns, hold +0.095 ns (run 25: +0.314 and +0.075 ns),
cell area 522,908 um2 (+0.38% on release 1.4's 520,920), wire 1,656,710 um,
34.76 mW. Top: setup +0.296 ns, hold +0.079 ns (run 25: +0.479 and +0.081
ns), cell area 405,388 um2 (+0.59% on 403,000), wire 1,842,780 um, 154.62
mW in all, 0.98 mW under the goal. The mutant row is the ``tool:`` row,
tried again with the same result (23 of 30, none tried for equivalence).
DRC ended 1,561 s into the channel's run and 1,277 s into the top's, from
their logs.

The scan-enable trees are those of run 25 (614 and 656 buffers, the same
levels), and the flow's switch check on the new layouts (``make modes``)::

    cal_channel slow: setup +26.896 ns, latest 1.997 ns; hold +1.334 ns, earliest 0.872 ns; slew 0.540 ns; limits 0
    cal_channel fast: setup +28.664 ns, latest 0.809 ns; hold +0.742 ns, earliest 0.365 ns
    aegirine_cal slow: setup +26.880 ns, latest 2.982 ns; hold +1.655 ns, earliest 1.844 ns; slew 0.424 ns; limits 0
                       channel pins 1.070 to 1.210 ns
    aegirine_cal fast: setup +29.691 ns, latest 1.270 ns; hold +0.642 ns, earliest 0.793 ns
                       channel pins 0.465 to 0.542 ns (window 0.4 to 2.0 ns)

Pictures: ``pictures/26-cal_channel-scan-en.png`` and
``pictures/26-aegirine_cal-scan-en.png``, the final layouts with the
scan-enable tree's buffers and its nets above the first level drawn
(``make pictures``).

The release run of 1.5 follows as run 27.
