Run 01: first placement of both levels
======================================

Commit d1f36d3, four tones, placement only, before scan insertion and the
clock tree. Both levels were taken from the first synthesis through the
floorplan, the power grid and timing-driven placement with repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Worst setup slack
     - Global-route overflow after placement
   * - ``cal_channel``
     - 1031.04 x 1031.94
     - 61.9% at floorplan, 63.3% placed
     - +0.522 ns
     - 4 tracks
   * - ``aegirine_cal``
     - 2252.64 x 2279.34
     - 61.8% of the cross at floorplan, 64.6% placed
     - +0.146 ns
     - 2,940 tracks, 25 edges short

From the logs::

    FLOW place: worst setup slack 0.522 ns, WNS 0.000 ns, TNS 0.000 ns (slow corner)
    FLOW place: utilization 63.3% of 1032764 um2
    FLOW place: worst setup slack 0.146 ns, WNS 0.000 ns, TNS 0.000 ns (slow corner)
    FLOW place: utilization 64.6% of 825356 um2

The first top placement with the channel's east pins packed within 360 um
of the inner corner overflowed by about 20,000 tracks in the vertical arm.
The pins now spread over 600 um of the side at three-track spacing, and the
top's layer adjustments were lowered to 0.15 and 0.1. The channel's north
pins stay within 150 um of the corner, clear of the capture SRAMs in the
spine. The remaining overflow sits where the east capture SRAMs start, next
to the pins of ``u_ch2`` and ``u_ch3``, and must be gone before detailed
routing.

The dispatcher's 690 flops do not fit the 190 x 193 um centre and settled
about 300 um north of it. Only the five regional gates, their enable
registers and the frame counter are fenced in the centre.

Not run here: scan insertion, the clock tree, routing, hold timing and
sign-off beyond the early check, which passes on both placed layouts.

.. image:: pictures/01-cal_channel-place.png
   :width: 45%

.. image:: pictures/01-aegirine_cal-place.png
   :width: 45%
