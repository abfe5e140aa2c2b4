Run 33: release run of 1.8
==========================

Release 1.8 was built and signed off by one ``make signoff THREADS=8`` on a
clean checkout of commit e9c7d08, beside the locked files, with an empty
build folder and an empty ``HOME``. It took 1,998 s (33.3 minutes) from
synthesis to the last of the four-density global routes. Every figure of
release 1.8 in the README comes from this run.

Verdicts::

    SIGNOFF PASS cal_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN aegirine_cal (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The channel ran with ``--release`` and passed every check, ``lock`` and
``record`` included. The top ran without it, since its mutant row is open;
every other check passed, ``record`` (its figures within 2% of run 32's)
and ``goals`` included::

    OPEN  mutants      1 of 2 items passed, 421 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model

DRC ended 281 s into the channel's run and 656 s into the top's (run 31:
377 and 724 s).

Same layouts as run 32
----------------------

The final DEFs are byte for byte those of run 32 (md5 ``b31be173...`` for
the top, ``d252b5bb...`` for the channel), and so is the flow's timing of
every mode on them (``modes.log``)::

    FLOW modes: func, slow corner: setup slack 0.360 ns, hold slack 0.295 ns      (channel)
    FLOW switch: slow corner, setup slack 27.028 ns ..., latest arrival 3.156 ns after the port   (top)

Sign-off figures
----------------

Slack by mode, setup at the slow corner and hold at the fast one (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Channel
     - Top
   * - func
     - +0.429 / +0.100
     - +0.290 / +0.091
   * - shift
     - +14.056 / +0.100
     - +1.275 / +0.084
   * - capture
     - +14.056 / +0.100
     - +17.084 / +0.084

Power in the sustained workload 154.90 mW (the channel 34.82 mW, the top's
own logic 15.61 mW), against the goal of 155.6 mW. Static drop 0.45% at the
top (5.35 mV) and 0.19% in the channel (2.33 mV). Cell area of the top
402,296 um2, 0.76% under release 1.5's 405,388 um2.

The project's scripts
---------------------

- Flat timing (``make flat-timing``): func setup +0.263 ns (into the
  channels +0.263 ns, out of them +0.359 ns) and hold +0.091 ns; shift
  setup +0.298 ns and hold +0.086 ns; capture setup +17.057 ns and hold
  +0.086 ns; no lockup latch borrows. The switch of ``scan_en``: setup
  +27.033 ns, latest endpoint 3.320 ns after the port, hold +1.714 ns slow
  and +0.695 ns fast, channel pins 1.164 to 1.325 ns (slow) and 0.515 to
  0.596 ns (fast), no limit broken.
- Clock targets: core insertion 3.199 ns, skew 0.300 ns, the four channel
  clock pins 0.030 ns apart, every regional gate's enable at least +3.566 ns
  (func) and +37.114 ns (shift and capture) of setup and +0.779 ns of hold,
  the first leg's slew 0.043 ns against 0.039 to 0.049 ns.
- Mutant stand-in: the copy with vector memories is proved equal to the
  routed top, and the same draw catches 28 of 30 and 19 of 20 in control:
  ``mutants`` passes on it.
- Scan shift: 8 chains of 523 to 524 in the channel and 2,639 to 2,642 at
  the top (21,119 scan flops), each shifts through.
- Four-state runs on the RTL and on the routed netlists pass;
  ``make bench-resets`` passes its five runs and ``make bench-bounds`` its
  fourteen, with the figures of run 30.
- ``make route-densities``: every density passes, router and congestion
  report at 0, setup at global route +0.331, +0.316, +0.195 and +0.296 ns
  at 0.45, 0.50, 0.55 and 0.60.

Hand-off
--------

``make handoff``, ``make pin-tables`` and ``make trunk-plan`` ran on this
run's layouts and sign-off parasitics: ``doc/integration_pins.rst`` and
``doc/trunk_tables.rst`` are generated again, and the hand-off's checks pass
(42 for the channel, 48 for the top). The mean register arrivals at the
slow corner are 2.938 ns (core), 2.969 ns (seq), 2.960 ns (hclk), 3.121 ns
(scan) and 1.233 ns in the channel, 0.03 to 0.13 ns later than release
1.7's.

Continuous integration and the earlier release
----------------------------------------------

``.ci/run`` on a clean checkout of e9c7d08 with an empty ``HOME`` ran 16
steps in 1,022 s: 16 passed, none failed and none open. A clean checkout of
ba28680 (release 1.7) still rebuilds that release: its flow at 8 threads
gave the final DEFs of run 31 byte for byte (``2834b577...`` and
``84843066...``) in 130 s.

Not run here: the gate checks (``make gate-check``), the power table by
bank (``make power-loads``) and the sizing study at other tone counts. The
RTL is release 1.7's.
