Core clock trunk
================

The core clock enters the top at ``core_clk`` in the southwest corner. The
root mux beside the port (``u_clock_control.u_core_root_mux``, an
``sg13g2_mux2_2``) passes ``core_clk`` in functional mode and ``scan_clk`` in
test mode. From the mux a chain of ``sg13g2_buf_16`` runs east along the strip
at the south edge to the foot of the south arm and then north up the arm to
the centre of the cross. The clock script spaces the buffers evenly along that
path, at most 300 um apart, and puts the last one at the centre, where it
drives the five regional gates and the delay chain of the ungated tree. Since
release 1.1 the mux drives only ``core_trunk_0``, an ``sg13g2_buf_16`` in the
row above it, which drives the first leg (ECO 1, below).

The gates are ``sg13g2_slgcp_1`` cells. Each channel gate stands 10 um from
the centre toward its channel, and an ``sg13g2_buf_8`` placed at the channel's
clock pin carries the gated clock to that pin alone. The capture gate stands at
the centre and clocks the four capture SRAMs and their registers through a tree
of its own. Each enable register is placed beside its gate. The ungated tree
and the capture tree are held back by chains of ``sg13g2_buf_2`` until their
registers arrive with the mean of the channels' own registers, since the
channels' trees add about 0.8 ns behind their clock ports.

The trunk buffers are fixed, and the trunk's legs and the gates' outputs
are routed on a rule of twice the default width and spacing
(``clock_trunk``) and kept out of timing repair.

Trunk as built
--------------

The tables below come from the routed top as sign-off extracted it. Every
arrival is the late arrival, with the 5% derates of the constraints. The
targets of the implementation plan (Clocks and modes, Clock trunk) stand in
the bottom row of the last table and are judged in func mode at the slow
corner.

.. include:: trunk_tables.rst

The tables come from the layout of release 1.7 and the parasitics that the
sign-off runs of the top and the channel (release 1.5's layout) extracted in
the release run, run 31. ``make
trunk-plan`` rebuilds them from whatever layouts and parasitics the latest
sign-off runs left; the first paragraph of the generated file names the
layout and the commit.

Release 1.7
-----------

Release 1.7 keeps the trunk's plan and cells, the top's floorplan and the
channel's layout; the top's layout changes with its RTL mends (run 30). On
the routed top (flat timing, run 31): insertion delay 3.207 ns at the slow
corner, skew over the registers and macros 0.365 ns, the four channel clock
ports 0.062 ns apart (1.815 to 1.877 ns), the first leg's slew at
``core_trunk_1`` 0.045 ns against 0.039 to 0.057 ns at the later trunk
buffers, and every regional gate's enable at least +3.521 ns of setup in
func and +37.069 ns in shift and capture, with at least +0.763 ns of hold,
at three corners. The earliest sink is a capture SRAM's clock pin and the
latest a capture register of ``u_capture``.

Release 1.6
-----------

Release 1.6 keeps the trunk's plan and cells, and the channel's layout. The
top's floorplan leaves the rail via stacks out under two TopMetal1 straps at
the entry of the strip over the east capture SRAMs, and the top's global
route takes its top metals without adjustment (run 28); the trunk strip, the
south arm and the centre are unchanged. On the routed top (flat timing, run
28): insertion delay 3.211 ns at the slow corner, skew over the registers
and macros 0.400 ns, the four channel clock ports 0.072 ns apart (1.837 to
1.909 ns), the first leg's slew at ``core_trunk_1`` 0.041 ns against 0.039
to 0.056 ns at the later trunk buffers, and every regional gate's enable at
least +3.410 ns of setup in func and +36.959 ns in shift and capture, with
at least +0.790 ns of hold, at three corners. The earliest sink is a capture
SRAM's clock pin and the latest a register of ``u_ch2``.

Release 1.5
-----------

Release 1.5 keeps the trunk's plan and cells: the root mux,
``core_trunk_0`` and eight ``sg13g2_buf_16`` along the trunk strip and up
the south arm. Its layouts change around them, with the scan-enable trees
and the channel's reset tree among the registers, the channel's placement
priced for power and the top's free cells spread at a density of 0.55
(runs 25 and 26). On the routed top (flat timing, release run 27): insertion
delay 3.226 ns at the slow corner, skew over the registers and macros
0.379 ns, the four channel clock ports 0.057 ns apart (1.841 to 1.898 ns),
the first leg's slew at ``core_trunk_1`` 0.043 ns against 0.040 to 0.055 ns
at the later trunk buffers, and every regional gate's enable at least
+3.480 ns of setup in func and +37.028 ns in shift and capture, with at
least +0.790 ns of hold, at three corners. The earliest sink is a capture
SRAM's clock pin and the latest a capture counter register at the spine's
west end.

Release 1.3
-----------

Release 1.3 lays the top out on a smaller die (2355.84 x 2286.90 um), so the
clock stage planned the trunk again with the same rules: the root mux and
``core_trunk_0`` at the southwest corner, and eight ``sg13g2_buf_16`` at
equal shares of the way east along the trunk strip, now seven rows
(26.46 um) high, and north up the south arm to the new centre of the cross,
2,287 um in all (2,349 um in release 1.2), about 286 um apart. The regional
gates stand round the new centre, each toward its channel, and the balanced
reset trees are built from their loads' new places. On the routed top (flat
timing, run 21): insertion delay 3.266 ns at the slow corner (3.489 ns in
release 1.2), skew over the registers and macros 0.415 ns (0.508 ns), the
four channel clock ports 0.029 ns apart (0.079 ns), the first leg's slew at
``core_trunk_1`` 0.044 ns against 0.039 to 0.054 ns at the later trunk
buffers, and every regional gate's enable at least +3.337 ns of setup and
+0.791 ns of hold in both modes at three corners. The earliest sink is a
capture SRAM's clock pin and the latest an ADC register at the spine's west
end.

Release 1.2
-----------

Release 1.2 gates the rarely loaded banks, so the top's core, host and
sequencer trees now run through 74 bank gates besides the five regional
ones, and each channel's through 77. The clock stage builds the trees behind
the bank gates first, with leaves sized from their load (in the channel
mostly ``sg13g2_buf_2`` and ``sg13g2_buf_4``, where release 1.1 had
``sg13g2_buf_16`` and ``sg13g2_buf_8``), then the trees above them, which
take each gate as a sink of known delay. ``core_trunk_0`` is built by the
clock stage. On the routed top the shift round holds the host clock's tree
back by two more ``sg13g2_buf_2`` at its root, so that in shift mode its
registers arrive with the core's again. Against release 1.1 (run 13, flat):
insertion delay 3.489 ns at the slow corner (2.931 ns), skew over the
registers and macros 0.508 ns (0.416 ns), the four channel clock ports 0.079
ns apart (0.111 ns), the first leg's slew at ``core_trunk_1`` 0.045 ns
against 0.039 to 0.051 ns at the later trunk buffers, and every regional
gate's enable at least +3.326 ns of setup and +0.916 ns of hold in both
modes at three corners (run 16). The insertion delay grew by the gates and
the trees behind them, within the 5.1 ns target. The skew was 0.379 ns on
run 15's layout; with the routability-driven placement of run 16 the top's
cells spread further and the skew grew to 0.508 ns, between the capture
SRAMs' clock pins (earliest) and a top register at the centre (latest),
within the 0.7 ns target.

Length to the far channel
-------------------------

The clock port is at the southwest corner and the channels' clock pins are at
their inner corners around the centre, so every channel, the northeast one
(``u_ch2``) farthest from the port included, is reached only after about
2.3 mm of trunk. A trunk that long puts insertion delay, slew and the skew that
on-chip variation adds between branches at risk. The design answers this in
three ways:

- The trunk ends at the centre of the cross, not at a channel. Every channel is
  reached from the same point through one gate and one branch buffer, and the
  channels are mirror images around the centre, so the far channel sees the
  same branch as the near one. The spread of the four port arrivals in the
  last table is what is left of the trunk's length at the channels.
- The trunk's delay is common to the launch and the capture clock of every
  core path, since it ends ahead of every gate and tree. Its early and late
  derates cancel in reconvergence pessimism removal, so the trunk costs
  insertion delay but neither skew nor slack.
- Each leg is at most 300 um on the wide rule, mostly on Metal4 and Metal5,
  and each is driven by an ``sg13g2_buf_16`` (the first one since ECO 1).
  That keeps every trunk buffer's input slew near 50 ps at the slow corner
  and each stage near 0.13 ns, so the insertion delay at the registers stays
  well inside its target.

The root mux also feeds the scan clock into the same trunk in shift mode, and
the hclk and sequencer trees are held back to its arrival, so one clock point
serves the chains of all four trees. Scan capture uses the same three paths
from ``scan_clk``, so the balance made for shift serves it too. On release
1.3's layout the three domains' mean arrivals on ``scan_clk`` lie within
0.026 ns of each other at the slow corner (3.334 ns core, 3.360 ns ``seq``,
3.343 ns ``hclk``), and the worst capture-mode path between two domains,
from a bank's host-clock shadow word into its core-clock active copy, holds
by +0.076 ns at the fast corner in flat timing (run 23; the table by domain
is in the trunk tables).

Gate enables
------------

Each enable register is clocked by the ungated tree, which the delay chain has
held back to the full insertion delay, while its gate samples the enable on
the clock at the trunk's end. The enable is therefore launched late and
captured early, and the difference between the two (the enable register's
clock and the gate's ``CLK`` in the latency table, about 1.6 ns at the slow
corner) is lost from the setup budget and gained for hold. The design answers
this as follows:

- Each enable register is placed next to its gate, with no logic between, so
  the data path is the register's clock-to-output and a few microns of wire.
  The setup slack at the slow corner is still more than half the period.
- The late launch only helps hold, which is smallest at the fast corner and
  positive there in every mode.
- The enable paths are timed with no exception. The constraints hold
  ``scan_en`` at 0 in func and capture and at 1 in shift, which reaches each
  gate's test pin ``SCE`` and the registers' scan selects but no pin of an
  enable path. No false path, path delay or multicycle of any mode names a
  path from core to core. The clock-target script checks this in every
  session, and in func and capture it also requires each gate's ``SCE`` at
  0. It times the enables a second time with every exception of the mode
  taken back and fails if a slack changes or if case analysis holds any pin
  of an enable path.

The first leg
-------------

Since release 1.2 the clock stage builds ``core_trunk_0`` with the rest of
the trunk, in the row above the root mux, and ECO 1 is no longer part of the
flow. The rest of this section is the reasoning of release 1.1, which added
the buffer as ECO 1 on release 1.0's routed top; commit e3e453f rebuilds
release 1.0, the ECO and its comparison tables (``make eco1 trunk-plan``).

In release 1.0 the root mux drove the first leg, about 300 um of wire on the
trunk rule to ``core_trunk_1``, itself. An ``sg13g2_mux2_2`` is a weak driver
for that load: its output delay was 0.29 ns at the slow corner and the slew
at ``core_trunk_1`` 0.18 ns, against about 50 ps at every later trunk buffer.
Release 1.1 mended this on the routed top of release 1.0, as an ECO, which
left the database of release 1.0 as it was and wrote its own. It put one ``sg13g2_buf_16``,
``core_trunk_0``, in the row above the mux, its input over the mux's output,
and moves ``core_trunk_1``'s input onto it. The new buffer drives the leg on
the trunk rule, as each trunk buffer drives a leg of about 300 um and one
``sg13g2_buf_16``, so it has the same size as they. Every cell of release
1.0 stays locked while the new cell is legalized, the fill is put back round
it, and only the two nets whose pins changed (the mux's output and the new
leg) are routed again.

Worked through on paper, from the cells' Liberty and the trunk tables of
release 1.0:

- Functional mode. Every core sink (the channels' registers, the top's
  gated and ungated trees and the capture SRAMs) lies behind the root mux,
  so a change of the first leg moves them all by the same time. No path
  from core to core, no regional gate's enable and no spread of the four
  channel ports moves by more than the rerouting of two nets can bring. The
  port budgets count from the mean register arrival, so they move with it.
  The ``seq`` and ``hclk`` trees are not touched, and their crossings with
  ``core`` are bounded without clock latency. The mux then drives 16 fF a
  few microns away, about 0.1 ns; the new buffer drives the leg as every
  trunk stage does, about 0.12 ns; and ``core_trunk_1`` with a 50 ps input
  slew is about 0.05 ns faster. At the slow corner that is about what the
  mux lost on the long leg, so the core arrival should stay within a few
  tens of ps; at the fast corner, where the mux was quick even on the long
  leg, the added stage may make it a little later.
- Shift mode. ``scan_clk`` passes all three root muxes, and the shift stage
  held the ``hclk`` and ``seq`` trees back to the mean arrival of the core
  tree. The core tree now moves against them by the same few tens of ps.
  The chains cross trees only through lockup latches, which hold each bit
  for half a scan period (20 ns), so that shift does not matter there. What
  does is a functional ``D`` pin timed in shift mode from one tree to
  another: the worst hold of release 1.0 in shift mode, +0.045 ns at the fast
  corner, runs from the FIFO's write pointer (``seq``) into its pointer
  synchronizer (``core``). A later core clock at the fast corner takes hold
  slack from it one for one. The figure to watch is therefore shift-mode hold
  at the fast corner, and the trees are balanced again only if it fails.

Measured on the ECO's layout (run 12), against release 1.0:

- The slew at ``core_trunk_1`` fell from 0.181 to 0.046 ns at the slow
  corner, within the 0.039 to 0.053 ns of the later trunk buffers (the
  first-leg target of the clock-target script). The new buffer's own input
  slew is 0.080 ns: the mux's drive into a 16 fF input.
- The core insertion delay went from 2.952 to 2.931 ns at the slow corner
  and from 1.305 to 1.312 ns at the fast corner, the skew and the channel
  port spread did not change (0.416 and 0.111 ns, slow), and no enable slack
  of a regional gate moved at all, since each gate and its enable register
  moved together.
- Shift-mode hold at the fast corner went from +0.045 to +0.039 ns, on the
  same path, as worked out. It still holds, so the trees were not balanced
  again. The lockup latches lost 1 ps of setup onward in functional mode
  (0.775 to 0.774 ns, flat timing) and none borrows in either mode; in shift
  mode the least slack onward from a lockup latch is 17.4 ns.

Open points
-----------

The trunk rule is on the long legs: from the root mux to the first trunk
buffer, between the trunk buffers, and from each gate across the centre to
its branch buffer (the ``GCLK`` nets in the gate table). Only the branch
buffers' few microns to the channel clock pins stay on the default rule.

Since ECO 1 the first leg is driven like the others. The root mux now sees
0.080 ns of slew at the new buffer's input, set by the ``sg13g2_mux2_2``
driving 16 fF; the library has no stronger two-input mux, and a smaller first
buffer would not drive the 300 um leg as the others do.

In release 1.2 the least hold margin of the top is in shift mode at the fast
corner, 0.052 ns, on a path from a host-clock shadow register into
a core-clock active copy (a functional ``D`` pin that sign-off times in
shift mode too).
