Core clock trunk
================

The core clock enters the top at ``core_clk`` in the southwest corner. The
root mux beside the port (``u_clock_control.u_core_root_mux``, an
``sg13g2_mux2_2``) passes ``core_clk`` in functional mode and ``scan_clk`` in
test mode. From the mux a chain of ``sg13g2_buf_16`` runs east along the strip
at the south edge to the foot of the south arm and then north up the arm to
the centre of the cross. The clock script spaces the buffers evenly along that
path, at most 300 um apart, and puts the last one at the centre, where it
drives the five regional gates and the delay chain of the ungated tree.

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

The tables were generated at the release commit b20195c (tag ``v1.0``) from
the layout of its release run (run 11), and ``make trunk-plan`` rebuilds them
from whatever layout and parasitics the latest sign-off runs left. They are
the same as at commit 104a9d5 (run 10), which has the same design and flow
files.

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
  and all but the first are driven by an ``sg13g2_buf_16``. That keeps every
  later buffer's input slew near 50 ps at the slow corner and each stage near 0.13 ns, so the insertion delay
  at the registers stays well inside its target.

The root mux also feeds the scan clock into the same trunk in shift mode, and
the hclk and sequencer trees are held back to its arrival, so one clock point
serves the chains of all four trees.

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
  positive there in both modes.
- The enable paths are timed with no exception. The constraints hold
  ``scan_en`` at 0 in func and at 1 in shift, which reaches each gate's test
  pin ``SCE`` and the registers' scan selects but no pin of an enable path.
  No false path, path delay or multicycle of either mode names a path from
  core to core. The
  clock-target script checks this in every session. It times the enables a
  second time with every exception of the mode taken back and fails if a slack
  changes or if case analysis holds any pin of an enable path.

Open points
-----------

The trunk rule is on the long legs: from the root mux to the first trunk
buffer, between the trunk buffers, and from each gate across the centre to
its branch buffer (the ``GCLK`` nets in the gate table). Only the branch
buffers' few microns to the channel clock pins stay on the default rule.

The root mux (``sg13g2_mux2_2``) still drives the first leg of about 300 um
itself, so the slew at the first trunk buffer is about 0.18 ns at the slow
corner, against about 50 ps at the others. No target is broken. A buffer
beside the mux would bring that leg in line with the rest.
