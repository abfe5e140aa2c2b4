Runs
====

One row per run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.2 ns setup uncertainty, from the
flow's own timer unless the row says sign-off. Overflow is the global
router's count of overflowing tracks, from run 06 on counted from its
congestion report together with the gcells over capacity, and from run 10 on
also from the router's own count after the stage's final route. Area is the
core area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Core area (um2)
     - Utilization
   * - `01 <01-first-placement.rst>`_
     - d1f36d3
     - cal_channel
     - placement, no scan
     - 0 (worst +0.522)
     - 0
     - not timed
     - 4
     - not routed
     - 1,032,764
     - 63.3%
   * - `01 <01-first-placement.rst>`_
     - d1f36d3
     - aegirine_cal
     - placement, no scan
     - 0 (worst +0.146)
     - 0
     - not timed
     - 2,940
     - not routed
     - 822,100 (cross)
     - 64.6%
   * - `02 <02-first-route.rst>`_
     - 1311785
     - cal_channel
     - detailed route, fill, GDS
     - 0 (worst +0.110)
     - 0
     - +0.095 (fast)
     - 3
     - 0
     - 1,132,817
     - 64.9%
   * - `02 <02-first-route.rst>`_
     - 1311785
     - aegirine_cal
     - detailed route, fill, GDS
     - 0 (worst 0.000, lockup latches)
     - 0
     - +0.105 (fast)
     - 1,479
     - 0
     - 921,632 (cross)
     - 68.5%
   * - `03 <03-hreadyout-after-reset.rst>`_
     - not committed
     - aegirine_cal
     - clock tree, then global route stopped
     - -3.898
     - -3.898
     - +0.094 (fast)
     - 18,969
     - not routed
     - 938,477 (cross)
     - 66.9%
   * - `04 <04-channel-signoff.rst>`_
     - 9161c76
     - cal_channel
     - whole sign-off run (layout of run 02)
     - 0 (setup +0.136, sign-off)
     - 0
     - +0.096 (sign-off)
     - 3
     - 0 (router), DRC deck clean
     - 1,132,817
     - 64.9%
   * - `05 <05-top-signoff-first.rst>`_
     - 62217a3
     - aegirine_cal
     - whole sign-off run, stopped in DRC
     - 0 (sign-off, every slack item passed)
     - 0
     - passed (sign-off)
     - 1,479
     - not finished
     - 921,632 (cross)
     - 68.5%
   * - `06 <06-second-review-rtl.rst>`_
     - 4226986
     - cal_channel
     - detailed route, fill, GDS
     - 0 (worst +0.101)
     - 0
     - +0.101 (fast)
     - 42 (27 gcells)
     - 0
     - 1,140,942
     - 65.8%
   * - `06 <06-second-review-rtl.rst>`_
     - 4226986
     - aegirine_cal
     - detailed route, fill, GDS
     - 0 (worst 0.000, lockup latches)
     - 0
     - +0.097 (fast)
     - 986 (553 gcells)
     - 0
     - 937,087 (cross)
     - 68.2%
   * - `07 <07-channel-signoff-pass.rst>`_
     - d3a99e8
     - cal_channel
     - whole sign-off run, SIGNOFF PASS
     - 0 (setup +0.199, sign-off)
     - 0
     - +0.097 (sign-off, fast)
     - 42 (27 gcells)
     - 0 (DRC deck clean)
     - 1,140,942
     - 65.8%
   * - `08 <08-top-signoff-pass.rst>`_
     - fb8896c
     - aegirine_cal
     - whole sign-off run, SIGNOFF PASS
     - 0 (setup 0.000, lockup latch, sign-off)
     - 0
     - +0.046 (sign-off, shift fast)
     - 986 (553 gcells)
     - 0 (DRC deck clean)
     - 937,087 (cross)
     - 68.2%
   * - `09 <09-commit-after-core-reset.rst>`_
     - f074c04
     - cal_channel
     - bench, coverage and mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `09 <09-commit-after-core-reset.rst>`_
     - f074c04
     - aegirine_cal
     - bench, coverage and mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `10 <10-closure.rst>`_
     - 104a9d5
     - cal_channel
     - whole sign-off run, SIGNOFF PASS
     - 0 (setup +0.301, sign-off)
     - 0
     - +0.095 (sign-off, fast)
     - 0 (0 gcells, router 0)
     - 0 (DRC deck clean)
     - 1,140,942
     - 65.6%
   * - `10 <10-closure.rst>`_
     - 104a9d5
     - aegirine_cal
     - whole sign-off run, SIGNOFF PASS
     - 0 (setup +0.315 shift, +0.376 func, sign-off)
     - 0
     - +0.045 (sign-off, shift fast)
     - 0 (0 gcells, router 0)
     - 0 (DRC deck clean)
     - 937,087 (cross)
     - 67.5%
   * - `11 <11-release.rst>`_
     - b20195c
     - cal_channel
     - release run (``make signoff``) and ``--release``, SIGNOFF PASS
     - 0 (setup +0.301, sign-off)
     - 0
     - +0.095 (sign-off, fast)
     - 0 (0 gcells, router 0)
     - 0 (DRC deck clean)
     - 1,140,942
     - 65.6%
   * - `11 <11-release.rst>`_
     - b20195c
     - aegirine_cal
     - release run (``make signoff``) and ``--release``, SIGNOFF PASS
     - 0 (setup +0.315 shift, +0.376 func, sign-off)
     - 0
     - +0.045 (sign-off, shift fast)
     - 0 (0 gcells, router 0)
     - 0 (DRC deck clean)
     - 937,087 (cross)
     - 67.5%
   * - `12 <12-eco1.rst>`_
     - a266f68
     - aegirine_cal, ECO 1
     - ECO on release 1.0's routed top and whole sign-off run, SIGNOFF PASS
     - 0 (setup +0.315 shift, +0.377 func, sign-off)
     - 0
     - +0.039 (sign-off, shift fast)
     - not run again (two nets rerouted by the ECO)
     - 0 (DRC deck clean)
     - 937,087 (cross)
     - 67.5%
   * - `13 <13-release-1.1.rst>`_
     - e3e453f
     - cal_channel, aegirine_cal, aegirine_cal-eco1
     - release run (``make signoff``) and ``--release``, SIGNOFF PASS at all three
     - 0 (top: setup +0.315 shift, +0.377 func, sign-off)
     - 0
     - +0.039 (sign-off, shift fast)
     - 0 (0 gcells, router 0)
     - 0 (DRC deck clean)
     - 937,087 (cross)
     - 67.5%
   * - `14 <14-power-analysis.rst>`_
     - e3e453f
     - cal_channel, aegirine_cal-eco1
     - power analysis of run 13's sign-off folders, no change
     - as run 13
     - as run 13
     - as run 13
     - as run 13
     - as run 13
     - as run 13
     - as run 13
   * - `15 <15-release-1.2.rst>`_
     - bbaf228
     - cal_channel, aegirine_cal
     - release 1.2 (power recovery): whole sign-off runs, channel SIGNOFF PASS, top SIGNOFF OPEN
     - 0 (channel setup +0.298, top +0.326 func, +0.148 shift, sign-off)
     - 0
     - +0.052 (sign-off, shift fast)
     - 0 gcells; router 14 edges at the top (found by CI after the run, see run 16; the record had given 0)
     - 0 (DRC deck clean)
     - 1,140,942 and 937,087 (cross)
     - 63.4% (channel)
   * - `16 <16-release-1.2-closure.rst>`_
     - 968fe57
     - cal_channel, aegirine_cal
     - release 1.2: reset trees, routability-driven placement and input hold at the top; whole sign-off runs, channel SIGNOFF PASS, top SIGNOFF OPEN (mutants)
     - 0 (channel setup +0.298, top +0.435 func, +2.159 shift, sign-off)
     - 0
     - +0.085 (sign-off, shift fast)
     - 0 (0 gcells, router 0)
     - 0 (DRC deck clean)
     - 1,140,942 and 937,087 (cross)
     - 59.2% and 55.5% at the floorplan (open), 63.4% (channel placed)
   * - `17 <17-release-1.2-run.rst>`_
     - 4175aa5
     - cal_channel, aegirine_cal
     - release run of 1.2 (make signoff on a clean checkout): channel SIGNOFF PASS with --release, top SIGNOFF OPEN (mutants)
     - as run 16 (same layouts)
     - 0
     - as run 16
     - as run 16
     - 0 (DRC deck clean)
     - as run 16
     - as run 16
   * - `18 <18-bench-revision.rst>`_
     - f07c635
     - aegirine_cal, cal_channel
     - testbench revision (bench, coverage, mutants, gate-level runs; layouts of run 16): top mutants 23 of 30 (open, tool: prover), stand-in 28 of 30
     - as run 16 (same layouts)
     - 0
     - as run 16
     - as run 16
     - as run 16
     - as run 16
     - as run 16
   * - `19 <19-release-1.2-run.rst>`_
     - dc2ee06
     - cal_channel, aegirine_cal
     - release run of 1.2 with the revised testbench (make signoff on a clean checkout): channel SIGNOFF PASS with --release, top SIGNOFF OPEN (mutants, tool: row; stand-in passes)
     - as run 16 (same layouts)
     - 0
     - as run 16
     - as run 16
     - 0 (DRC deck clean)
     - as run 16
     - as run 16
   * - `20 <20-release-1.3-outlines.rst>`_
     - 417fb6a
     - cal_channel
     - outline of release 1.3 at 62%, through fill and GDS (flow only)
     - 0 (worst +0.235, final)
     - 0
     - +0.108 (fast, final)
     - 0 (report and router)
     - 0 router violations
     - 1,088,531
     - 62.1% floorplan, 66.0% final
   * - `20 <20-release-1.3-outlines.rst>`_
     - 417fb6a
     - aegirine_cal
     - twenty floorplan attempts at global route (A to T, Q taken), Q through fill and GDS (flow only)
     - 0 (worst +0.273, final)
     - 0
     - +0.100 (fast, final)
     - attempts 0 to 228 tracks by the router; Q 0 (report and router)
     - 0 router violations
     - 840,793 (cross)
     - 61.9% floorplan, 71.5% final
   * - `21 <21-release-1.3-signoff.rst>`_
     - 4c61d83
     - cal_channel, aegirine_cal
     - sign-off of run 20's layouts with --record: channel SIGNOFF PASS, top SIGNOFF OPEN (mutants, tool: row)
     - 0 (sign-off: channel +0.306, top +0.320 func, +1.170 shift)
     - 0
     - sign-off: channel +0.103, top +0.097 func, +0.067 shift (fast)
     - 0 (report and router)
     - 0 (DRC deck clean)
     - 1,088,531 and 840,793 (cross)
     - 66.0% and 71.5% final
   * - `22 <22-release-1.3-run.rst>`_
     - f38c15a
     - cal_channel, aegirine_cal
     - release run of 1.3 (make signoff on a clean checkout): channel SIGNOFF PASS with --release, top SIGNOFF OPEN (mutants, tool: row; stand-in passes)
     - as run 21 (same layouts)
     - 0
     - as run 21
     - as run 21
     - 0 (DRC deck clean)
     - as run 21
     - as run 21
   * - `23 <23-release-1.4-capture.rst>`_
     - 7de7b17, 75631a9
     - cal_channel, aegirine_cal
     - scan capture timed on release 1.3's layouts: paths read by domain and corner, capture round of the flow (nothing to repair), sign-off with --record: channel SIGNOFF PASS, top SIGNOFF OPEN (mutants, tool: row)
     - 0 (capture: channel +14.425, top +17.078; func and shift as run 22)
     - 0
     - capture: channel +0.103, top +0.067 (fast), flat +0.076
     - as run 21 (same layouts)
     - 0 (DRC deck clean)
     - as run 21
     - as run 21
   * - `24 <24-release-1.4-run.rst>`_
     - 8714eb4
     - cal_channel, aegirine_cal
     - release run of 1.4 (make signoff on a clean checkout): channel SIGNOFF PASS with --release, top SIGNOFF OPEN (mutants, tool: row; stand-in passes); capture mode passes at both levels and flat
     - as run 23 (same layouts)
     - 0
     - as run 23
     - as run 21
     - 0 (DRC deck clean)
     - as run 21
     - as run 21
   * - `25 <25-release-1.5-enable-tree.rst>`_
     - 19c162d to 4cdd692
     - cal_channel, aegirine_cal
     - scan-enable trees at both levels and the channel's reset tree, switch timed by the flow and flat timing; first and final layouts signed off with --record (channel SIGNOFF PASS; top OPEN on the tool: row, then FAIL on power 156.72 mW against 155.6 mW); CI passes on add7bb1; release run not reached
     - 0 (flow: channel +0.218, top +0.478 func; flat +0.218 func, +0.288 shift, flow parasitics)
     - 0
     - +0.095 channel, +0.099 top (fast, flow)
     - top 7 gcells / 20 edges at density 0.50 (2 / 5 at 0.45, 1 / 3 at 0.55); channel 0
     - 0 router violations
     - 1,088,531 and 840,793 (cross)
     - 66.2% and 71.7% final (cells 522,937 and 404,833 um2)
   * - `26 <26-release-1.5-power-route.rst>`_
     - 4a1914f to 8dacb58
     - cal_channel, aegirine_cal
     - the channel's placement, clock tree and repairs price power, with routability-driven placement at 85%; the top's placement density 0.55; both final layouts signed off with --record (channel SIGNOFF PASS, top SIGNOFF OPEN on the tool: row, power 154.62 mW against 155.6 mW)
     - 0 (sign-off: channel +0.327, top +0.296)
     - 0
     - +0.095 channel, +0.079 top (fast, sign-off)
     - 0 at both levels (top at 0.50: 8 gcells / 16 edges, 0.45: 3 / 16, 0.60: 8 / 100)
     - 0 router violations, DRC deck clean
     - 1,088,531 and 840,793 (cross)
     - 66.2% and 71.8% final (cells 522,908 and 405,388 um2)
   * - `27 <27-release-1.5-run.rst>`_
     - 5fc1375
     - cal_channel, aegirine_cal
     - release run of 1.5 (make signoff on a clean checkout): channel SIGNOFF PASS with --release, top SIGNOFF OPEN (mutants, tool: row; stand-in passes), power 154.62 mW; flat timing and clock targets pass; CI 13 passed on 5fc1375; a clean checkout of 8714eb4 rebuilds release 1.4
     - 0 (sign-off: channel +0.327, top +0.296; flat +0.271 func, +0.211 shift)
     - 0
     - +0.095 channel, +0.079 top (fast, sign-off); flat +0.081
     - 0 at both levels
     - 0 router violations, DRC deck clean
     - 1,088,531 and 840,793 (cross)
     - 66.2% and 71.8% final (cells 522,908 and 405,388 um2)
   * - `28 <28-release-1.6-east-arm.rst>`_
     - 117d377
     - aegirine_cal
     - the east arm's wires counted against its tracks; make route-densities; rail stacks left out at the strip's entry and the top metals without adjustment; final layout signed off with --record: SIGNOFF OPEN (mutants, tool: row), power 154.69 mW
     - 0 (sign-off +0.334)
     - 0
     - +0.074 (fast, sign-off)
     - 0 at density 0.55 and 0.45; 5 and 4 Metal4 edges at 0.50 and 0.60 (vertical arms), the east arm within capacity at all four
     - 0 router violations, DRC deck clean
     - 840,793 (cross)
     - 71.5% final (cells 403,370 um2)
   * - `29 <29-release-1.6-run.rst>`_
     - ea7765c
     - cal_channel, aegirine_cal
     - release run of 1.6 (make signoff on a clean checkout): channel SIGNOFF PASS with --release, top SIGNOFF OPEN (mutants, tool: row; stand-in passes), power 154.69 mW; flat timing and clock targets pass; four-density global route open (0 / 5 / 0 / 4 edges); CI 13 passed, 1 open as listed
     - 0 (sign-off: channel +0.327, top +0.334; flat +0.321 func, +0.804 shift)
     - 0
     - +0.095 channel, +0.074 top (fast, sign-off); flat +0.076
     - 0 at both levels (the top at 0.55)
     - 0 router violations, DRC deck clean
     - 1,088,531 and 840,793 (cross)
     - 66.2% and 71.5% final (cells 522,908 and 403,370 um2)
   * - `30 <30-release-1.7-resets.rst>`_
     - 673d7e2
     - cal_channel, aegirine_cal
     - RTL mends of release 1.7 (core reset and the host-access results, sequencer reset and the FIFO head, one tone count for both levels), make bench-resets and make bench-bounds; the capture round pads reset pins under its removal margin; channel SIGNOFF PASS with --release on release 1.6's layout, top signed off with --record: SIGNOFF OPEN (mutants, tool: row), power 154.57 mW
     - 0 (sign-off +0.289)
     - 0
     - +0.070 (fast, sign-off, shift)
     - top 15 Metal4 edges at density 0.55 (5 gcells of the report), all in the south arm's bank stretch; 87 / 8 / 15 / 5 at 0.45 to 0.60
     - 0 router violations, DRC deck clean
     - 840,793 (cross)
     - 71.9% final (cells 406,433 um2)
   * - `31 <31-release-1.7-run.rst>`_
     - ba28680
     - cal_channel, aegirine_cal
     - release run of 1.7 (make signoff on a clean checkout): channel SIGNOFF PASS with --release, top SIGNOFF OPEN (mutants, tool: row; stand-in passes), power 154.57 mW; flat timing and clock targets pass; project's RTL tests pass; two global-route targets open (15 edges at 0.55; 87 / 8 / 15 / 5 at the four densities); CI 14 passed, 2 open as listed; release 1.6 rebuilt byte for byte
     - 0 (sign-off: channel +0.327, top +0.289; flat +0.287 func, +1.485 shift)
     - 0
     - +0.095 channel, +0.070 top (fast, sign-off); flat +0.081
     - channel 0; top 15 Metal4 edges at 0.55 (5 gcells of the report)
     - 0 router violations, DRC deck clean
     - 1,088,531 and 840,793 (cross)
     - 66.2% and 71.9% final (cells 522,908 and 406,433 um2)
   * - `32 <32-release-1.8-arm-pins.rst>`_
     - b7cdeb3
     - cal_channel, aegirine_cal
     - the channels' arm pins stretched from 600 to 975 um below the inner corner by one factor, the west strip's entry without rail stacks; one-column rail stacks tried and dropped; both levels signed off with --record: channel SIGNOFF PASS, top SIGNOFF OPEN (mutants, tool: row), power 154.90 mW; flat timing and clock targets pass
     - 0 (sign-off: channel +0.429, top +0.290; flat +0.263 func)
     - 0
     - +0.100 channel, +0.084 top (fast, sign-off); flat +0.086
     - 0 at both levels; the top's global route 0 at all four densities
     - 0 router violations, DRC deck clean
     - 1,088,531 and 840,793 (cross)
     - 66.2% and 71.4% final (cells 522,368 and 402,296 um2)
   * - `33 <33-release-1.8-run.rst>`_
     - e9c7d08
     - cal_channel, aegirine_cal
     - release run of 1.8 (make signoff on a clean checkout): channel SIGNOFF PASS with --release, top SIGNOFF OPEN (mutants, tool: row; stand-in passes), power 154.90 mW; flat timing and clock targets pass; project's RTL tests pass; the top's global route closes at all four densities; hand-off checks pass; release 1.7 rebuilt byte for byte
     - 0 (sign-off: channel +0.429, top +0.290; flat +0.263 func, +0.298 shift)
     - 0
     - +0.100 channel, +0.084 top (fast, sign-off); flat +0.086
     - 0 at both levels; the top 0 at all four densities
     - 0 router violations, DRC deck clean
     - 1,088,531 and 840,793 (cross)
     - 66.2% and 71.4% final (cells 522,368 and 402,296 um2)
   * - `34 <34-reset-path-trial.rst>`_
     - 873decf
     - aegirine_cal
     - trial: the core reset's first inverter placed beside its loads before the port's tree (six repeaters); flat shift setup +1.362 ns, but the shift-mode round added 766 hold cells, the top's cell area +2.4% and 72.5% of the cross, over the floorplan check's 72%; taken back (b9583cc). The west strip's entry rule left out with the kept pins: global route closes at all four densities
     - 0 (sign-off +0.232)
     - 0
     - +0.086 (fast, sign-off)
     - 0 at the kept density and at all four densities
     - 0 router violations, DRC deck clean
     - 840,793 (cross)
     - 72.5% final, over the 72% ceiling (cells 411,816 um2)
