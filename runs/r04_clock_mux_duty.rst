r04: duty cycle through the clock mux
=====================================

The phases of clk_a are 5.882 ns, and the switch rule allows no core_clk phase
under 5.88 ns, which leaves 2 ps for the difference between the rising and the
falling delay of the mux. The switch test was run on the netlist with the
cells annotated at each corner, and the edges were also timed through the mux
on the routed netlist with its extracted wires (falling minus rising delay,
clk_a to the mux output).

.. list-table::
   :header-rows: 1

   * - Mux, commit
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
     - Shortest phase, slow
   * - Clock-gate cells and an OR cell, placed netlist (8b3af95)
     - +57
     -
     -
     - 5.825 ns
   * - Four NAND2 stages, last stage loaded by buf_16 and buf_8 (1f86ef8)
     - +26
     - +14
     - +10
     - 5.874 ns
   * - Pins B, B, A, B, mux moved beside the clock pins (6bc088e)
     - +27
     -
     -
     - 5.856 ns
   * - Last stage loaded by two buf_2 (530da21 with 6bc088e)
     - +12.5
     - +6.3
     - +5.7
     -
   * - Pin B in every stage (1d0e51d, 530da21)
     - +6.0
     - +4.5
     - +4.5
     - 5.878 ns at the mux, 5.863 ns at core_clk_out

The clock-gate and OR version lost 57 ps because the OR cell's falling output
is slow. Pairs of like NAND2 stages cancel most of it, but only while each
stage sees a similar load: the last stage, loaded by the trunk root and the
forwarded-clock buffer, gave most of the remaining difference. A search over
the sixteen pin orders on one routed netlist found orders within 0.3 ps at all
corners, but the next layout moved the wires and the gain did not hold, so the
pin order is not a robust fix.

The rule is still missed by 2 ps at the slow corner on the routed netlist, and
the item stays open. The remaining 6 ps come from the different input slews
that the NAND2 stages see along the chain. A fix that holds across layouts
needs a stage-by-stage balance made after the clock tree is built, with the
mux cells sized from the extracted loads.
