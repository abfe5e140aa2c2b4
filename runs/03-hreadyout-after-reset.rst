Run 03: first transfer after hresetn
====================================

The testbench's resets run fails three times with the same cause::

    ERROR 64052700 ns cycle 9928: CHANNEL_ENABLE written in the first cycle after hresetn at 00004 reads 00000000, expected 00000006
    ERROR 93552700 ns cycle 14500: LOOP_DELAY_2 written in the first cycle after all resets at 00300 reads 00000000, expected 0000005a

``hreadyout`` is a register of the slave, reset through the hclk reset
synchronizer, and AHB-Lite wants it high during reset. For the two ``hclk``
edges in which ``hresetn`` is already high but the synchronizer has not yet
released the slave, ``hreadyout`` therefore stays high, the master sees its
first transfer taken, and the slave, still in reset, drops it.

We tried gating the output at the top, ``hreadyout = ~hresetn |
(hclk_rst_sync_n & slave_hreadyout)``, on the routed database's flow. It
failed at the clock tree stage and was reverted:

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Run 02
     - With the gated output
   * - Worst setup slack after the tree
     - 0.000 ns
     - -3.898 ns
   * - Global-route overflow
     - 1,479 tracks
     - 18,969 tracks, stopped with GRT-0116

The new path from the ``hresetn`` port to the ``hreadyout`` port falls under
the reset's 6.45 ns maximum delay, and the 10 ns output budget of the AHB
port then leaves -3.55 ns before any cell. The changed netlist also placed
differently and overflowed far more. The fix also has the raw reset drive
logic outside a synchronizer, which the reset crossing scheme does not
allow.

The next attempt keeps the raw reset on synchronizer chains only: a stall
flag in the slave, set by the synchronized reset and cleared one edge after
release, with ``hreadyout`` held low while it is set, and a change of the
specification's line on ``hreadyout`` during reset to match. Until then the
finding is open (design review R18) and the resets run is a listed miss.
After the revert the top's layout is again the one of run 02, bit for bit.
