Run 09: COMMIT after a core reset
=================================

One mutant of the top survived run 08 and the first mutant run of this
record, ``u_clock_control.u_core_rst_hclk_sync.stage2 is never reset``
(mutant 19). Without that reset, ``core_ready_hclk`` stays high until the
next ``hclk`` edge after ``core_rst_n`` falls, so a COMMIT whose address
phase is at that edge ends OKAY. The specification wants ERROR for a COMMIT
written while the core is in reset. We added a case to ``test=resets`` that
sweeps the fall of ``core_rst_n`` from 1 to 18 ns after an ``hclk`` edge and
puts the COMMIT's address phase at the next edge. All 18 COMMITs end with
ERROR on the RTL in our own bench build.

The sign-off help says that mutants are simulated in the RTL as Yosys reads
it and that every run must pass with no mutant on. With the case added to the
bench of commit dea72fe, the command's mutant model failed ``test=resets``
with no mutant on, in the same 18 steps::

    ERROR 108213.7 ns cycle 16772: COMMIT with its address phase 19000 ps after core_rst_n fell ended OKAY
    CASE COMMIT in the first hclk cycle after core_rst_n falls: 0 of 18 ended with ERROR and applied nothing

Cause
-----

The bench does not race here. In the step below the reset falls at
110755.700 ns, 3 ns after an ``hclk`` edge and clear of every other clock
edge, and the address phase is at 110772.7 ns. We traced both simulations
1 ps after each event, from a copy of the bench in ``build/``:

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Event
     - RTL: stage2, ``core_ready``
     - Mutant model, none on: stage2, ``core_ready``
   * - 110755.701
     - ``core_rst_n`` falls
     - 0, 1
     - 1, 1
   * - 110772.701
     - ``hclk`` rises, COMMIT taken
     - 0, 0
     - 0, 1
   * - 110792.701
     - ``hclk`` rises
     - 0, 0 (``hresp`` high, ERROR)
     - 0, 0 (``hreadyout`` high, OKAY)

In the mutant model the flop's reset pin is the OR of ``core_rst_n`` and
the mutant's select bit, and it reads low from the fall, yet the flop holds
1 until its next clock edge. The generated simulation model evaluates that
OR once at start-up and then only inside the flop's clocked branch, so the
reset acts as a synchronous one. This happens because the bench wrote
``core_rst_n`` from a task of its class, and the simulator never
re-evaluates a gate whose inputs only class code writes. A 30-line example
shows the same, and the flop resets at once when a module process writes
the pin. In the RTL the port reaches the reset pin with no gate, so our own
build and the sign-off bench check passed.

Fix
---

The bench's class now sets only the levels of ``core_rst_n``,
``seq_rst_n``, ``hresetn``, ``test_mode`` and ``scan_en``, and a module
process drives the pins (commit d06ed8e). The COMMIT case followed in commit
f074c04. On a copy of the RTL in ``build/`` with the reset of that flop
removed, ``test=resets`` fails with 18 errors and the other 11 runs pass.

Both levels were run with
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4``.

.. list-table::
   :header-rows: 1

   * - Result
     - Bench of dea72fe
     - Bench of f074c04
   * - Sign-off bench check at the top
     - 18 of 18 items
     - 18 of 18 items
   * - Top mutants caught, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20 (mutant 19 by ``test=resets``)
   * - Channel mutants caught, all and control
     - not run
     - 28 of 30, 18 of 20
   * - ``test=resets`` in the mutant model with no mutant on, with the case
     - fails, 18 errors
     - passes

Every other mutant of the top kept its verdict. The survivors are the ones
that the README lists, at the top 8, 15, 26, 109 and 110 and in the channel
15, 33, 90 and 92. The mutant checks took 548 s at the top and 182 s for the
channel.

Not checked here: gate-level simulation and the other checks of a whole
sign-off run, which now run the changed bench on the netlists. The layout
figures of runs 07 and 08 do not depend on the bench.
