Run 10: both levels closed at one commit
========================================

Commit 104a9d5, from a clean worktree with an empty ``build/``:
``make gds views THREADS=8`` (1.8 minutes, both levels from synthesis to
GDS and the channel's views), then ``signoff run signoff/cal_channel.toml
-j 8 --record`` and ``signoff run signoff/aegirine_cal.toml -j 8 --record``,
one after the other::

    SIGNOFF PASS cal_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS aegirine_cal: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's run read the channel's from the same build (``levels``: "passed
in .../signoff/cal_channel/report.json"). On those runs' netlists and
parasitics we then ran ``make flat-timing trunk-plan handoff pin-tables
scan-shift bench-4state THREADS=8``, and every one passed. The generated
trunk tables and pin tables of ``doc/`` come from this layout. A rebuild of
the top in ``/work/main``'s own build gave the same final DEF.

Global route, top
-----------------

The run 08 record names four causes, and each got its own fix:

- Synthesis merged the five banks' read-back mux, so about 170 wires crossed
  each foot of the vertical arm. Each bank's read word is now a kept net
  built inside the bank, and the two banks of each arm are gathered there
  (commit 7e6b983, which names the congestion report). Synthesis gives
  16,382 cells against 16,288, with the same 4,358 registers, and no port or
  wait state changes.
- The north arm could not hold the FIFO, the slave and two banks at a
  density of 0.62. The density is 0.72, the FIFO and the dispatcher's held
  words go into guide boxes by data flow (the FIFO at the top of the north
  arm beside the sequencer pins, the dispatcher in four boxes beside the
  channels' envelope pins), and the capture SRAMs stand at the spine ends.
- The TopMetal1 straps' via stacks took 11 of 28 vertical tracks in their
  columns. The straps now stand every 151.2 um with two-column stacks, sized
  from the top's IR share in the implementation plan (Power). With two
  columns at the old 75.6 um pitch the top was still 16 tracks over, and
  the drop at 151.2 um is 0.60% against the 1% share.
- The channels' east pins began 12 um from the inner corner, inside the
  foot of the arm. They now begin 60 um from it. Before that move the same
  top layout went from 0 to 10 tracks over when only the channel's views
  changed, with all the overflow at the north channels' inner corners on
  the banks' configuration wires, so the top had no margin there.

The clock trunk's double-width rule had been put on the short nets behind
each inserted buffer. It now lies on the long legs, from the root mux to the
first trunk buffer and from each gate to its branch buffer.

Global route, channel
---------------------

The congestion map put all 42 tracks in two columns of gcells just east of
the table SRAM column, at the mouths of the two pin channels, on the table
read data, the LMS table words and the host write data. The SRAMs block
Metal2 to Metal4, so every wire between the two pin channels and into each
mouth runs up the column's east edge on Metal2 and Metal4. A TopMetal1 strap
stood in that column and its via stacks took tracks there. The fixes, each
judged at global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Channel overflow (tracks in gcells)
   * - run 08 layout
     - 42 in 27
   * - two-column rail stacks, table pins moved to the spine side
     - 10 in 6
   * - half-density boxes at each mouth
     - 11 in 8, no gain while the strap stood in the hot column
   * - the strap nearest the column moved over the SRAMs' edge, the mouth
       boxes at a quarter density
     - 2 in 2
   * - pin channels of 18 rows instead of 16
     - 1 in 1
   * - a quarter-density strip along the whole east edge instead of the
       mouth boxes
     - 0

A wider mouth box (43.2 um) gave 3 tracks, since it pushed the logic onto
the next strap column, and was not kept.

How overflow is read
--------------------

The stage's last global route used to be an incremental update after the
repairs. That update stores no congestion markers, so the report it wrote
held the first route's, and the router's own count after it was higher
(the top at 4 tracks on 4 gcell edges where the report gave 0). The stage
now ends with a full route on the repaired placement, with the first route's
markers cleared, and ``scripts/check_global_route.sh`` holds both the report
and the router's own count to zero. The check failed on the channel at 1
track before its last fix. The reserve of each layer is as it was.

ECO stage
---------

Both levels now have an ECO stage between detailed routing and fill
(``flow/LEVEL/eco.tcl``): slew, capacitance and fanout, setup and hold on
extracted wires at the slow and fast corners, with incremental routing of
what it touches. On the closed layouts it changed nothing at either level::

    FLOW eco: 0 cells added, 0 resized, 0 removed, 0 moved
    FLOW eco: nothing changed

On a damaged copy of the channel (six cells of the worst path downsized,
delay cells in a path and a clock, three SRAM input drivers shrunk) it took
setup from -1.052 to +0.010 ns and hold from -0.156 to +0.257 ns with 0
router violations.

Margins
-------

No scan lockup latch borrows time any more, so the top's sign-off setup
figure is a real path again. Flat timing gives the worst functional setup
path, not at a latch, at +0.301 ns inside ``u_ch0`` (NCO phase into the sine
magnitude, the channel's own worst path), and every one of the 56 latches
has at least +0.775 ns onward. In run 08 the figure was 0.000 ns on a
borrowing latch, with the worst path elsewhere at +0.161 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (runs 06 to 08)
     - Run 10
   * - Top final global route
     - 986 tracks over in 553 gcells
     - 0 (report and router)
   * - Channel final global route
     - 42 tracks over in 27 gcells
     - 0 (report and router)
   * - ECO stage
     - none
     - runs at both levels, nothing to change
   * - Setup, func, slow (sign-off)
     - channel +0.199, top 0.000 (lockup latch)
     - channel +0.301, top +0.376 ns
   * - Setup, shift, slow (sign-off)
     - top +0.077 ns
     - top +0.315 ns
   * - Hold, fast (sign-off)
     - channel +0.097, top +0.095 func / +0.046 shift
     - channel +0.095, top +0.085 func / +0.045 shift
   * - Static IR drop
     - channel 0.24%, top 0.19%
     - channel 0.23% (2.76 mV), top 0.60% (7.24 mV)
   * - Power, sustained workload
     - 262.3 mW, channel 57.5 mW
     - 256.1 mW, channel 56.2 mW
   * - Insertion, skew, channel port spread (flat, slow)
     - 3.017, 0.401, 0.072 ns
     - 2.952, 0.416, 0.111 ns
   * - Mutants killed, all and control
     - channel 28/30, top 26/30
     - channel 28/30 and 18/20, top 27/30 and 18/20
   * - Coverage, lines and branches
     - channel 99.7 / 99.5%, top 99.3 / 98.6%
     - channel 99.7 / 99.5%, top 99.3 / 98.6%
   * - Die
     - computed from the netlist
     - held at 1,173,732 and 5,688,135 um2 (goals pass)

The top's IR drop tripled with the sparser grid and stays within its share.
The channel port spread grew from 0.072 to 0.111 ns against its 0.3 ns
target. Sign-off's ``clocks`` check passed at both levels.

Not run here: ``signoff run --release`` and the stricter antenna deck of
the sign-off help (both run on the release run's layout, run 11), and timing
of scan capture mode, which has no constraints.

.. image:: pictures/10-aegirine_cal-final.png
