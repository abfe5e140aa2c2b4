Run 21: release 1.3, sign-off of the new outlines
=================================================

The layouts of run 20 (the channel at 1081.92 x 1035.72 um, the top at
2355.84 x 2286.90 um, attempt Q) were signed off in the working tree at
commit 4c61d83, whose flow inputs equal 417fb6a's, on layouts that the flow
built at 8 threads. ``signoff run`` wrote the record of both levels
(``--record``, which a release run cannot do: ``runs/signoff.csv`` holds the
figures that every later run of these layouts is held to within 2%). The
project's own checks then ran on the same layouts.

A first run of the channel with ``--release`` passed 29 checks and failed
only ``record``, against release 1.2's figures: core area 1,088,531 um2
(recorded 1,140,942), die area 1,120,566 um2 (1,173,732) and power 34.562 mW
(35.751). The new outline moves the first two by design and the third by
4%, so the record was written again; run 22, the release run, compares with
it.

Sign-off verdicts::

    SIGNOFF PASS cal_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN aegirine_cal (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top is open only on its mutant draw, the ``tool:`` row of
``signoff/pending`` (23 of 30 caught, as in runs 18 and 19, with no survivor
tried by the prover). Release 1.2's ``floorplan-check`` row is gone: the
check passes at both levels (run 20).

Figures
-------

From the two sign-off runs' ``report.json`` and logs, flat timing and the
clock targets on their netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``cal_channel``
     - ``aegirine_cal``
     - Release 1.2 (run 19)
   * - Setup, slow corner, func / shift
     - at least +0.20 ns
     - +0.306 / +28.317 ns
     - +0.320 / +1.170 ns
     - +0.298; +0.435 / +2.159 ns
   * - Hold, fast corner, func / shift
     - no lower than +0.039 ns
     - +0.103 / +0.103 ns
     - +0.097 / +0.067 ns
     - +0.097; +0.092 / +0.085 ns
   * - Flat timing, func
     - no negative slack
     - (whole block)
     - setup +0.305 ns (into the channels +0.324, out +0.321), hold +0.097 ns (into +0.246, out +0.224)
     - setup +0.298, hold +0.085 ns
   * - Flat timing, shift
     - no negative slack
     - (whole block)
     - setup +0.075 ns, hold +0.076 ns; 56 lockup latches, none borrowing
     - setup +0.938, hold +0.083 ns
   * - Core insertion, skew, channel clock ports (flat, func, slow)
     - 5.1, 0.7, 0.3 ns
     - (whole block)
     - 3.266, 0.415, 0.029 ns
     - 3.489, 0.508, 0.079 ns
   * - Regional gate enables (five gates, two modes, three corners)
     - met, no exception
     - (whole block)
     - setup at least +3.337 ns, hold at least +0.791 ns
     - +3.326, +0.916 ns
   * - First leg of the trunk
     - no slower than the later trunk buffers
     - (whole block)
     - 0.044 ns at ``core_trunk_1`` against 0.039 to 0.054 ns
     - 0.045 against 0.039 to 0.051 ns
   * - Static IR drop
     - 2% (channel), 1% (top)
     - 0.22% (2.70 mV)
     - 0.47% (5.66 mV)
     - 0.22%, 0.56%
   * - Power, sustained workload
     - at most 161.5 mW for the block
     - 34.56 mW
     - 154.08 mW with the four channels
     - 35.75, 158.27 mW
   * - Cell area
     - at most 1% above release 1.2
     - 520,920 um2 (-0.79%)
     - 403,000 um2 (+0.23%)
     - 525,057, 402,057 um2
   * - Die area
     - falls
     - 1,120,566 um2
     - 5,387,570 um2
     - 1,173,732, 5,688,135 um2
   * - Global route
     - no overflow
     - 0 (report and router)
     - 0 (report and router)
     - 0
   * - Router DRC, DRC deck, LVS
     - clean
     - 0, clean, clean
     - 0, clean, clean
     - clean
   * - DRC check's time
     -
     - 839 s
     - 688 s
     - 607 s (top)
   * - Coverage, lines / branches
     - 90%
     - 99.73% / 99.55%
     - 99.37% / 98.76%
     - the same
   * - Mutants, all / control
     - 85% / 70%
     - 29 / 30, 18 / 20
     - 23 / 30 (open, ``tool:``), 18 / 20
     - the same

Power falls by 4.18 mW for the block. Each channel's clock power fell from
7.15 to 6.11 mW on the shorter outline, and the top's own logic rose by
0.57 mW (0.54 mW of it clock), with its trees and buffers placed anew in the
smaller cross (``doc/power_table.rst``, generated from these runs and run
19's).

The worst paths, drawn on the final layouts
(``pictures/21-LEVEL-worst-setup.png`` and ``-worst-hold.png``):

- Channel setup, +0.306 ns: ``u_cmac.c_1[17]`` to ``u_cmac.bc_2[28]``,
  31 cells within 253 x 161 um, the cmac's multiply, as in release 1.2.
- Channel hold, +0.103 ns at the fast corner: ``cfg_frequency[54]`` to
  ``frequency[54]``, from the port into the register that takes the
  frequency at a channel's start.
- Top setup, +0.320 ns: from ``u_ch0`` to the lockup latch
  ``scan_lockup_5_4``, the end of scan chain 5 in channel 0, timed in func
  mode as a data path.
- Top hold, +0.067 ns in shift mode at the fast corner: a shadow word of bank
  3 (``shadow_scale[1][3]``) to its active word (``active[160]``), 300 um
  apart in the south arm. Shift mode clocks both through the bank's gates,
  which ``scan_en`` opens, and the round on the routed top repairs shift hold
  to +0.10 ns on its own extraction.

The thinnest figure is flat shift-mode setup, +0.075 ns, from ``core_rst_n``
at the southwest corner to a register of ``u_ch1`` (northwest), which test
mode gives one core period (6.45 ns) through the balanced reset tree and the
channel's own reset wiring. Release 1.2 had +0.938 ns on the same kind of
path. The top's own sign-off reads +1.170 ns in shift mode, since it sees the
channel only through its timing model. It meets the target and is listed
among the weaknesses.

The channel's timing views were written one corner a session, as the flow
has done since release 1.0; in them the clock-to-output of ``dds_valid``
reads 2.328, 1.420 and 0.914 ns at the slow, typical and fast corners, so
the fast view does not carry the slow corner's delays.

What else ran
-------------

- Handoff views of both levels (``make handoff``): 30 and 36 checks of
  ``scripts/check_handoff.sh`` pass. The pin tables
  (``doc/integration_pins.rst``) and the trunk tables
  (``doc/trunk_tables.rst``) were generated again from these layouts.
- The mutant stand-in, scan shift and four-state runs ran after the record;
  their results are in run 22, which runs them all again.
- The ``make signoff`` target stopped the first time at the stand-in: with
  the floorplan row gone, filtering the mutant row out of the pending list
  left it empty, and ``grep`` returned 1. Commit 826a6bb lets an empty
  result through.

Pictures: ``pictures/21-aegirine_cal-final.png`` and
``pictures/21-cal_channel-final.png``.
