Run 07: the channel passes its whole sign-off run
=================================================

Commit d3a99e8 (layout of run 06, testbench after the reset-race fix had not
landed yet), whole ``signoff run signoff/cal_channel.toml -j 8`` from a clean
worktree of that commit, 12.7 minutes::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS cal_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The run before it (same layout, with ``--record``) passed every check and
failed only on the pending row of the record itself, and wrote the figures
of ``runs/signoff.csv``. The two runs before that failed only on pending
rows left from the time the resets run failed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.199 / +1.955 / +2.785 ns
   * - Hold slack, func, slow / typical / fast
     - +0.247 / +0.155 / +0.097 ns
   * - Setup and hold slack, shift
     - +28.06 ns, +0.097 ns
   * - Clock latency, skew, port skew
     - 0.929 ns, 0.059 ns, 0.030 ns
   * - Power in the sustained workload
     - 57.5 mW (clock 17.0 mW)
   * - Static IR drop
     - 0.24% (2.8 mV)
   * - Coverage, lines and branches
     - 99.7%, 99.5%
   * - Mutants killed, all and control
     - 90%, 90% of the drawn sample
   * - Cells after synthesis, placed, utilization
     - 29,563, 33,830, 65.8%
   * - DRC and router violations
     - 0 and 0

The power figure is above run 04's 49.2 mW. Both the design (NCO preload,
held configuration) and the workload run changed since, and we have not
separated the two. Mutants that survived in this draw
were answered afterwards with sharper checks or shown equivalent (see the
README). The global route's overflow (42 tracks) is not a sign-off check and
stays open under ``global-route-cal_channel``.

The same layout passed again at commit 3bf9b39, with the final testbench
(the reset-race fix and the sharper checks of the mutant work), 12.5
minutes::

    SIGNOFF PASS cal_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
