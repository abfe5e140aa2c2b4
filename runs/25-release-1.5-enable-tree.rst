Run 25: scan-enable trees and the channel's reset tree (toward release 1.5)
==========================================================================

Run 23 found that ``scan_en`` had never been built as a tree: every mode
holds it by case analysis, so no repair timed it, and the load repair strung
it as chains that reached the far channel's clock gates 19.6 ns after the
port at the slow corner, with a hold slack of +0.028 ns at the top's frame
counter flops at the fast corner. This run plans and builds the network at
both levels (implementation plan, Scan-enable tree), times its switch in the
flow and in flat timing, and takes both levels through the flow and
sign-off. It did not reach the release run of 1.5; what stays open is listed
at the end.

Commits, in order: 85d01ce and ef16e5c (plan), 19c162d (the trees), 3d242dd
(the switch timed by the flow, its constraints, the tree pictures), 0b83082
(tools notes), 88f7ed1 (flat timing), 68330ee (the channel's reset tree),
4cdd692 (hand-off constraints), then this record.

Before: release 1.4's layouts
-----------------------------

Release 1.4 was rebuilt from 8714eb4 at 8 threads, and the new checks were
run on it (flow parasitics). Both fail, as they should:

- The flow's switch check (``flow/lib/switch.tcl``). Channel, from its pin:
  latest endpoint 5.150 ns at the slow corner (limit 4.0 ns), earliest
  0.089 ns, setup +23.876 ns, hold +0.450 ns (fast). Top, the channels as
  their timing models: latest 16.680 ns (limit 6.0 ns), the channel pins
  reached 3.739 to 14.602 ns after the port at the slow corner and 1.067 to
  5.846 ns at the fast one, hold +0.048 ns at ``frame_bits[14]`` (fast).
- Flat timing in capture mode: latest endpoint 19.779 ns (``u_ch0``, limit
  6.0 ns), setup +11.057 ns at ``u_ch0``'s ``g_tone[1]`` load gate, hold
  +0.020 ns at ``u_clock_control.frame_bits[14]`` (bar +0.039 ns), and 4
  fanout limits broken. On sign-off parasitics run 23 read +11.192 ns and
  +0.028 ns for the same two paths.

The trees as built
------------------

From the flow's logs (``FLOW place`` lines) and the final layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints
     - Levels, endpoints up
     - Other buffers
     - In all
     - Load repair's buffers removed
   * - ``cal_channel``
     - 4,188 scan flops and 77 clock gates
     - 534 ``buf_2``, 67 ``buf_4``, 9 ``buf_8``, 2 and 1 ``buf_16``
     - 1 repeater, 566 um from the pin
     - 614
     - 770
   * - ``aegirine_cal``
     - 4,358 scan flops, 79 clock gates, 4 channel pins
     - 555 ``buf_2``, 70 ``buf_4``, 9 ``buf_8``, 2 and 1 ``buf_16``
     - 3 feed repeaters over 1,170 um, the hub, the registers' stub and its
       repeaters, and per channel a branch of 2 repeaters and an end buffer
       (721 to 779 um)
     - 656
     - 888

By arm at the top: south arm 180, north arm 251, west spine 95, east spine
105, centre 25. The fanout is 8 at every level (Liberty's limit).

After: the switch on the final layouts
--------------------------------------

The flow's switch check (``make modes``), arrivals after the port or pin in
ns::

    cal_channel slow: setup +26.976 ns, latest 1.748 ns; hold +1.394 ns, earliest 0.875 ns; slew 0.447 ns; limits 0
    cal_channel fast: setup +28.717 ns, latest 0.735 ns; hold +0.774 ns, earliest 0.368 ns
    aegirine_cal slow: setup +26.899 ns, latest 3.260 ns; hold +1.537 ns, earliest 1.740 ns; slew 0.815 ns; limits 0
                       channel pins 1.135 to 1.152 ns
    aegirine_cal fast: setup +29.634 ns, latest 1.378 ns; hold +0.625 ns, earliest 0.750 ns
                       channel pins 0.443 to 0.452 ns (window 0.4 to 2.0 ns)

Flat timing in capture mode, on the flow's parasitics of the same layouts
(the sign-off's were not yet written)::

    slow  PASS setup scan enable   26.864 ns  scan_en -> u_clock_control.g_channel[2].u_channel_gate.u_cell/SCE
          PASS arrival             3.260 ns  latest endpoint after the port (limit 6.0 ns)
          top 1.924 to 3.260 ns; u_ch0 to u_ch3 2.002 to 2.768 ns; channel pins 1.024 to 1.159 ns
          PASS hold scan enable     1.568 ns
    fast  PASS hold  scan enable    0.589 ns  scan_en -> u_seq_fifo.storage[14][29]/SCE
          top 0.750 to 1.198 ns (hold paths); channels 0.784 to 1.059 ns; channel pins 0.449 to 0.517 ns
          PASS limits: slew 0, load 0, fanout 0 (both corners)

The window at the channel pins was first 0.5 to 2.0 ns. The branches as
built reach the pins 0.44 to 0.45 ns after the port at the fast corner; the
channel's switch hold at 0.4 ns keeps +0.774 ns, so the window was opened to
0.4 ns (plan, Budgets) rather than slowing the branches.

The channel's reset tree
------------------------

On the first layouts with the scan-enable trees, flat shift-mode timing
failed: ``core_rst_n`` reached ``u_ch2``'s registers 0.426 ns after test
mode's one core period (release 1.4: +0.075 ns on sign-off parasitics,
+0.008 ns on the flow's). Inside the channel the reset ran from its pin
through chains up to 15 buffers deep (3.4 ns). The channel's reset pin now
gets a balanced tree as the top's resets have (``reset_tree_rst_n``: 4,060
reset pins, 581 buffers in 4 levels, 3 repeaters; 724 repair buffers
removed). With ``buf_2`` or ``buf_4`` at the registers the flow's func setup
fell to +0.100 and +0.124 ns (the cmac multiplier moved apart); with
``buf_1`` it is +0.218 ns. Flat shift setup on the flow's parasitics is now
+0.288 ns, flat func setup +0.218 ns.

Global route of the top
-----------------------

Final global route, gcells over capacity in the congestion report / edges
over by the router's count (``tools/router_overflow.sh``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Density 0.45
     - 0.50 (setting)
     - 0.55
   * - Release 1.4, routes aimed at 90% (run 20)
     - 7 edges
     - 0 / 0
     - 92 edges
   * - Scan-enable trees, aim 90%
     - 14 / 44
     - 1 / 4
     - 1 / 27
   * - Scan-enable trees, aim 85%, release 1.4's channel reset
     - 1 / 2
     - 0 / 0
     - 2 / 15
   * - As above with the channel's reset tree (the final layouts)
     - 2 / 5
     - 7 / 20
     - 1 / 3

Other attempts at density 0.50, none kept: the tree's long nets held to
Metal5 to TopMetal2 (2 / 5); incremental routability-driven placement after
the trees (140 / 312 and 164 / 369); 50 rounds asked of the final route
(unchanged, it stops at round 22); thin logic (50%) at the capture SRAMs'
inner ends (2 / 19, and 15 / 28 at twice the width) or over their pin bands
(6 / 13, with an aim of 80% 2 / 17); an aim of 80% alone (37 / 134). Without
the scan-enable tree the first layouts gave 0 / 5, and without the clock
stage's fanout limit 0 / 4. The overflow sits in two places: the gcell
columns at the west end of the east capture SRAMs' pin band (x 1519 to
1534 um, y 1188 to 1238 um), where the DDS output words and the capture
SRAMs' nets pass (74 nets there carry the repair's names; the 25 of them
looked at join the DDS output registers or feed gates of the capture
path), and the south arm at y 590 to 676 um.
The layout closes at none of the three densities, so the target of no
overflow is missed: 7 gcells (8 tracks) and 20 edges at the setting.
Detailed routing of the final layout ends with 0 router violations.

Cost
----

Cell area of the final layouts (standard cells with antenna diodes, as the
sign-off counts it), against release 1.4: channel 522,937 um2 (+0.39%), top
404,833 um2 (+0.45%), both within the 1% allowed. The scan-enable tree
alone is 6,211 um2 in the channel and 7,216 um2 at the top, against 5,073
and 5,977 um2 of repair buffers on the net in release 1.4. The first
layouts (without the channel's reset tree) signed off at 524,256 and
407,142 um2; the top's +1.03% came from 296 hold buffers of the shift round
(127 in release 1.4) and did not stand. Power of those first layouts at
sign-off: 34.66 mW a channel, 154.51 mW in all (goal 155.6 mW).

Sign-off
--------

The first layouts (scan-enable trees, the channel's reset left to the
repair) were signed off with ``--record``: ``SIGNOFF PASS cal_channel`` (29
passed) and ``SIGNOFF OPEN aegirine_cal`` with ``mutants`` alone open (23 of
30, the ``tool:`` row, tried again: the prover still cannot model the
memories whose words have clock gates of their own). The top's DRC ran from
10:07:56 to 10:22:34 (878 s). Flat timing on their sign-off parasitics
passed the scan-enable checks (latest 3.156 ns, hold +0.581 ns) and failed
shift setup at -0.426 ns, which led to the channel's reset tree.

The final layouts (with the channel's reset tree) were then signed off with
``--record``, which wrote ``runs/signoff.csv``::

    SIGNOFF PASS cal_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL aegirine_cal (not signed off): 28 passed; failed: goals; open: mutants; ...
            fail power_mw: 156.72 (at most 155.6)

Channel: setup +0.314 ns, hold +0.075 ns, cell area 522,937 um2, 35.14 mW.
Top: setup +0.479 ns, hold +0.081 ns, cell area 404,833 um2, 156.72 mW in
all, over the goal of 155.6 mW by 1.12 mW. Each channel draws 0.58 mW more
than in release 1.4; the trees' own buffers draw about 1 uW a channel
(``instances.tsv`` of the power check), since neither ``scan_en`` nor the
reset switches in the workload, so the rise lies in the logic and clock
nets of the new channel layout (wire length +1.0%); its cause was not found
in this run. The power goal is a new row of ``signoff/pending``. The
channel's DRC ran from 14:34:56 to 14:56:54 (1,318 s, beside the CI run
below), the top's 1,344 s into its run. The mutant row is the ``tool:``
row, tried again with the same result.

Flat timing and the clock targets on the sign-off netlists and parasitics
of the final layouts (``make flat-timing clock-targets``), every line
PASS once the clock targets' comparison of equal arrivals written with
different digits was mended (bb60f6a)::

    func     setup +0.314 ns (u_ch1 cmac), hold +0.096 ns (capture SRAM address)
    shift    setup +0.303 ns (core_rst_n -> u_ch2 reset pin), hold +0.083 ns
    capture  setup +17.181 ns, hold +0.083 ns; 56 lockup latches, none borrowing
    scan_en  setup +26.866 ns, latest endpoint 3.290 ns after the port (limit 6.0),
             hold +0.612 ns (fast), slew, load and fanout limits 0 at both corners
    clock    core insertion 3.279 ns, skew 0.328 ns, channel clock ports within
             0.107 ns, first trunk leg 0.044 ns against 0.039 to 0.053 ns

``.ci/run`` on a clean checkout of add7bb1 (the final layouts, with the
global-route row listed), with an empty ``HOME``: 12 steps passed, 0 failed,
1 open (``global-route-aegirine_cal``), the mutant stand-in included.

Pictures: ``pictures/25-cal_channel-scan-en.png`` and
``pictures/25-aegirine_cal-scan-en.png``, the final layouts with the
scan-enable tree's buffers and its nets above the first level drawn
(``make pictures``).

What stays open
---------------

- The release run of 1.5 (``make signoff`` on a clean checkout) and the
  README's 1.5 column were not run, since the top fails its power goal.
  ``make handoff`` on the final layouts passed its checks (42 and 48
  items); its figures stand in the integration note.
- The top's power in the sustained workload, 156.72 mW against 155.6 mW.
- The top's global route is over capacity (above).
- The channel's hold slack at sign-off is +0.075 ns (release 1.4: +0.103
  ns), above the bar of +0.039 ns.
