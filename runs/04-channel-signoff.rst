Run 04: first whole sign-off run of the channel
===============================================

Commit 9161c76 layout (the channel of run 02, unchanged since), whole
``signoff run signoff/cal_channel.toml -j 8``, both modes. The run was
started on the routed channel and the testbench of that commit.

Every layout, timing and deck check that reported passed on its items. The
lines marked FAIL below failed only on the then-stale rows of
``signoff/pending`` ("nothing fails under the pending row: remove the
row"), which were removed afterwards::

    PASS  crossings    2 of 2 items passed
    FAIL  equiv        6 of 7 items passed      (stale pending row only)
    FAIL  lvs          10 of 11 items passed    (stale pending row only)
    FAIL  routing      6 of 7 items passed      (stale pending row only)
    FAIL  drc          3 of 4 items passed      (stale pending row only)
    PASS  sdc          22 of 22 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  bench        12 of 13 items passed
            fail run/test=resets: BENCH FAIL (3 errors)
    ERROR coverage     1 of 2 items passed
            error run: run test=resets of aegirine_cal_tb does not pass

A timing and layout run on the same layout (``--only timing,layout``, -j 4)
gave::

    figures: die_area_um2=1.1655e+06 core_area_um2=1.1328e+06 cell_area_um2=5.3585e+05
             wire_length_um=1.5955e+06 power_mw=49.843 period_ns=6.4516
             setup_slack_ns=0.13621 hold_slack_ns=0.095613 timed_endpoints=25392
    PASS  ir  (static, with ideal supplies, VDD and VSS over their 14 TopMetal1 pin shapes)

Its one real failure was ``constrained``: the stitched ``scan_in`` and
``scan_out`` had no port delay in the functional mode. The SDC now gives
them the data ports' budgets, and the whole run's ``constrained`` passes.

Later in the same run, macros, power, ir and rtl (the routed netlist against
the RTL) also passed on their items and failed only on stale pending rows::

    FAIL  macros       7 of 8 items passed      (stale pending row only)
    FAIL  power        3 of 4 items passed      (stale pending row only)
    FAIL  ir           2 of 3 items passed      (stale pending row only)
    FAIL  rtl          7 of 8 items passed      (stale pending row only)
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=resets of aegirine_cal_tb does not pass

Not judged in this run: coverage and mutants, which need every bench run to
pass, and gate-level simulation for the same reason. Checks that had not
reported when this record was written (gatesim, goals, levels, record) are
not claimed here. The top has had no whole run.

The run ended::

    figures: bench_word_interval_cycles=32 bench_update_interval_cycles=32 bench_latency_cycles=8
             synth_cells=28966 core_area_um2=1.1328e+06 cell_area_um2=5.3779e+05 power_mw=49.176
             setup_slack_ns=0.14154 hold_slack_ns=0.097618 timed_endpoints=25408
    SIGNOFF FAIL cal_channel (not signed off)

Most of the failed checks failed only on the stale pending rows, which are
gone now. What really fails is the bench's resets run and, behind it,
coverage and mutants. Gate-level simulation stayed open under its row. The
record check is open because no run has been recorded yet.
