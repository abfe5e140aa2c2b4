Run 27: release run of 1.5
==========================

Release 1.5 was built and signed off by one ``make signoff THREADS=8`` on a
clean checkout of commit 5fc1375, beside the locked files, with an empty
build folder and an empty ``HOME``. It took 3,521 s (58.7 minutes) from
synthesis to the last four-state run. Every figure of release 1.5 in the
README comes from this run.

Verdicts::

    SIGNOFF PASS cal_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN aegirine_cal (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The channel ran with ``--release`` and passed every check, ``lock`` and
``record`` included (17 figures within 2% of ``runs/signoff.csv``, written
in run 26). The top ran without it, since its mutant row is open; every
other check passed, ``record`` (18 figures) and ``goals`` included::

    pass power_mw: 154.62 (at most 155.6)
    OPEN  mutants      1 of 2 items passed, 655 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

That row is the ``tool:`` row of ``signoff/pending``, unchanged since
release 1.2, and tried again here with the same result. DRC ended 621 s
into the channel's run and 1,415 s into the top's.

Same layouts as run 26
----------------------

The final DEFs of both levels are byte for byte those of run 26 (md5
``84843066...`` for the channel and ``67552091...`` for the top), and so
are the flow's timing of every mode and of the switch of ``scan_en`` on
them (``modes.log`` of both levels)::

    FLOW modes: func, slow corner: setup slack 0.289 ns, hold slack 0.258 ns      (top)
    FLOW modes: shift, fast corner: setup slack 4.272 ns, hold slack 0.099 ns     (top)
    FLOW switch: slow corner, setup slack 26.880 ns ..., latest arrival 2.982 ns after the port   (top)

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
     - +0.296 / +0.098
   * - shift
     - +29.021 / +0.095
     - +1.286 / +0.079
   * - capture
     - +14.387 / +0.095
     - +17.089 / +0.079

Power in the sustained workload 34.76 mW a channel and 154.62 mW in all;
IR drop 0.21% (2.46 mV) in the channel and 0.42% (5.04 mV) at the top;
cell area 522,908 and 405,388 um2; coverage 99.7% / 99.6% (channel) and
99.4% / 98.8% (top); the channel's mutant draw 29 of 30 and 18 of 20, the
top's 23 of 30 and 18 of 20.

Flat timing and clock targets
-----------------------------

On the release run's sign-off netlists and parasitics (``make flat-timing
clock-targets``, part of ``make signoff``), every line PASS::

    func     setup +0.271 ns (scan_lockup_4_4 -> u_ch1 SCD), hold +0.098 ns (capture SRAM data)
             into / out of the channels: setup +0.271 / +0.458 ns, hold +0.246 / +0.235 ns
    shift    setup +0.211 ns (core_rst_n -> u_ch0 reset pin), hold +0.081 ns (bank 3 shadow -> active)
    capture  setup +17.064 ns, hold +0.081 ns; 56 lockup latches, none borrowing
    scan_en  setup +26.911 ns; latest endpoint 3.126 ns after the port (limit 6.0 ns);
             hold +1.660 ns (slow), +0.646 ns (fast); slew, load and fanout limits 0
    clock    core insertion 3.226 ns, skew 0.379 ns, channel clock ports 1.841 to 1.898 ns,
             first trunk leg 0.043 ns against 0.040 to 0.055 ns; 45 regional gate rows pass

Arrivals of ``scan_en`` after the port, from flat timing (ns):

.. list-table::
   :header-rows: 1

   * - Where
     - Slow, setup paths
     - Slow, hold paths
     - Fast, setup paths
     - Fast, hold paths
   * - Top, 4,437 endpoints
     - 2.096 to 3.022
     - 1.866 to 2.617
     - 0.889 to 1.288
     - 0.804 to 1.127
   * - Each channel, 4,265 endpoints
     - 2.087 to 3.126
     - 1.888 to 2.704
     - 0.911 to 1.324
     - 0.824 to 1.160
   * - Channel pins
     - 1.094 to 1.236
     -
     - 0.479 to 0.557
     -

Capture mode on ``scan_clk`` by domain (slow): core 19,417 registers mean
3.296 ns, ``seq`` 602 mean 3.351 ns, ``hclk`` 1,111 mean 3.293 ns; skew
across all 21,130 registers 0.380 / 0.262 / 0.199 ns (slow, typical,
fast).

Stand-in, scan and four-state runs
----------------------------------

The mutant stand-in (``make mutants-stand-in``): the copy with vector
memories is proved equal to the routed top (exit 0), and its draw passes at
28 of 30 (5 others proved equivalent) and 18 of 20. Scan shift: every chain
of both levels shifts (8 of 8 in the channel, lengths 523 to 524; 8 of 8
at the top, 2,637 to 2,640). The four-state runs pass on the RTL and on the
routed netlists.

Not run by ``make signoff``: ``make handoff`` and ``make pin-tables``. They
ran on run 26's final layouts, whose bytes these are: the hand-off passed
its checks (42 items for the channel, 48 for the top), and the pin tables changed only in their clock
arrival columns.

Release 1.4 still rebuilds
--------------------------

A clean checkout of 8714eb4 with an empty build folder, ``make final
THREADS=8``, gave release 1.4's final DEFs byte for byte (``2f64654d...``
and ``a469e977...``).

Continuous integration
----------------------

``.ci/run`` on a clean checkout of 5fc1375, with an empty ``HOME``, after
the release run: 13 steps passed, none failed, none open, in 1,480 s
(``global-route-aegirine_cal`` among them, which run 25 listed as open).

What stays open
---------------

- The top's mutant draw, the ``tool:`` row (README, Closed and open).
- Scan test patterns: none exist, so the fault coverage is not known.
- The top's global route closes at density 0.55 alone (run 26), a narrow
  margin listed among the README's weaknesses.
