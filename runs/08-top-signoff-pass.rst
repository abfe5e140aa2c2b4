Run 08: the top passes its whole sign-off run
=============================================

Commit fb8896c (layout of run 06, channel of run 07, final testbench),
whole ``signoff run signoff/aegirine_cal.toml -j 8 --record`` from a clean
worktree of that commit, 11.6 minutes::

    PASS  structure    7 of 7 items passed
    PASS  bench        18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aegirine_cal: 30 passed; not applicable: frozen, rebuilt, faults, record

The run before it, on the same layout (commit 16376ca), failed three checks
that the configuration then settled:

- ``structure``: "56 latches not listed under [[allow]] what = latch". These
  are the scan lockup latches, now listed with their reason.
- ``equiv`` and ``rtl``: "32 of 1984 macro inputs differ", the channels'
  ``scan_in`` pins, which the RTL ties low and the stitched netlist drives
  from the top's chain segments. They are held low for the functional
  comparison, since a channel never reads them with ``scan_en`` low (its
  own equivalence shows that).

It also failed ``mutants`` on a pending row that the fixed bench race had
made stale.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - Setup slack, func, slow / typical / fast
     - 0.000 (scan lockup latch) / +1.010 / +1.758 ns
   * - Hold slack, func, slow / typical / fast
     - +0.235 / +0.143 / +0.095 ns
   * - Setup and hold slack, shift
     - +0.077 ns, +0.046 ns
   * - Core clock arrival at the port registers, slow
     - 2.803 ns, port skew 0.117 ns
   * - Power in the sustained workload
     - 262.3 mW, of which 230.2 mW in the four channels and SRAMs
   * - Static IR drop at the top
     - 0.19% (2.2 mV)
   * - Coverage, lines and branches
     - 99.3%, 98.6%
   * - Mutants killed, all and control
     - 86.7%, 90% of the drawn sample
   * - DRC and router violations
     - 0 and 0

The project's own scripts were run on the sign-off runs' netlists and
parasitics of both levels (``make flat-timing clock-targets``, commit
596cd7b):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat setup into / out of the channels, slow
     - +0.641 / 0.000 ns (the zero is a lockup latch after ``u_ch0``)
   * - Flat hold into / out of the channels, fast
     - +0.223 / +0.255 ns
   * - Core insertion delay, flat, func slow
     - 3.017 ns (target 5.1)
   * - Skew across the block's registers and macros
     - 0.401 ns (target 0.7)
   * - Arrivals at the four channel clock ports
     - 1.961 to 2.033 ns, 0.072 ns apart (target 0.3)
   * - Regional gate enables, every mode and corner
     - setup at least +3.782 ns, hold at least +0.722 ns

The first flat-timing run read the kit's own copy of the cell views and put
one channel path at -0.071 ns, against sign-off's +0.199 ns for the same
path. Sign-off and the layout use the flow platform's views, and with those
the script gives +0.198 ns. It now reads the same files.

Not a sign-off check, and still open: the top's final global route is 986
tracks over capacity in 553 gcells (design review R10), though detailed
routing ends with 0 violations. The congestion report puts most of it at the
foot of the north arm just above the centre, on the spine just east of the
centre and in the south arm near y = 500 um, on nets of the dispatcher's held
words and of the capture path. Layout experiments after this run, on a branch that was not merged, found
the causes. At a placement density of 0.62 the north arm could not hold the
FIFO, the AHB slave and the banks of ``u_ch1`` and ``u_ch2``, so banks slid
through the centre; the dispatcher had no room near the centre and spread
over the capture SRAMs beside the 144 DDS nets; each TopMetal1 strap's via
stacks took 11 of the 28 vertical tracks in its gcell column; and synthesis
merged the banks' read-back mux across banks, so about 170 wires cross each
foot of the vertical arm wherever the banks sit. Narrower rail-to-strap via
stacks, a sparser top strap pitch, the capture SRAMs at the spine ends, a
density of 0.72 and placement guide boxes for the dispatcher and FIFO took
the top from 928 to 6 to 14 tracks at the first global route over three
placer seeds, and a smaller routing reserve then to 2. Those layouts were
neither signed off nor checked for IR drop with the sparser grid, and the
last step changes the measure rather than the demand, so the signed-off
layout stands. The structural fix is to keep each bank's read-back inside
the bank (a hierarchy boundary in synthesis, or a read register at the cost
of one AHB wait state), which would take about 140 wires off each foot.
