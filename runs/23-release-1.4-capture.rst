Run 23: release 1.4, scan capture timed on release 1.3's layouts
===============================================================

Scan capture (``test_mode`` 1, ``scan_en`` 0) runs the core, ``seq`` and
``hclk`` domains on the one scan clock. The paths between them, which the
functional mode bounds by a maximum delay with no hold check, become
ordinary paths with setup and hold, and release 1.3 never timed them. We
wrote the capture constraints of both levels, read the capture-mode paths
on release 1.3's layouts (f38c15a, run 22) before changing anything, and
then signed off both levels with the mode in place. The layouts did not
change: the final DEFs that the flow builds with the capture round are
byte-equal to run 22's (md5 ``2f64654d...`` top, ``a469e977...`` channel).

Decisions
---------

The specification left four points of the test controller's protocol
open. They are now written in the interface specification (section Modes)
and the integration note (section Test controller):

- The functional clocks stay low while ``test_mode`` is high, and
  ``test_mode`` switches only with every clock low, as the testbench drives
  it.
- ``scan_en`` switches within the controller's 8 ns after a rising edge of
  ``scan_clk``.
- The resets are driven with ``scan_clk`` during capture (asserted at any
  time, released within 8 ns after a rising edge) and held during shift.
  The testbench's capture-mode case releases them 2 ns after a rising edge.
- A pattern takes one capture pulse or more, each one scan period apart.

The second and third decide the constraints. With the resets driven like
every other input, ``constraints/aegirine_cal.capture.sdc`` budgets them 8 ns
in against the mean arrival of ``scan``, so their recovery and removal are
timed at every clear pin instead of being bounded by a maximum delay. The
capture SDCs hold no false path, multicycle or maximum delay at either
level. ``scan_en`` is held at 0 by case analysis in the mode, so its switch
is timed by flat timing with the pin set free (below).

The channel's capture budgets come from the top's sources in capture mode,
from flat timing of run 22's netlists and parasitics at the slow corner,
counted from the mean register arrival (3.177 ns):

.. list-table::
   :header-rows: 1

   * - Channel pins
     - Source at the top
     - Latest arrival at the pin (ns)
     - Budget (ns)
   * - ``tbl_*``, ``cfg_*``, ``env_*``, ``adc_sample``
     - top core registers
     - 2.35 (``tbl_bin[6]``)
     - 8.0
   * - ``rst_n``
     - ``core_rst_n`` at 8.0 ns, reset tree and test-mode mux
     - 11.04
     - 12.0
   * - ``scan_in``
     - the top's lockup latches, open from the falling edge
     - 21.31
     - 24.0
   * - every output
     - top registers and lockup latches
     - (17.08 ns of slack at ``scan_out[5]``)
     - 8.0

Capture-mode paths before any repair
------------------------------------

Flat timing of the whole block with the capture constraints, run 22's
netlists and parasitics, one session a corner. Register pairs are sorted
by the root mux that clocks each end, with analysis-only generated clocks on
the mux outputs and the SDC's uncertainty on them; ports are read on the
constraints as written. Slack in ns, setup at the slow corner and hold at
the fast one:

.. list-table::
   :header-rows: 1

   * - Class
     - Hold, fast
     - Setup, slow
     - Worst hold path
   * - core to core
     - +0.097
     - +17.078
     - ``u_capture.g_channel[1].sram_address[7]`` to the capture SRAM's ``A_ADDR[7]``
   * - hclk to core
     - +0.076
     - +33.907
     - ``g_bank[2].u_bank.g_channel.shadow_phase_step[8]`` to ``g_bank[2].u_bank.active[229]``
   * - seq to core
     - +0.081
     - +17.329
     - ``u_seq_fifo.write_gray[1]`` to its synchronizer's first stage
   * - core to hclk
     - +0.241
     - +18.453
     - ``u_core_access.result_data[22]`` to ``u_ahb_slave.hrdata[22]``
   * - core to seq
     - +0.335
     - +38.015
     - ``u_seq_fifo.read_gray_core[0]`` to its synchronizer's first stage
   * - hclk to hclk, seq to seq
     - +0.130, +0.100
     - +18.489, +18.913
     - scan data pins of the AHB slave and the FIFO
   * - hclk to seq
     - +20.212
     - +17.436
     - through a lockup latch only
   * - ``adc_sample``, sequencer, AHB inputs
     - +0.127, +0.394, +0.254
     - +29.666, +27.722, +24.662
     - ``adc_sample[23]`` to ``u_adc_pipe.port_sample[23]``
   * - ``core_rst_n``, ``seq_rst_n``, ``hresetn`` (removal, recovery)
     - +0.845, +0.128, +0.204
     - +25.053, +29.820, +28.679
     - ``seq_rst_n`` to ``u_seq_rst_core_sync.stage1``
   * - outputs (``dds_*``, ``seq_ready``, AHB, ``scan_out``)
     - +0.148, +0.171, +0.253, +0.398
     - +29.559, +29.729, +29.331, +28.950
     - ``u_dds_out.dds_word[90]`` to ``dds_word[90]``

No class misses, and the thinnest is the bank's shadow-to-active copy
(+0.076 ns), the same pairs that hold the top's worst shift-mode path. The
functional mode bounds these paths only by one core period; in capture they
hold because release 1.2's shift stage set the hclk and sequencer trees in
step with the core trunk on ``scan_clk``, which capture shares. Every
setup slack exceeds 17 ns.

Each domain's arrival on ``scan_clk`` (clock targets, late arrival at the
registers' clock pins, ns):

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
     - Slow: mean, earliest, latest
     - Typical: mean
     - Fast: mean, earliest, latest
   * - core (channels included)
     - 19,417
     - 3.334, 3.031, 3.446
     - 2.119
     - 1.443, 1.304, 1.499
   * - seq
     - 602
     - 3.360, 3.294, 3.397
     - 2.129
     - 1.456, 1.387, 1.481
   * - hclk
     - 1,111
     - 3.343, 3.270, 3.414
     - 2.125
     - 1.463, 1.422, 1.524
   * - all
     - 21,130
     - skew 0.415
     - skew 0.273
     - skew 0.220

The three means lie within 0.026 ns of each other at the slow corner, so no
tree needs balancing for capture, and no path needs a repair.

The flow's capture round
------------------------

The new round (``flow/lib/eco_capture.tcl``, after the shift round and
before the power recovery) repairs capture-mode setup and hold on the routed
wires where they miss the shift round's margins (0.25 ns of setup; 0.06 ns
of hold in the channel, 0.10 ns at the top). On the flow's own extraction it
read:

::

    FLOW eco_capture: before repair, fast corner: setup slack 15.322 ns, TNS 0.000 ns, hold slack 0.107 ns, TNS 0.000 ns    (channel)
    FLOW eco_capture: before repair, fast corner: setup slack 18.831 ns, TNS 0.000 ns, hold slack 0.100 ns, TNS 0.000 ns    (top)
    FLOW eco_capture: 0 cells added, 0 resized, 0 removed, 0 moved
    FLOW eco_capture: nothing changed

The repair therefore cost no cell, area or power, and the power recovery
that follows read the same layout as before. A new flow step times every
mode on the final layout, one session a mode (``make modes``), and stops
the flow where any mode misses:

::

    FLOW modes: func, fast corner: setup slack 2.061 ns, hold slack 0.100 ns       (top)
    FLOW modes: shift, slow corner: setup slack 1.136 ns, hold slack 0.259 ns
    FLOW modes: capture, slow corner: setup slack 17.030 ns, hold slack 0.259 ns
    FLOW modes: capture, fast corner: setup slack 18.830 ns, hold slack 0.100 ns
    FLOW modes: capture, fast corner: setup slack 15.322 ns, hold slack 0.108 ns   (channel)

The channel's timing views
--------------------------

The top's sign-off sees the channels through Liberty models written from
the functional constraints. A channel has no ``test_mode``, and its capture
mode differs from ``func`` only in the clock's period and the port budgets,
so the models should serve capture unchanged. We wrote the slow and fast
models again from ``constraints/cal_channel.capture.sdc`` in a scratch
folder and compared them with the committed flow's: they differ in four
numbers at the slow corner and six at the fast one, each by 0.00001 ns in
the last printed digit.

Scan enable
-----------

No mode times ``scan_en``'s own network, since each holds the pin by case
analysis. Flat timing of the capture mode now sets it free and gives it the
controller's 8 ns (``SCAN_ENABLE_BUDGET``):

::

    PASS setup scan enable            11.192 ns  scan_en -> u_ch0/g_tone[1].u_ref_delay.g_entry[7].u_load_gate.u_cell/SCE (21497 ends, budget 8.0 ns)
    PASS hold  scan enable             0.028 ns  scan_en -> u_clock_control.frame_bits[14]$_DFF_PP0_/SCE (21497 ends, budget 8.0 ns)

The network is a chain of some 60 buffers that reaches the far channel's
clock gates 19.6 ns after the port at the slow corner, since no repair ever
saw it as a timed net. A switch within 8 ns after the falling edge, which
we tried first to give the net half a period of hold, leaves it 12 ns to the
next rising edge and missed setup by 8.84 ns, so the decision keeps the
rising edge. The hold slack of +0.028 ns stands under the +0.039 ns that the
block's hold figures keep; it is judged at zero and listed as a weakness.

Sign-off with capture mode
--------------------------

Both levels were signed off in the working tree, the channel at commit
7de7b17 and the top at 75631a9, which hold the same constraints and sign-off
configurations and whose flow gives the layouts of run 22, with
``--record`` (so without the
release bars, as in run 21), one whole run at a time::

    SIGNOFF PASS cal_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN aegirine_cal (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top is open only on its mutant draw, the ``tool:`` row (23 of 30, as
in run 22). Each mode is timed at the three corners; slack in ns from the
runs' ``report.json``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Channel setup, slow
     - Channel hold, fast
     - Top setup, slow
     - Top hold, fast
   * - func
     - +0.306
     - +0.103
     - +0.320
     - +0.097
   * - shift
     - +28.317
     - +0.103
     - +1.170
     - +0.067
   * - capture
     - +14.425
     - +0.103
     - +17.078
     - +0.067

The top's worst capture path is the same kind of shadow-to-active copy
(``g_bank[3].u_bank.g_channel.shadow_scale[1][3]`` to
``g_bank[3].u_bank.active[160]``, +0.0666 ns against +0.0666 ns in shift),
since the top's sign-off sees the channels through their models; flat
timing, with the channels' registers, reads +0.076 ns. The ``clocks``,
``electrical``, ``constrained``, ``exceptions`` and ``sdc`` checks pass in
all three modes, and ``crossings`` finds no crossing in capture, where every
register is on ``scan`` and the resets carry input delays. The record
(``runs/signoff.csv``) changes only in its counts: timed endpoints 25,592 to
38,388 (channel) and 25,970 to 38,948 (top), exceptions 2 to 3 and 17 to 19,
the case analysis of the new mode. Area, power, slack and wire length are
run 22's.

The sign-off's DRC took 935 s at the channel and 723 s at the top, while
other runs shared the machine (366 s and 675 s in run 22).

Then, on the netlists and parasitics of these runs:

- Flat timing (``make flat-timing``): every line passes in the three modes;
  capture setup +17.078 ns (slow), hold +0.076 ns (fast), into and out of
  the channels +17.117 / +17.078 ns and +0.246 / +0.224 ns, and the scan
  enable lines above. Func and shift read as in run 22.
- Clock targets (``make clock-targets``): the five regional gates pass in
  func, shift and capture at three corners (45 rows), in capture with setup
  at least +36.886 ns and hold at least +0.791 ns and every gate's ``SCE``
  at 0; the domain table above; func slow insertion 3.266 ns, skew 0.415 ns,
  channel ports 0.029 ns apart; first leg 0.044 ns against 0.039 to
  0.054 ns.
- Handoff (``make handoff``): each level's flat SDC in capture mode is
  written and read back at three corners (channel 36 checks, top 42, none
  failed).

Checks seen to fail
-------------------

- The scan enable check with a budget of 20 ns: ``FAIL setup scan enable
  -0.808 ns``, exit 1.
- The mode timing of the flow with a capture budget of 39 ns on every input
  (a scratch copy of the SDC through ``MODE_SDC``): ``capture misses timing
  at 2 corners on the final layout``, exit 1.
- The clock targets with ``scan_en`` held at 1 in the capture constraints:
  15 FAIL lines, one per gate and corner, each gate's test pin high where
  its enable must gate; with ``test_mode`` at 0, the domain sorting fails at
  every corner.
