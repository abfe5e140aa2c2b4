Run 22: release run of 1.3
==========================

Release 1.3 was built and signed off by one ``make signoff THREADS=8`` on a
clean checkout of commit f38c15a, beside the locked files, with an empty
build folder and an empty ``HOME``. It took 1,844 s (30.7 minutes) from
synthesis to the last four-state run. Every figure of release 1.3 in the
README comes from this run.

Verdicts::

    SIGNOFF PASS cal_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN aegirine_cal (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The channel ran with ``--release``, since ``signoff/pending`` holds no row of
its level, and passed every check, ``record`` included (17 figures within 2%
of ``runs/signoff.csv``, written in run 21). The top ran without it, since
its mutant row is open; every other check passed, ``record`` included (18
figures). Its mutant check, from the log::

    OPEN  mutants      1 of 2 items passed, 360 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

That row is the ``tool:`` row of ``signoff/pending``: the sign-off's prover
cannot model the top's memories whose words have clock gates of their own.

Same layouts as run 21
----------------------

The final DEFs of both levels are byte for byte those of run 21 (md5
``a469e977...`` for the channel and ``2f64654d...`` for the top), and every
figure of both sign-off reports equals run 21's. Run 21's record therefore
explains the figures; they are repeated here from this run.

Project checks on the release layouts
-------------------------------------

Flat timing (``make flat-timing``)::

    func slow   setup all paths   0.305 ns  u_ch2/u_cmac.c_1[17] -> u_ch2/u_cmac.bc_2[28]
                into / out of the channels  0.324 / 0.321 ns; 56 lockup latches, none borrowing
    func fast   hold  all paths   0.097 ns  u_capture.g_channel[1].sram_address[7] -> its SRAM's A_ADDR[7]
                into / out of the channels  0.246 / 0.224 ns
    shift slow  setup all paths   0.075 ns  core_rst_n -> u_ch1/g_tone[3].u_ref_delay.entry[7][17] RESET_B
    shift fast  hold  all paths   0.076 ns  g_bank[2] shadow_phase_step[8] -> g_bank[2] active[229]

Clock targets (``make clock-targets``)::

    func   slow  core    19417     3.266  0.415     0.029  PASS
    PASS first leg: core_trunk_1 input slew 0.044 ns, later trunk buffers 0.039 to 0.054 ns (func, slow)

The five regional gates pass in both modes at three corners (30 rows),
with setup at least +3.337 ns and hold at least +0.791 ns.

The mutant stand-in (``make mutants-stand-in``): the copy with vector
memories is proved equal to the routed top (exit 0), and its draw passes at
28 of 30 and 18 of 20. The routed netlists of both levels are proved equal
to the RTL (exit 0). Scan shift: every chain of both levels shifts (8 and 8
passed). The four-state runs pass on the RTL and on the routed netlists.

DRC time
--------

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Channel DRC (s)
     - Top DRC (s)
   * - run 19 (release run of 1.2)
     - not recorded
     - 607
   * - run 21, channel with ``--release`` then with ``--record``
     - 839, 839
     - 688
   * - run 22 (release run of 1.3)
     - 366
     - 675

The channel's DRC took 366 s here and 839 s in both runs of run 21, on the
same layout; the load of the machine during those runs was not recorded.

CI
--

``.ci/run`` on a clean checkout of f38c15a beside the locked files, with
``CI=true`` and no ``HOME``: 13 passed, 0 failed, none open, in 935 s. Its
steps: the function checks of both levels (testbench, coverage, mutants),
the flow at full size through GDS, the route, global-route (both levels),
scan-shift and floorplan checks (18 and 26 items passed at the floorplan and
final stages), the early constraint check of both levels, equivalence of
both routed netlists with the RTL, and the mutant stand-in. The floorplan
check, open in release 1.2's CI runs, now passes.
