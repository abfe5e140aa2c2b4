Run 17: release 1.2, release run
================================

One ``make signoff THREADS=8`` on a clean checkout of commit 4175aa5, with
an empty build folder and an empty ``HOME``, in a folder beside the locked
limits so that the ``lock`` check compares the bench and limits with them.
It synthesized both levels, built both layouts and the channel's views, ran
the whole sign-off of the channel with ``--release`` (``signoff/pending``
holds no row of the channel) and of the top without it (the top's mutant
draw is open), then flat timing, the clock targets, the scan shift and the
four-state runs. It took 21 minutes 30 seconds. Commit 4175aa5 differs from
run 16's commit 968fe57 only in documents and tool notes; both final DEFs are
byte for byte those of run 16 (md5), and every sign-off figure equals run
16's.

An earlier run of the same command at commit f5b5e75, in a folder with no
locked limits beside it, gave the same verdicts and figures with ``lock`` not
applicable, and is not the release run.

Sign-off
--------

::

    signoff run signoff/cal_channel.toml -j 8 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 89 s
    PASS  drc          3 of 3 items passed, 350 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 472 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cal_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/aegirine_cal.toml -j 8
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        45 of 45 items passed, 82 s
    OPEN  mutants      1 of 2 items passed, 343 s
    PASS  drc          3 of 3 items passed, 656 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN aegirine_cal (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The figures are those of run 16: the block draws 158.265 mW in the
sustained workload (goal at most 217.7 mW), a channel 35.751 mW; setup at
the slow corner +0.298 ns in the channel and +0.435 / +2.159 ns (func /
shift) at the top; hold at the fast corner +0.097 ns in the channel and
+0.092 / +0.085 ns at the top; static IR drop 0.22% and 0.56%; cell area
525,057 and 402,057 um2; coverage 99.7 / 99.6% and 99.4 / 98.6%; mutants 29
of 30 and 18 of 20 in the channel, 22 of 30 and 18 of 20 at the top.

The project's runs in the same command: flat timing, func setup +0.298 ns,
hold +0.085 ns, shift setup +0.938 ns, hold +0.083 ns, no lockup latch
borrowing; clock targets, insertion 3.489 ns, skew 0.508 ns, channel ports
0.079 ns apart, first leg PASS; scan shift 8 and 8 chains passed; the
four-state runs on the RTL and on the routed netlists ``BENCH PASS``.

CI
--

``.ci/run`` on a clean checkout of 4175aa5, with an empty ``HOME``, took 6
minutes 41 seconds and ended ``11 passed, 0 failed`` with one step listed
open: ``floorplan-check`` (``signoff/pending``), which fails the floorplan
utilization at both levels (59.2% and 55.5%) and passes the final layouts
(18 and 26 checks). The global-route checks that failed on run 15's commit
pass at both levels.

Not done
--------

- ``signoff run --release`` on the top: its mutant draw is open
  (``signoff/pending``), which ``--release`` does not allow. Release 1.2 is
  therefore signed off at the channel and stands open at the top.
