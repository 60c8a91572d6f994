Integration notes
=================

DEUTZIA-PCC is delivered as one hardened block, ``deutzia_pcc``, for the modem
SoC. These notes cover what the chip level must provide and what it receives.
The ports and registers are specified in :doc:`interface`.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Requirement
   * - clk_a
     - 85 MHz
     - Mode A. May stop only while the block runs on clk_b, and must run until a
       switch away from it has completed
   * - clk_b
     - 38.4 MHz
     - From the TCXO. Must always run, because the block starts on it after a
       core reset
   * - hclk
     - 50 MHz
     - AHB fabric clock, asynchronous to both core clocks
   * - scan_clk
     - 25 MHz
     - Shift only. Drives both internal trees while scan_mode is 1

clk_a and clk_b reach the clock mux from adjacent pins on the south edge over
equal wires. The chip should route them to the block with matched delay and
duty cycle, because the clk_a phases of 5.882 ns leave 2 ps against the 5.88 ns
rule at the mux.

core_clk_out is the forwarded core clock, taken after the tree root through
one buffer. The West neighbour (demodulator front end) and the North neighbour
(modulator) must launch rx and tx and capture cancel on core_clk_out, so that
they follow a clock switch and the clock stop during a core reset. The port
budgets of :doc:`interface` count from the mean clock arrival at the block's
registers, which lags core_clk_out by the insertion below the root.

Resets
------

core_rst_n and hresetn are asynchronous, active low, and released inside the
block after two edges of their own clock. They may be asserted separately.
After a core reset the block runs on clk_b and the select reads clk_b, so
software that wants mode A writes CLOCK_SELECT once BUSY reads 0. After an AHB
reset the configuration registers return to their reset values and are sent
to the core as a new bank, so software must program the block again.

Software sequence
-----------------

1. Wait until a read of STATUS completes with OKAY and TAPS_CLEARED is set.
2. Select the core clock if mode A is wanted, and poll BUSY until it clears.
3. Program DELAY, STEP, NCO_FREQ and GAINS, then set CONTROL.ADAPT and
   CONTROL.TRACK.
4. Enable the interrupts in IRQ_ENABLE. Clear the sticky bits by writing ones
   to STATUS.

Scan
----

scan_mode is 1 in shift and capture and 0 in function, and is static in each
mode. scan_en selects shift. The eight chains run from scan_in[i] to
scan_out[i]: chains 0 to 6 hold core_clk registers and chain 7 the hclk
registers, so no chain mixes the two trees. The flip-flops of the clock mux
are not in the chains. Chain lengths are written by the flow and checked by
the scan shift simulation.

Power
-----

The block's supply pins are the vertical TopMetal1 straps of VDD and VSS.
TopMetal2 is left empty for the chip's own grid, which must connect to every
TopMetal1 strap. The static IR drop inside the block is at most 3% per rail
from those straps, and the chip's own drop adds to it.

Hand-off views
--------------

``make views`` writes, from the routed database, the GDS, the LEF abstract, a
Liberty timing model of mode A for each corner (each in a session of its own),
the netlist, a SPEF extracted with the kit's nominal wire rules and the
constraints of each mode, written flat.
