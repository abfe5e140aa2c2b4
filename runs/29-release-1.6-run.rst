Run 29: release run of 1.6
==========================

Release 1.6 was built and signed off by one ``make signoff THREADS=8`` on a
clean checkout of commit ea7765c, beside the locked files, with an empty
build folder and an empty ``HOME``. It took 3,799 s (63.3 minutes) from
synthesis to the last of the four-density global routes. Every figure of release 1.6
in the README comes from this run.

Verdicts::

    SIGNOFF PASS cal_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN aegirine_cal (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The channel ran with ``--release`` and passed every check, ``lock`` and
``record`` included (17 figures within 2% of ``runs/signoff.csv``). The top
ran without it, since its mutant row is open; every other check passed,
``record`` and ``goals`` included::

    pass power_mw: 154.69 (at most 155.6)
    OPEN  mutants      1 of 2 items passed, 742 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

That row is the ``tool:`` row of ``signoff/pending``, unchanged since
release 1.2, and tried again here with the same result. DRC ended 734 s
into the channel's run and 1,451 s into the top's (run 28: 1,448 s for the
top; release 1.5's release run: 621 and 1,415 s).

Same layouts as run 28
----------------------

The final DEFs are byte for byte those of run 28 at the top (md5
``ad475984...``) and of release 1.5 in the channel (``84843066...``), and
so are the flow's timing of every mode and of the switch of ``scan_en`` on
them (``modes.log``)::

    FLOW modes: func, slow corner: setup slack 0.290 ns, hold slack 0.230 ns      (top)
    FLOW modes: shift, fast corner: setup slack 4.366 ns, hold slack 0.093 ns     (top)
    FLOW switch: slow corner, setup slack 27.128 ns ..., latest arrival 2.963 ns after the port   (top)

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
     - +0.334 / +0.097
   * - shift
     - +29.021 / +0.095
     - +1.868 / +0.074
   * - capture
     - +14.387 / +0.095
     - +16.992 / +0.074

Power in the sustained workload 34.76 mW a channel and 154.69 mW in all;
IR drop 0.21% (2.46 mV) in the channel and 0.49% (5.92 mV) at the top;
cell area 522,908 and 403,370 um2; wire 1,656,705 and 1,830,851 um;
coverage 99.7% / 99.6% (channel) and 99.4% / 98.8% (top); the channel's
mutant draw 29 of 30 and 18 of 20, the top's 23 of 30 and 18 of 20.

Flat timing and clock targets
-----------------------------

On the release run's sign-off netlists and parasitics (``make flat-timing
clock-targets``, part of ``make signoff``), every line PASS, and every
figure equal to run 28's::

    func     setup +0.321 ns (scan_lockup_5_4 -> u_ch1 SCD), hold +0.097 ns (capture SRAM data)
             into / out of the channels: setup +0.321 / +0.423 ns, hold +0.219 / +0.223 ns
    shift    setup +0.804 ns (core_rst_n -> u_ch2 reset pin), hold +0.076 ns (bank 0 shadow -> active)
    capture  setup +16.998 ns, hold +0.076 ns; 56 lockup latches, none borrowing
    scan_en  setup +27.064 ns; latest endpoint 3.091 ns after the port (limit 6.0 ns);
             hold +1.619 ns (slow), +0.642 ns (fast); slew, load and fanout limits 0
    clock    core insertion 3.211 ns, skew 0.400 ns, channel clock ports 1.837 to 1.909 ns,
             first trunk leg 0.041 ns against 0.039 to 0.056 ns; 45 regional gate rows pass

Arrivals of ``scan_en`` after the port, from flat timing (ns):

.. list-table::
   :header-rows: 1

   * - Where
     - Slow, setup paths
     - Slow, hold paths
     - Fast, setup paths
     - Fast, hold paths
   * - Top, 4,437 endpoints
     - 1.996 to 2.974
     - 1.783 to 2.568
     - 0.844 to 1.248
     - 0.763 to 1.090
   * - Each channel, 4,265 endpoints
     - 2.048 to 3.091
     - 1.853 to 2.676
     - 0.900 to 1.315
     - 0.807 to 1.154
   * - Channel pins
     - 1.056 to 1.205
     -
     - 0.469 to 0.550
     -

Capture mode on ``scan_clk`` by domain (slow): core 19,417 registers mean
3.294 ns, ``seq`` 602 mean 3.332 ns, ``hclk`` 1,111 mean 3.251 ns; skew
across all 21,130 registers 0.399 / 0.262 / 0.179 ns (slow, typical,
fast).

Stand-in, scan and four-state runs
----------------------------------

The mutant stand-in (``make mutants-stand-in``): the copy with vector
memories is proved equal to the routed top (exit 0), and its draw passes at
28 of 30 (5 others proved equivalent) and 18 of 20. Scan shift: every chain
of both levels shifts (8 of 8 in the channel, lengths 523 to 524; 8 of 8
at the top, 2,637 to 2,640, 21,110 scan flops). The four-state runs pass on
the RTL and on the routed netlists (2,000 corrected words checked, no
error).

Not run by ``make signoff``: ``make handoff`` and ``make pin-tables``. They
ran on run 28's final layouts, whose bytes these are: the hand-off passed
its checks (42 items for the channel, 48 for the top), and the pin tables
changed only in the top's clock arrival columns.

The four densities
------------------

``make route-densities``, the last step of ``make signoff``, on the same
floorplan::

    PASS density 0.45: router 0 edges (0 tracks) over, report 0 gcells (0 tracks) over, setup at global route 0.233 ns, closer upper-layer tracks used, 64 s
    FAIL density 0.50: router 5 edges (6 tracks) over, report 2 gcells (2 tracks) over, setup at global route 0.446 ns, on the tracks, 57 s
    PASS density 0.55: router 0 edges (0 tracks) over, report 0 gcells (0 tracks) over, setup at global route 0.037 ns, on the tracks, 53 s
    FAIL density 0.60: router 4 edges (4 tracks) over, report 0 gcells (0 tracks) over, setup at global route 0.299 ns, on the tracks, 65 s

The busiest gcell edge of the east arm at the kept density, by the
estimate (usage / capacity): Metal2 10/11, Metal3 14/13, Metal4 11/11,
Metal5 15/15, TopMetal1 1/2, TopMetal2 1/1.

The miss is listed in ``signoff/pending`` (``route-densities``), so ``make
signoff`` reported it as open and went on; the figures equal run 28's and
CI's.

Release 1.5 still rebuilds
--------------------------

A clean checkout of 5fc1375 with an empty build folder, ``make synth gds
THREADS=8``, gave release 1.5's final DEFs byte for byte (``67552091...``
and ``84843066...``, run 28).

Continuous integration
----------------------

``.ci/run`` on a clean checkout of ea7765c, with an empty ``HOME``, beside
the release run: 13 steps passed, none failed, and ``route-densities`` open
as listed, in 1,928 s::

    OPEN  route-densities (283 s): the top's final global route closes at placement densities 0.45 and 0.55 ...
    1 failed but listed as open in signoff/pending
    13 passed, 0 failed

What stays open
---------------

- The top's mutant draw, the ``tool:`` row (README, Closed and open).
- The top's global route at densities 0.50 and 0.60, in the vertical arms'
  bank stretches (``route-densities``, README and run 28).
- Scan test patterns: none exist, so the fault coverage is not known.
