Run 24: release run of 1.4
==========================

Release 1.4 was built and signed off by one ``make signoff THREADS=8`` on a
clean checkout of commit 8714eb4, beside the locked files, with an empty
build folder and an empty ``HOME``. It took 1,846 s (30.8 minutes) from
synthesis to the last four-state run. Every figure of release 1.4 in the
README comes from this run.

Verdicts::

    SIGNOFF PASS cal_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN aegirine_cal (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The channel ran with ``--release`` and passed every check, ``record``
included (17 figures within 2% of ``runs/signoff.csv``, written in run 23).
The top ran without it, since its mutant row is open; every other check
passed, ``record`` (18 figures) and ``goals`` (power 154.08 mW against the
new 155.6 mW) included. Its mutant check, from the log::

    OPEN  mutants      1 of 2 items passed, 408 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

That row is the ``tool:`` row of ``signoff/pending``, unchanged since
release 1.2.

Same layouts as release 1.3
---------------------------

The final DEFs of both levels are byte for byte those of runs 21 to 23 (md5
``a469e977...`` for the channel and ``2f64654d...`` for the top). The
flow's capture round found nothing to repair, and the timing of every mode
on the final layouts passed before sign-off::

    FLOW modes: capture, fast corner: setup slack 15.322 ns, hold slack 0.108 ns    (channel)
    FLOW modes: capture, fast corner: setup slack 18.830 ns, hold slack 0.100 ns    (top)

Capture mode at sign-off
------------------------

Slack in ns from the runs' ``report.json``, each mode timed at three
corners:

.. list-table::
   :header-rows: 1

   * - Level
     - Capture setup, slow / typical / fast
     - Capture hold, slow / typical / fast
     - Func setup / hold
     - Shift setup / hold
   * - ``cal_channel``
     - +14.425 / +14.994 / +15.322
     - +0.323 / +0.186 / +0.103
     - +0.306 / +0.103
     - +28.317 / +0.103
   * - ``aegirine_cal``
     - +17.078 / +18.217 / +18.846
     - +0.248 / +0.139 / +0.067
     - +0.320 / +0.097
     - +1.170 / +0.067

Cell area (520,920 and 403,000 um2), power (34.56 mW a channel, 154.08 mW
in all), IR drop, routing, antenna, DRC and LVS are those of run 22. The
sign-off's DRC took 400 s at the channel and 650 s at the top (366 s and
675 s in run 22, 935 s and 723 s in run 23).

Project checks
--------------

Flat timing (``make flat-timing``), every line PASS::

    capture slow  setup all paths  17.078 ns  u_ch0/g_tone[1].u_ref_delay.entry[5][20] -> scan_lockup_5_4/D
                  into / out of the channels  17.117 / 17.078 ns; 56 lockup latches, none borrowing
                  scan enable  11.192 ns  scan_en -> u_ch0/g_tone[1].u_ref_delay.g_entry[7].u_load_gate.u_cell/SCE
    capture fast  hold  all paths   0.076 ns  g_bank[2] shadow_phase_step[8] -> g_bank[2] active[229]
                  into / out of the channels  0.246 / 0.224 ns
                  scan enable  0.028 ns  scan_en -> u_clock_control.frame_bits[14]/SCE

Func and shift read as in run 22 (func +0.305 / +0.097 ns, shift +0.075 /
+0.076 ns).

Clock targets (``make clock-targets``): the five regional gates pass in
three modes at three corners (45 rows), with setup at least +3.337 ns in
func and +36.886 ns in shift and capture, and hold at least +0.791 ns in
each; every gate's test pin is low in func and capture. Func slow:
insertion 3.266 ns, skew 0.415 ns, channel ports 0.029 ns apart, first leg
0.044 ns against 0.039 to 0.054 ns. Capture, by root mux::

    PASS capture slow: the root muxes clock all 21130 registers on scan_clk, skew across them 0.415 ns
    PASS capture typ: the root muxes clock all 21130 registers on scan_clk, skew across them 0.273 ns
    PASS capture fast: the root muxes clock all 21130 registers on scan_clk, skew across them 0.220 ns

with means of 3.334 / 3.360 / 3.343 ns (core, ``seq``, ``hclk``) at the
slow corner, as in run 23.

The mutant stand-in (``make mutants-stand-in``): the copy with vector
memories is proved equal to the routed top (exit 0), and its draw passes at
28 of 30 and 18 of 20. Scan shift: every chain of both levels shifts (8 and
8 passed). The four-state runs pass on the RTL and on the routed netlists.

Not run here: ``make handoff`` and ``make pin-tables``, which the release
run does not call; they ran on the same layouts in run 23, and the pin
tables came out unchanged.

Continuous integration
----------------------

``.ci/run`` on a clean checkout of 8714eb4, with an empty ``HOME``, after
the release run: 13 steps passed, none failed, none open, in 942 s. Its
flow step builds both levels through GDS and ``make modes``.
