Run 11: release 1.0
===================

The release run is ``make signoff THREADS=8`` from a clean clone of commit
b20195c (release 1.0), with an empty ``build/`` and an empty ``HOME``. It
synthesized both levels, ran the whole flow with the ECO stage, the whole
sign-off of the channel and then of the top, and then flat timing, the clock
targets, the scan shift through every chain and the four-state run. It took
31 minutes and ended with exit 0::

    SIGNOFF PASS cal_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aegirine_cal: 31 passed; not applicable: frozen, rebuilt, faults
    PASS setup not at a latch          0.301 ns  u_ch0/g_tone[3].u_nco.phase[30]$_DFFE_PN0P_/Q -> u_ch0/g_tone[3].u_nco.u_sine.sine_magnitude[4]$_DFF_PN0_/D
    PASS lockup latches: 56, 0 borrowing at most 0.000 ns, worst slack onward 0.775 ns (scan_lockup_6_3 -> u_ch0/u_scheduler.g_tone[1].lag[4]$_DFF_PN0_/SCD)
    func   slow  core    19417     2.952  0.416     0.111  PASS
    scan shift: 8 passed, 0 failed
    scan shift: 8 passed, 0 failed
    BENCH PASS

Both sign-off runs compared their figures with ``runs/signoff.csv`` and
passed the ``record`` check. Every figure of both reports is the same as in
the runs of record 10 at commit 104a9d5, whose design and flow files release 1.0
holds unchanged, so the README's targets table stands for this run as well.
The time of the RTL simulation is the only figure that differs.

Release bars
------------

Nothing is open, so ``signoff run signoff/cal_channel.toml -j 8 --release``
and then ``signoff run signoff/aegirine_cal.toml -j 8 --release`` were run
in the same clone after the release run::

    SIGNOFF PASS cal_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aegirine_cal: 31 passed; not applicable: frozen, rebuilt, faults

Both reports mark the run as a release. The DRC check of both notes that
the kit's extra rules were not run, as the command does at a release of over
10,000 cells, and that metal density was not checked, since the layouts have
no metal fill.

Antennas
--------

The kit's antenna deck passes a gate that only a higher metal joins to its
diode. We also ran the stricter copy of that deck that the sign-off help
gives (diodes counted only where they join the gate's own net below the
checked layer), outside the project, on the top's merged GDS of this run,
channels included: ``klayout -b -r strict.drc -rd input=build/aegirine_cal/final.gds
-rd topcell=aegirine_cal``. It took 11 minutes and reported no marker in any
of its 31 categories.
