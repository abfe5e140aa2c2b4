Run 13: release 1.1
===================

The release run is ``make signoff THREADS=8`` from a clean clone of commit
e3e453f, with an empty ``build/`` and ``HOME`` set to an empty folder. It
synthesized both levels, ran the whole flow with its ECO stage (release
1.0's layouts) and ECO 1 on the top, the whole sign-off of the channel, of
release 1.0's top and of the ECO's top, and then on the ECO's layout flat
timing in both modes, the clock targets, the scan shift through every chain
and the four-state runs on the RTL and on the routed netlists. It took 35
minutes and ended with exit 0::

    SIGNOFF PASS cal_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aegirine_cal: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS aegirine_cal-eco1: 32 passed; not applicable: rebuilt, faults
    PASS lockup latches: 56, 0 borrowing at most 0.000 ns, worst slack onward 0.774 ns (func)
    PASS lockup latches: 56, 0 borrowing at most 0.000 ns, worst slack onward 17.413 ns (shift)
    func   slow  core    19417     2.931  0.416     0.111  PASS
    PASS first leg: core_trunk_1 input slew 0.046 ns, later trunk buffers 0.039 to 0.053 ns (func, slow)
    scan shift: 8 passed, 0 failed  (channel, release 1.0's top, the ECO's top)
    BENCH PASS  (four-state, RTL)
    BENCH PASS  (four-state, routed netlists)

All three sign-off runs passed the ``record`` check against
``runs/signoff.csv``, and every figure of the three reports equals that of
run 12; the time of the RTL simulation is the only figure that differs. The
README's targets table therefore stands for this run.

Release bars
------------

Nothing is open, so in the same clone ``signoff run signoff/NAME.toml -j 8
--release`` ran for each configuration, one after the other::

    SIGNOFF PASS cal_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aegirine_cal: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS aegirine_cal-eco1: 32 passed; not applicable: rebuilt, faults

Each report marks the run as a release with nothing left out. The DRC check
of each notes that the kit's extra rules were not run, as the command does at
a release of over 10,000 cells, and that metal density was not checked,
since the layouts have no metal fill.

Views and documents
-------------------

``make handoff pin-tables trunk-plan`` then ran in the clone: the handoff
check passed (30 at the channel, 36 at the top), and the pin tables came out
as committed. The trunk tables and the comparison with release 1.0 came out
as committed except for the commit that their first line names, and were
committed from this run.

A first attempt
---------------

A first release run of the same design, with ``HOME`` unset rather than set
to an empty folder, stopped at the channel's LVS: the layout extractor that
sign-off runs (Magic) crashed at start-up (exit -11). Started by hand with
``HOME`` unset it crashes the same way, and with ``HOME`` set to an empty
folder it does not. ``.ci/run`` sets ``HOME`` when it is missing, and the
README says that the sign-off needs it set.
