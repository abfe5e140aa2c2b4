Run 31: release run of 1.7
==========================

Release 1.7 was built and signed off by one ``make signoff THREADS=8`` on a
clean checkout of commit ba28680, beside the locked files, with an empty
build folder and an empty ``HOME``. It took 2,178 s (36.3 minutes) from
synthesis to the last of the four-density global routes. Every figure of
release 1.7 in the README comes from this run.

Verdicts::

    SIGNOFF PASS cal_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN aegirine_cal (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The channel ran with ``--release`` and passed every check, ``lock`` and
``record`` included. The top ran without it, since its mutant row is open;
every other check passed, ``record`` (18 figures within 2% of run 30's) and
``goals`` included::

    OPEN  mutants      1 of 2 items passed, 408 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

DRC ended 377 s into the channel's run and 724 s into the top's (run 29:
734 and 1,451 s).

Same layouts as run 30
----------------------

The final DEFs are byte for byte those of run 30 (md5 ``2834b577...`` for
the top, ``84843066...`` for the channel, release 1.5's and 1.6's), and so
is the flow's timing of every mode on them (``modes.log``)::

    FLOW modes: func, slow corner: setup slack 0.313 ns, hold slack 0.251 ns      (top)
    FLOW modes: capture, fast corner: setup slack 18.830 ns, hold slack 0.100 ns  (top)
    FLOW switch: slow corner, setup slack 26.909 ns ..., latest arrival 2.866 ns after the port   (top)

Sign-off figures
----------------

Slack by mode, setup at the slow corner and hold at the fast one (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Channel setup / hold
     - Top setup / hold
   * - func
     - +0.327 / +0.095
     - +0.289 / +0.098
   * - shift
     - +29.021 / +0.095
     - +1.668 / +0.070
   * - capture
     - +14.387 / +0.095
     - +17.044 / +0.070

Power in the sustained workload 154.57 mW (the channel 34.76 mW, the top's
own logic 15.52 mW), against the goal of 155.6 mW. Static drop 0.43% at the
top (5.20 mV) and 0.21% in the channel. Cell area of the top 406,433 um2,
0.26% over release 1.5's 405,388 um2 (the goal allows 1%).

The project's scripts
---------------------

- Flat timing (``make flat-timing``): func setup +0.287 ns (into the
  channels +0.428 ns, out of them +0.287 ns) and hold +0.098 ns; shift
  setup +1.485 ns and hold +0.081 ns; capture setup +17.043 ns and hold
  +0.081 ns; no lockup latch borrows. The switch of ``scan_en``: setup
  +26.982 ns, latest endpoint 3.127 ns after the port, hold +1.711 ns slow
  and +0.707 ns fast, channel pins 1.083 to 1.238 ns (slow) and 0.474 to
  0.558 ns (fast), no limit broken.
- Clock targets: core insertion 3.207 ns, skew 0.365 ns, the four channel
  clock pins 0.062 ns apart, every regional gate's enable at least +3.521 ns
  (func) and +37.069 ns (shift and capture) of setup and +0.763 ns of hold,
  the first leg's slew 0.045 ns against 0.039 to 0.057 ns.
- Mutant stand-in: the copy with vector memories is proved equal to the
  routed top, and the same draw catches 28 of 30 (5 proved equivalent and
  redrawn) and 19 of 20 in control: ``mutants`` passes on it.
- Scan shift: 8 chains of 524 in the channel and 2,639 to 2,642 at the top
  (21,119 scan flops), each shifts 256 bits through.
- Four-state runs on the RTL and on the routed netlists pass;
  ``make bench-resets`` passes its five runs and ``make bench-bounds`` its
  fourteen, with the figures of run 30.
- ``make route-densities``: open as listed, 87, 8, 15 and 5 router edges
  over at 0.45, 0.50, 0.55 and 0.60, as in run 30.

Hand-off
--------

``make trunk-plan``, ``make pin-tables`` and ``make handoff`` ran on this
run's layouts and sign-off parasitics: ``doc/trunk_tables.rst`` and
``doc/integration_pins.rst`` are generated again, and the hand-off's 48
checks pass. The mean register arrivals at the slow corner are 2.905 ns
(core), 2.838 ns (seq), 2.906 ns (hclk) and 3.078 ns (scan), 0.03 to 0.17
ns earlier than release 1.6's.

Continuous integration and the earlier release
----------------------------------------------

``.ci/run`` on a clean checkout of ba28680 with an empty ``HOME`` ran 14
steps in 1,158 s: 14 passed, none failed, and the two global-route steps of
the top open as listed in ``signoff/pending``. A clean checkout of ea7765c
(release 1.6) still rebuilds that release: its flow at 8 threads gave the
final DEFs of run 29 byte for byte (``ad475984...`` and ``84843066...``) in
157 s.

Not run here: the gate checks (``make gate-check``, run on the new RTL in
run 30), the power table by bank (``make power-loads``) and the sizing
study at other tone counts beyond synthesis at 2 tones.
