Run 15: release 1.2, power recovery
===================================

Release 1.2 is release 1.1 with its rarely loaded register banks clocked
through clock gates instead of holding through muxes, its clock trees built
through those gates, two more rounds on the routed layouts (shift-mode hold
and setup, power recovery) and its pins frozen where release 1.1 has them.
The changes follow the power table of run 14 (doc/power_table.rst); the plan
lists them under Power recovery.

Every figure below comes from the sign-off runs of this record, made in the
working tree at commit bbaf228 with ``signoff run signoff/NAME.toml -j 8
--record`` on layouts that the flow built at 8 threads, and from the
project's scripts on those runs. The channel's run was made before the top's
last two flow commits, which change only the top; the channel's final DEF,
GDS and timing views at bbaf228 are byte for byte those it judged (md5). No
release run from a clean checkout was made (see Not done).

What changed
------------

- RTL (commit 5fb8432): 77 ``cal_clock_gate`` instances in each channel and
  74 in the top's own logic, one a bank, each with ``scan_en`` on its test
  input, in place of the hold muxes of banks B1, B3, B8, B11, B12, B19, B24,
  B28, B35, B54, B63 and B65, and three gates in the cmac, one a pipeline
  stage, opened by the valid bit of the operation that enters it. Each gated
  bank asserts in the RTL that its gate is open whenever its former load
  condition holds; ``make gate-check`` shows two of these checks failing on
  an enable that misses loads.
- Clock stage (commit 144beba): the top builds the banks' gated nets before
  their parent trees, the first-leg buffer of ECO 1 (``core_trunk_0``) is
  part of the trunk that the clock stage builds, and the lockup latches'
  trees are held back to the channels' registers.
- Rounds on the routed layout (commit 47605a8 and this record): see
  Closure.
- Pins (this record): the floorplan places every signal pin of each level at
  the centre, layer and size that release 1.1's final layout gives it
  (``flow/LEVEL/pins.tcl``, written by ``scripts/pin_freeze.py`` from the
  final DEFs of commit e3e453f).

Closure
-------

The first whole sign-off of the top after the RTL and clock changes failed
in three checks:

- ``slack``: hold in shift mode, -0.026 ns at the fast corner and -0.004 ns
  at the typical one, 91 ends, all on paths from host-clock registers into
  the core's gated banks (the B3 active copies from their shadow registers,
  the table fields of ``u_core_access``). On the routed wires the host
  clock's registers arrived 0.13 ns before the core clock's, where the shift
  stage had set them in step on placement estimates. The new ``eco_shift``
  round holds the early trees back again on the extracted wires (one or two
  ``sg13g2_buf_2`` at the host clock's root) and repairs the hold misses
  that remain. A trial that repaired hold alone at a margin of 0.06 ns added
  1,494 buffers; setting the trees in step first left 20 ends under zero and
  49 under 0.045 ns.
- ``mutants``: 22 of 30 caught at the top, against 85%. The draw follows the
  RTL, which changed, and the testbench is held at release 1.1's; the item
  is open in ``signoff/pending`` with each survivor's reason.
- ``record``: the figures of release 1.1 were still recorded.

The power recovery round (``recover``) was tried on the channel first. The
repair's power recovery sized 603 to 733 gates down for 0.2 to 0.4% of the
cell area and took each attempt back, because its last step left the worst
slack 4 to 13 ps under the margin (0.22 and 0.25 ns, with ``-recover_power``
at 50 and 100, and with the finishing step left out). On the top it kept
about 400 gates sized down. A first top with recovery failed shift-mode
setup by 1.55 ns: test mode runs the resets from their ports to the
registers within one core period, and the recovery had sized that logic down
on functional slack. The round now keeps the cells behind the reset ports as
they are (759 cells at the top).

The generated pin tables then showed that both levels' pins had moved
against release 1.1: the pin placer follows the netlist, and the netlist
changed. The floorplans now place the pins from release 1.1's layouts. With
those pins the channel's table ports and the top's north stretch, where the
gated banks of ``u_ch1`` and ``u_ch2`` stand, came out 1 and 5 tracks over
at global route; a table-port box filled to 0.5 instead of 0.55 and a top
placement density of 0.68 instead of 0.72 took both to 0. The routed top
then had +0.16 ns of shift-mode setup on the host reset's paths into the
south banks, under the bar of +0.20 ns, and the ``eco_shift`` round also
repairs shift-mode setup to a margin of 0.25 ns, only adding and enlarging
cells.

Results
-------

Sign-off, at commit bbaf228 (``signoff run signoff/NAME.toml -j 8
--record``)::

    SIGNOFF PASS cal_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN aegirine_cal (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    OPEN  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught

Timing, sign-off, worst slack (ns):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup, slow
     - Hold, fast
     - Release 1.1 (run 13)
   * - ``cal_channel``, func
     - +0.298
     - +0.097
     - +0.301 / +0.095
   * - ``cal_channel``, shift
     - +28.36
     - +0.097
     - 
   * - ``aegirine_cal``, func
     - +0.326
     - +0.098
     - +0.377 / +0.084
   * - ``aegirine_cal``, shift
     - +0.148 (under the +0.20 ns bar)
     - +0.052
     - +0.315 / +0.039

Flat timing across the hierarchy (``make flat-timing``, sign-off netlists and
parasitics): func setup +0.298 ns (inside a channel's cmac), into the
channels +0.306 ns, out of them +0.358 ns; func hold +0.086 ns; shift setup
+0.162 ns (the host reset's path above), shift hold +0.080 ns; 56 lockup
latches, none borrowing. The project's timer reads the top's worst shift-mode
hold path 30 to 60 ps better than sign-off does (+0.046 against +0.017 ns on
the layout before the last margin change), which is why the shift round
repairs hold to 0.10 ns.

Clock targets (``make trunk-plan``, flat, func, slow): core insertion
delay 3.477 ns (at most 5.1; 2.931 ns in release 1.1), skew 0.379 ns over
19,417 registers and macros, those behind the bank gates included (at most
0.7; 0.416 ns), the four channel clock ports 1.852 to 1.898 ns, 0.046 ns apart
(within 0.3), first leg 0.044 ns against 0.040 to 0.051 ns at the later trunk
buffers, and the five regional gates' enables at least +3.483 ns of setup
and +0.861 ns of hold over both modes and three corners (30 checks, all
PASS). The trunk tables are in doc/trunk_tables.rst.

Power, sign-off, sustained workload, typical corner (the power table,
doc/power_table.rst, has every level, group, unit, bank and gate):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.1
     - Release 1.2
   * - Whole block
     - 256.119
     - 158.480 (goal at most 217.7: passes)
   * - One channel
     - 56.218
     - 35.751
   * - Top's own logic
     - 31.246
     - 15.477
   * - Clock, whole block
     - 70.792
     - 33.019
   * - Sequential, whole block
     - 133.216
     - 76.163
   * - Combinational, whole block
     - 44.951
     - 42.138
   * - Macro, whole block
     - 7.160
     - 7.159

The gated banks, from the table's bank rows (block mW, release 1.1 to 1.2,
flops): B1 reference delay entries 37.898 to 2.921, B3 active copies 6.301
to 0.004, B8 frequencies and loop delay 3.409 to 0.052, B11 held words 2.606
to 0.859, B12 FIFO words 2.108 to 0.955, B14 to B17 cmac products about 1.35
to 0.55 to 0.71 each, now loading 11.8 times a frame instead of 32. The
shadow fields of the configuration banks (B19, B35) are registers of their
own in 1.2, so the table lists them under their new names, with loads not
counted by the RTL run's monitors, which follow 1.1's registers. The list of
every gate with its flops, enable cycles per frame and power is the table's
Clock gates in the units. The 1.2 bank loads come from an RTL run of the
working tree, whose RTL is that of commit 5fb8432. Glitch power is not
counted by sign-off, and no glitch saving is claimed.

Size: 115,456 cells at synthesis (4 x 26,580 + 9,136; release 1.1 134,634),
141,682 (4 x 31,187 + 16,934) placed without fill and 20 SRAMs, against the estimate of about
136,000 cells as placed; the count fell with the hold muxes and was not
padded. Cell area: channel 525,057 um2 (550,725), top 403,597 um2
(434,578). Global route: 0 tracks over at both levels; router: 0
violations. Static IR drop: channel 0.22% (2.66 mV), top 0.59%.
Coverage: channel 99.7% of lines and 99.6% of branches, top 99.4% / 98.6%.
Mutants: channel 29 of 30 and 18 of 20; top 22 of 30 and 18 of 20
(open).

The project's own runs on these layouts: scan shift through every chain
(8 passed at the channel, 8 at the top, 4,188 and 21,110 scan flops), the
four-state reset run on the RTL and on the routed netlists (``BENCH PASS``
each), ``make handoff`` (30 and 36 checks passed) and ``make pin-tables``,
whose pin and supply tables equal release 1.1's; only their first line (the
top's DEF is now ``build/aegirine_cal/final.def``) and the clock insertion
table (the Liberty models' clock tree paths) changed.

Pictures
--------

.. image:: pictures/15-aegirine_cal-final.png
   :width: 45%
.. image:: pictures/15-cal_channel-final.png
   :width: 45%

The worst paths, cells highlighted (``make path-pictures``):

- ``pictures/15-aegirine_cal-worst-setup.png``: shift mode, +0.148 ns,
  ``hresetn`` to ``g_bank[3].u_bank.g_channel.shadow_frequency[2][26]``, 28
  cells over 147 x 1,696 um, up the south arm.
- ``pictures/15-aegirine_cal-worst-hold.png``: shift mode, +0.052 ns, a
  shadow scale register into its active copy in bank 0, two cells.
- ``pictures/15-cal_channel-worst-setup.png``: +0.298 ns, the cmac's operand
  register through the multiplier, 34 cells over 211 x 259 um.
- ``pictures/15-cal_channel-worst-hold.png``: +0.097 ns, the ``env_phase``
  input into the predistortion's first register.

Not done
--------

- No release run from a clean checkout and no ``signoff run --release``:
  the top has an open item, which ``--release`` does not allow, and the time
  went to closure. CI (``.ci/run``) was not run on this commit.
- Shift-mode setup at the top stays at +0.148 ns, under the +0.20 ns bar of
  this release (README, Closed and open).
- The top's mutant draw stays open (``signoff/pending``).
- The sign-off DRC of the top took from about 20 minutes to over two hours
  on layouts of this release that differ by a few hundred cells; two runs
  were stopped in their DRC when the layout changed under them.

