Run 06: RTL after the second review, and the clock roots moved to the corner
============================================================================

Commit 4226986, ``make ci-flow`` at four threads. The RTL took the fixes for
design review rows R18 and R20 to R24 and the new hclk reset scheme of R15:
``hresetn`` without a synchronizer, shadows cleared two hclk edges later,
NCOs loaded with their phase since the core reset in a preload frame,
frequency and loop delay held while a channel runs, a word replacing its
held word during a fill, and capture starting at any tone. All 12 testbench
runs pass on this RTL.

Synthesis gives 29,567 cells a channel (+597, mostly the NCO start-phase
muxes and the held configuration) and 16,288 at the top (+268, the frame
number and its serial line). The frame number first used a 27-bit
incrementer in one cycle, which synthesis estimated 0.97 ns over the period.
It now steps in two halves a cycle apart in the middle of the frame, since
its value is needed only at the frame's end.

The first route of the top missed setup by 0.646 ns (TNS -15.9 ns) on
functional paths full of delay cells::

    4.00    4.97 v input external delay
    0.01    4.98 v seq_word[12] (in)
    0.61    5.59 v hold9240/X (sg13g2_dlygate4sd3_1)
    0.63    6.22 v hold9241/X (sg13g2_dlygate4sd3_1)
    ...
   -0.65   slack (VIOLATED)

The delay cells came from the shift stage. In shift mode the scan clock
reached the hclk root mux 2.9 ns after the core root, through three
``buf_2`` across the die, because the placer had put that mux near the
centre among its sinks::

    FLOW u_clock_control_u_hclk_root_mux_u_cell_delay: 0 buffers, -1.274 ns short of 3.855 ns

A late tree cannot be held back to the core trunk, so hold repair padded
the paths from the hclk and sequencer domains instead (1,073 cells). The
hclk and sequencer clock ports now sit at the southwest corner with the
others, and the clock script places their root muxes beside the core root
mux. The shift stage then holds both trees back to the trunk (16 delay
buffers each) and adds 285 cells, and functional setup is met again.

.. list-table::
   :header-rows: 1

   * - Figure (flow, slow corner unless stated)
     - Root muxes placed freely
     - Root muxes at the corner
   * - Top setup WNS after route
     - -0.646 ns (TNS -15.9)
     - 0.000 ns (lockup latches)
   * - Top hold, fast corner
     - +0.098 ns
     - +0.097 ns
   * - Cells added by the shift stage
     - 1,073
     - 285
   * - Top global-route overflow (congestion report)
     - not counted
     - 986 tracks in 553 gcells
   * - Top utilization after route
     - 70.2%
     - 68.2%

The channel routes with setup +0.101 ns, hold +0.101 ns at the fast corner,
65.8% utilization and 0 router violations. Its global route is 42 tracks
over in 27 gcells, which the new CI check (``global-route-cal_channel``)
shows. The four channel clock pins see 1.974 to 2.055 ns, the top's
registers 2.701 to 3.080 ns.

A whole channel sign-off run on this layout with the previous testbench
passed every layout, timing, LVS, DRC, equivalence, RTL and crossing check.
Its bench, power and gate-level items failed because that testbench still
expected the old start timing. That run's figures are not quoted.
