Run 12: ECO 1, a buffer on the core trunk's first leg
=====================================================

The first change after release 1.0. In release 1.0 the core root mux
(``u_clock_control.u_core_root_mux.u_cell``, an ``sg13g2_mux2_2``) drove the
trunk's first leg of about 300 um itself. ECO 1 puts one ``sg13g2_buf_16``
beside the mux to drive that leg, on the routed top of release 1.0, and
leaves everything else as it was. The reasoning for both modes on paper,
and what the timing then showed, is in the trunk plan (ECO 1: the first
leg).

What was run
------------

All in one working tree at commits 3b8b43a to a266f68, whose design, flow
and ECO-stage files are those of release 1.0 (b20195c); only the comment of
``flow/aegirine_cal/eco.tcl`` changed, and the stage's database came out the
same byte for byte.

#. ``make eco1 THREADS=8``: ``eco/trunk_first_leg.tcl`` read the top's
   ``build/aegirine_cal/final.odb`` (release 1.0, ``final.def`` sha256
   10603be8ce56, as in run 11) and wrote ``build/aegirine_cal-eco1/``. It took
   6 s, and the GDS merge 8 s. The same script run again into another folder
   gave the same DEF and netlist (same md5).
#. ``signoff run signoff/aegirine_cal-eco1.toml -j 8``: everything passed
   but ``levels``, since the channel's last sign-off report in the tree was
   an old failed one, and ``record``, since ``runs/signoff.csv`` had no row
   for the new configuration.
#. ``signoff run signoff/cal_channel.toml -j 8``: SIGNOFF PASS (30 passed).
#. ``signoff run signoff/aegirine_cal-eco1.toml -j 8 --record``: SIGNOFF PASS
   (31 passed; ``record`` not applicable, as it wrote the figures, committed
   in a266f68).
#. ``signoff run signoff/aegirine_cal.toml -j 8`` (release 1.0's top on the
   same checkout): SIGNOFF PASS (31 passed, ``record`` within 2% of run 10).
#. ``make flat-timing clock-targets trunk-plan`` on the ECO's sign-off run,
   and the same scripts on release 1.0's (``make clock-targets-1.0``, and
   flat timing with ``TOP_RUN=aegirine_cal``), both modes.
#. ``make handoff pin-tables``, ``make scan-shift``,
   ``make bench-4state-netlist`` and ``make equiv-aegirine_cal-eco1``.

::

    SIGNOFF PASS cal_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aegirine_cal-eco1: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS aegirine_cal: 31 passed; not applicable: frozen, rebuilt, faults
    PASS first leg: core_trunk_1 input slew 0.046 ns, later trunk buffers 0.039 to 0.053 ns (func, slow)
    func   slow  core    19417     2.931  0.416     0.111  PASS
    PASS lockup latches: 56, 0 borrowing at most 0.000 ns, worst slack onward 0.774 ns
    scan shift: 8 passed, 0 failed  (channel, release 1.0's top, the ECO's top)
    EQUIV aegirine_cal: exit 0  (the ECO's netlist against the RTL)
    36 passed, 0 failed  (handoff check of the top)

What the ECO changed
--------------------

From ``build/aegirine_cal-eco1/reports/changes.txt``, which the script
writes::

    cell added    fill   FILLER_2_105    sg13g2_fill_2      54.24  11.34 R0
    cell added    fill   FILLER_2_107    sg13g2_fill_1      55.20  11.34 R0
    cell added    fill   FILLER_2_97     sg13g2_fill_8      50.40  11.34 R0
    cell added    logic  core_trunk_0    sg13g2_buf_16      38.40  11.34 R0
    cell removed  fill   FILLER_2_104    sg13g2_fill_4      53.76  11.34 R0
    cell removed  fill   FILLER_2_72     sg13g2_fill_8      38.40  11.34 R0
    cell removed  fill   FILLER_2_80     sg13g2_fill_8      42.24  11.34 R0
    cell removed  fill   FILLER_2_88     sg13g2_fill_8      46.08  11.34 R0
    cell removed  fill   FILLER_2_96     sg13g2_fill_8      49.92  11.34 R0
    net rerouted _00580_
    net rerouted core_trunk_0_out

The buffer landed 0.15 um from where the script asked, in the row above the
mux. The repair on extracted wires that follows found nothing to do (0 cells
changed), and no cell of release 1.0 other than fill moved, was resized or
was removed; the script stops if one is. Sign-off's ``[frozen]`` check, with
the routed top of release 1.0 as its start and ports, logic, pins, pin
order, outline and placement kept, counted 1 cell added, 0 removed, 0
resized, 0 moved and 2 nets rerouted, and needed no ``except`` entry (it
leaves fill out of the placement comparison). The router's own count of
wires that changed is the two rerouted nets.

.. image:: pictures/12-leg-release-1.0.png

.. image:: pictures/12-leg-eco1.png

The root mux's corner before and after (``make eco1-pictures``, 28 to
100 um east, 0 to 24 um north, clock nets shown): ``core_trunk_0`` stands in
the row above the mux, and the wide trunk wire of the first leg now starts
at it. The whole top (``12-aegirine_cal-eco1-final.png``) looks as in run
10.

Before and after
----------------

Release 1.0 and the ECO's layout, each from its own sign-off run in this
tree, the project's scripts on those runs' netlists and parasitics. The full
trunk, port and enable tables are ``doc/trunk_eco1.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Slew at the first trunk buffer (``core_trunk_1``), slow
     - 0.181 ns
     - 0.046 ns (later trunk buffers 0.039 to 0.053 ns)
   * - Slew at the new buffer's input (``core_trunk_0``), slow
     - no such buffer
     - 0.080 ns
   * - Core insertion delay, func, slow / fast
     - 2.952 / 1.305 ns
     - 2.931 / 1.312 ns
   * - Core skew across registers and macros, func, slow
     - 0.416 ns
     - 0.416 ns
   * - Spread of the four channel port arrivals, func, slow
     - 0.111 ns
     - 0.111 ns
   * - Regional gate enables, both modes, three corners
     - setup at least +3.818 ns, hold at least +0.697 ns
     - the same, to the ps
   * - Worst setup, func / shift, slow (sign-off)
     - +0.376 / +0.315 ns
     - +0.377 / +0.315 ns
   * - Worst hold, func / shift, fast (sign-off)
     - +0.085 / +0.045 ns
     - +0.084 / +0.039 ns
   * - Flat timing, func: setup into / out of the channels, slow
     - +0.775 / +0.382 ns
     - +0.774 / +0.383 ns
   * - Flat timing, shift: setup, slow; hold, fast
     - +0.110 ns; +0.046 ns
     - +0.111 ns; +0.040 ns
   * - Lockup latches, least setup slack onward, func / shift
     - +0.775 / +17.411 ns, none borrowing
     - +0.774 / +17.413 ns, none borrowing
   * - Static IR drop, power (sign-off)
     - 0.603%, 256.09 mW
     - 0.603%, 256.12 mW
   * - ``[frozen]``: cells added, removed, resized, moved; nets rerouted
     - start
     - 1, 0, 0, 0; 2
   * - Router DRC, antenna nets, DRC deck, LVS
     - 0, 0, clean, clean
     - 0, 0, clean, clean
   * - Wire length, vias
     - 1,945,019 um, 189,445
     - 1,945,034 um, 189,447

The slow corner's core clock is 21 ps earlier and the fast corner's 7 ps
later, as worked out: the buffer costs a stage, and the mux no longer drives
the long leg, which only mattered at the slow corner. Both move every core
sink alike, so skew, port spread and enables stand still. In shift mode the
core tree moves by the same against the ``hclk`` and ``seq`` trees; the one
figure that felt it is the hold of the FIFO's write pointer into its
synchronizer (``seq`` to ``core``), 6 ps less at the fast corner and still
positive, so the trees were not balanced again. Flat timing in shift mode
was run here for the first time, on both layouts, since ``make
flat-timing`` now covers both modes. Its worst setup (+0.110 ns) is the
reset port's one-period bound into a channel's flops, tighter than sign-off's
+0.951 ns, which times the channel through its model.

Checks seen to fail
-------------------

- The clock-target script's first-leg target, judging release 1.0's layout
  (``FIRST_LEG`` unset): ``FAIL first leg: core_trunk_1 input slew 0.181 ns,
  later trunk buffers 0.039 to 0.053 ns``, exit 1. ``make trunk-plan``
  therefore reads release 1.0 with ``FIRST_LEG=report``.
- ``scripts/check_route.sh`` on a copy of the ECO's log with 3 router
  violations and a fast-corner hold of -0.012 ns: both lines FAIL, exit 1.
- ``scripts/trunk_compare.py`` on empty figure files: stops with "no
  figures", exit 1.
- The four-state reset run on the ECO's netlist first judged ``scan_out``
  too, and failed: ``scan_out[2]`` stayed unknown from 4.18 us on. In a
  netlist, ``scan_out[2]`` in functional mode is the last flop of chain 2,
  ``u_ch3/u_lms.u_reference_sine.minus_sine[8]``, a reset flop that then
  takes functional data which need not be known; the RTL ties ``scan_out``
  low. The netlist run now leaves ``scan_out`` out (``+netlist``), and judges
  every other output: 2,000 corrected words, 0 errors.

Also run
--------

- The stricter antenna deck of the sign-off help (diodes counted only where
  they join the gate's own net below the checked layer), outside the
  project, on the ECO's merged GDS, channels included: no marker in any of
  its 31 categories, as on release 1.0 in run 11.
- CI (``.ci/run``) on a clean clone of 2abb16b with no ``HOME``: 13 passed,
  0 failed, in about 10 minutes; its three final DEFs (channel, release 1.0's
  top, the ECO's top) equal this tree's byte for byte.

Not run here
------------

``signoff run --release`` on the three configurations and ``make signoff``
from a clean checkout; both belong to the release run of 1.1.
