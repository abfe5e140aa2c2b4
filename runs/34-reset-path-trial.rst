Run 34: the core reset's test-mode path, tried and taken back
=============================================================

Release 1.8's flat shift setup is +0.298 ns, 0.098 ns over its bar, where
release 1.7 read +1.485 ns (run 33). The worst path is the core reset in
test mode, from ``core_rst_n`` through the bypass mux of ``u_ch2`` to its
registers, which the locked limit holds to one core period. On release 1.7's
placement the inverter that the reset passes first stood near its loads,
and the port's tree led to it over four repeaters; on release 1.8's it
stood beside the port, so the tree built no repeater and the load repair
carried the reset 1.7 mm to the two inverters at the centre on 23 small
buffers. The bypass mux of ``u_ch2`` saw the reset 3.907 ns after the port
(2.743 ns in release 1.7).

The trial: before a reset port's tree is built, an inverter among its loads
is placed beside its own loads and the repair's buffers behind it go
(``flow/lib/reset_tree.tcl``, commit 873decf). The flow then built six
repeaters for the core reset; the channel's layout did not change, and
``make route-densities`` passed at all four densities. The top was signed
off with ``--record`` (``runs/signoff.csv`` was restored afterwards):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8 (run 33)
     - Trial
   * - Flat shift setup (the core reset's path)
     - +0.298 ns
     - +1.362 ns
   * - Flat func setup (a lockup latch to a channel's ``scan_in``)
     - +0.263 ns
     - +0.204 ns
   * - Top setup / hold (sign-off)
     - +0.290 / +0.084 ns
     - +0.232 / +0.086 ns
   * - Top cell area
     - 402,296 um2
     - 411,816 um2 (+2.4%)
   * - Cells added by the shift-mode round on the routed layout
     - 99
     - 766
   * - Utilization of the cross, final
     - 71.4%
     - 72.5%

The new placement moved the host clock's tree 0.049 ns ahead of the core
clock's in shift mode, less than half of the 0.109 ns buffer with which the
shift-mode round holds an early tree back, so the round left it and padded
the hold paths between the domains instead::

    FLOW trees in step: u_clock_control.u_hclk_root_mux.u_cell registers 3.247 ns against 3.296 ns, 0 buffers of 0.109 ns added
    FLOW eco_shift: 766 cells added, 4 resized, 0 removed, 89 moved

The floorplan check then failed on the final layout::

    FAIL utilization: 72.5% of 840793 um2 (placed, 61.5% to 72.0%)

and the top's cell area went 1.6% over release 1.5's, against the 1% that
the target allows. The rule was taken back (commit b9583cc) and release 1.8
stands; its final DEFs are rebuilt byte for byte. A finer hold-back of the
early tree in the shift-mode round would have to come first, and was not
tried.

The west strip's entry
----------------------

Run 32 added the rule on rail stacks at the west strip's entry for the first
stretch of the channels' pins and did not try the kept pins without it. On
release 1.8's floorplan without that rule, the top's global route passes at
all four densities (router and congestion report at 0; setup at global route
+0.327, +0.227, +0.293 and +0.310 ns at 0.45, 0.50, 0.55 and 0.60). The
rule stays, since it leaves the entry's strap column the tracks it lacked
with the first stretch, at 0.45% of static drop (run 33).
