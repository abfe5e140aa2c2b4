Run 19: release 1.2, release run with the revised testbench
============================================================

One ``make signoff THREADS=8`` on a clean checkout of commit dc2ee06, with
an empty build folder and an empty ``HOME``, in a folder beside the locked
limits so that the ``lock`` check compares the locked benches and limits.
Commit dc2ee06 holds release 1.2's RTL and flow of run 17 with the testbench
revised in run 18, the capture-mode and ``seq_ready`` paragraphs of the
specification, the mutant stand-in and the ``tool:`` row for the top's draw.
It synthesized both levels, built both layouts and the channel's views, ran
the whole sign-off of the channel with ``--release`` (``signoff/pending``
holds no row of the channel) and of the top without it, then flat timing,
the clock targets, the mutant stand-in, the scan shift and the four-state
runs. It took 28 minutes 28 seconds. Both final DEFs are byte for byte those
of run 16 (md5), and the GDS files are equal to the ones built in run 18
record by record apart from their time stamps.

Sign-off
--------

::

    signoff run signoff/cal_channel.toml -j 8 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 45 s
    PASS  slack        42 of 42 items passed, 71 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  drc          3 of 3 items passed, 301 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 416 s
    PASS  mutants      2 of 2 items passed, 475 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cal_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    signoff run signoff/aegirine_cal.toml -j 8
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        18 of 18 items passed, 63 s
    PASS  slack        45 of 45 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 191 s
    PASS  gatesim      24 of 24 items passed, 255 s
    OPEN  mutants      1 of 2 items passed, 354 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 607 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN aegirine_cal (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The physical figures are those of runs 16 and 17: the block draws 158.265 mW
in the sustained workload (goal at most 217.7 mW), a channel 35.751 mW;
setup at the slow corner +0.298 ns in the channel and +0.435 / +2.159 ns
(func / shift) at the top; hold at the fast corner +0.097 ns in the channel
and +0.092 / +0.085 ns at the top; static IR drop 0.22% and 0.56%; cell area
525,057 and 402,057 um2. With the revised testbench, coverage is 99.726% of
lines and 99.553% of branches in the channel and 99.375% and 98.755% at the
top; the mutant draws catch 29 of 30 and 18 of 20 in the channel and 23 of 30
and 18 of 20 at the top; the gate-level runs pass at both levels (24 of 24).

The project's runs in the same command: flat timing, func setup +0.298 ns,
hold +0.085 ns, shift setup +0.938 ns, hold +0.083 ns, 56 lockup latches
with none borrowing; clock targets, insertion 3.489 ns, skew 0.508 ns,
channel ports 0.079 ns apart, first leg PASS; the mutant stand-in, whose
copy of the RTL is proved equal to the routed top (``EQUIV aegirine_cal:
exit 0, 21 s``) and whose draw passes::

    PASS  mutants      2 of 2 items passed, 421 s
            note: survivor 8 (all): rtl/cal_ch_lms.v:269: u_ch3.u_lms.update_im[14] stuck at 1 ...
            note: survivor 15 (all): rtl/cal_sync.v:12: u_core_access.u_request_sync.stage1 is never reset
            note: control: set aside by rule, without proof, and redrawn: 92. ...
            note: survivor 110 (control): rtl/top_clock_control.v:210: ... g_channel[2].gate_enable
            note: survivor 111 (control): rtl/cal_ch_lms.v:252: u_ch2.u_lms.idle_selected stuck at 1

(28 of 30 and 18 of 20, five survivors of the draw proved equivalent); scan
shift 8 and 8 chains passed; the four-state runs on the RTL and on the
routed netlists ``BENCH PASS``.

The top's DRC took 607 s, in nine parts at most eight at a time (the
longest, a part of the extra rules, 330 s), with a load average of 4.9 to
7.4 over its last minutes.

CI
--

``.ci/run`` on a clean checkout of dc2ee06, with an empty ``HOME``, took 6
minutes 55 seconds and ended ``11 passed, 0 failed``, with
``floorplan-check`` listed open (``signoff/pending``): the floorplan stage
fails the utilization floor at both levels (59.2% and 55.5%), and the final
layouts pass (18 and 26 checks). The same on commit e79eee1, which adds the
mutant stand-in to CI and changes only documents besides, took 13 minutes
44 seconds and ended ``12 passed, 0 failed`` (``PASS  mutants-stand-in (420
s)``), with the same step open.

Not done
--------

- ``signoff run --release`` on the top: its mutant row is open
  (``signoff/pending``, a ``tool:`` row), which ``--release`` does not
  allow. Release 1.2 is signed off at the channel and stands open at the
  top.
