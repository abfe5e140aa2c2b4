Run 02: scan, clock trees and routing of both levels
====================================================

Commit 1311785 flow (RTL of a2ab2ea), four tones, through scan insertion,
clock trees, a shift-mode hold stage, global and detailed routing, fill and
GDS. Slack is the flow's own, with the kit's via resistances and the wire
capacitance scaled per corner as sign-off does, which put it within about
0.03 ns of sign-off's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Channel setup / TNS (ns)
     - Channel hold slow / fast (ns)
     - Top setup / TNS (ns)
     - Top hold slow / fast (ns)
   * - place
     - +0.435 / 0
     - ideal clocks
     - +0.192 / 0
     - ideal clocks
   * - cts
     - +0.469 / 0
     - 0.156 / 0.099
     - 0.000 / 0
     - 0.215 / 0.097
   * - global route
     - +0.460 / 0
     - 0.248 / 0.100
     - 0.000 / 0
     - 0.239 / 0.101
   * - detailed route and fill
     - +0.110 / 0
     - 0.326 / 0.095
     - 0.000 / 0
     - 0.254 / 0.105

The top's 0.000 is the scan lockup latches, which borrow time from the
channels' scan_out in shift mode. Its worst register path has +0.21 ns.
Both levels finish with no router violations and no antenna violation::

    FLOW final: 0 router violations with fill
    FLOW final: worst setup slack 0.110 ns, WNS 0.000 ns, TNS 0.000 ns (slow corner)
    FLOW final: worst hold slack 0.095 ns, TNS 0.000 ns (fast corner)
    FLOW final: trunk end 1.371 ns
    FLOW final: top registers 2.643 to 3.030 ns, mean 2.860 ns; block registers mean 2.728 ns

Outline
-------

Scan flops grew the channel's cell area from 441,395 to 502,112 um2, so the
outline, which is sized after the swap, grew to 1078.08 x 1081.08 um and the
top die to 2360.64 x 2388.96 um. Utilization at the floorplan is 61.8% in the
channel and 62.1% over the top's cross. After routing it is 64.9% and 68.5%.

Clock
-----

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, after routing)
     - Target
     - Measured
   * - Trunk end at the centre
     -
     - 1.371 ns
   * - Channel clock ports u_ch0 to u_ch3
     - within 0.3 ns
     - 1.999, 1.962, 1.969, 1.911 ns (0.088 ns apart)
   * - Core insertion delay
     - at most 5.1 ns
     - at most 3.03 ns
   * - Skew over the top's core registers
     - at most 0.7 ns
     - 0.39 ns (2.643 to 3.030 ns)
   * - Regional gate enable slack, setup / hold
     - met, no exception
     - ch0 3.844 / 0.776, ch1 3.840 / 0.779, ch2 4.094 / 0.702,
       ch3 3.891 / 0.762, capture 4.134 / 0.687 ns

These are the flow's own figures. The flat measurement across both levels
(the clock-target script on sign-off's parasitics) has not been run on this
layout yet.

Congestion
----------

The top's global route still ends 1,479 tracks over the adjusted capacity on
1,078 gcell edges, one of them over the raw track count. The detailed router
finishes with no violation regardless. The cut at the foot of the north arm
carries about 760 nets over about 750 tracks. Fencing the banks or the
dispatcher made it far worse (up to 228,000 tracks) and was dropped, and so
was pinning the banks at their pins. What helped: a 45 um centre box that also
holds the core reset synchronizer and the commit's apply register, which had
pulled the north banks south, the channels' east pins laid in stretches by
bus, and a placement density of 0.62. Design-review finding R10 (a top
global route with no overflow) is therefore still a miss.

Shift mode
----------

The functional SDC could not see the test-mode reset paths, and sign-off's
first read gave -2.24 ns of recovery from hresetn in shift mode plus hold
misses between trees that share the scan clock. A shift stage after the
clock tree now brings the other trees into step with the core tree and
repairs both. Scan chain 7 first started on a seq register and broke the
functional budget of scan_in by 0.9 ns. Every chain now starts on the
largest tree.

.. image:: pictures/02-cal_channel-final.png
   :width: 45%

.. image:: pictures/02-aegirine_cal-final.png
   :width: 45%
