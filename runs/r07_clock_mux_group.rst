r07: the clock mux as a placed group, balanced on extracted wires
==================================================================

The switch rule allows no core_clk phase under 5.88 ns, and the phases of
clk_a are 5.882 ns, so the falling and rising delays from clk_a to the mux
output may differ by 2 ps at most. Three earlier mux versions came to 6 ps at
the slow corner (:doc:`r04_clock_mux_duty`). This run makes the fourth
attempt, aimed at the cause: stages whose loads and input edges moved from one
layout to the next.

Causes found
------------

- The legalizer spread the mux cells from one point, so the wires between
  stages, and the flip-flops and latch on each clock pin, were placed anew in
  every layout. The clock pin's load, and so the edge into the first stage,
  moved with them.
- Each NAND2 stage has a falling delay about 20 ps longer than its rising
  delay, and four stages cancel only where adjacent stages see like slews and
  loads. No static choice of pins can hold that within 2 ps.
- The measurement itself disagreed with sign-off. The duty report and the
  delays annotated for the switch test were computed with the kit's copy of
  the cell library, while sign-off and the layout flow read the platform's
  copy, and the two differ (about 10 ps of difference at the slow corner for the
  same netlist). The stand-alone timer also computed other slews at the mux
  than the flow's timer for one netlist and one set of parasitics (5 ps), and
  the simulator rounded each annotated delay to its 1 ps step (2 ps over the
  path). The duty report and the annotation now use the flow's timer with
  the platform's libraries, the simulator runs annotated netlists at a 10 fs
  step, and the scan inputs of the mux are held at their functional values
  while it is timed.

Fix
---

- The floorplan script locks the mux as one group in the four lowest rows
  above clk_a and clk_b: the five NAND2 stages in signal order in slots as
  wide as a nand2_2, the slot of the trunk's lead buffer, the core_clk_out
  buffer and the scan gate, and above them each side's latch, side buffer,
  inverter and flip-flops (``flow/clock_mux_place.tcl``). It is placed once
  the rows are cut, because rows that hold fixed cells keep their length and
  carried Metal1 rails across the south macros (20 shorts in the first try).
- The flip-flops of each side hang behind one side buffer, so each clock pin
  drives exactly its gate, its latch and that buffer.
- After the clock tree, ``flow/clock_mux_balance.tcl`` times the two paths at
  the slow, typical and fast corners for each stage size (nand2_1, nand2_2)
  and input pin order, and each size of the lead buffer (buf_1, buf_2, buf_4)
  and side buffers (buf_1, buf_2), by descent from eight starts, and keeps the
  choice with the smallest worst difference. The enable pins are found from
  the latches in the mode constraints, since the gates' pins may swap.
- After routing, ``flow/clock_mux_eco.tcl`` extracts the block, balances again
  on the extracted wires from the choice in place, routes the nets of changed
  cells again and repeats for up to three rounds, keeping the best round.

Results
-------

The same flow was run on two layouts that differ only in the placement
density (0.60 for the block, 0.64 for the second one). The stock choice
(every stage nand2_2 with the clock on pin B) gives the same differences on
both within 0.2 ps after the tree, where it moved by several picoseconds
before.

.. list-table:: Falling minus rising delay to the mux output (ps), clk_a then clk_b
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage of the flow
     - Slow
     - Typical
     - Fast
   * - Stock choice after the tree, block
     - -13.42, -14.30
     - -8.60, -9.08
     - -4.62, -4.83
   * - Stock choice after the tree, second layout
     - -13.23, -14.27
     - -8.46, -9.04
     - -4.56, -4.83
   * - Balanced after the tree (estimated wires), block
     - +1.43, +1.48
     - -1.46, -1.30
     - +1.00, +1.08
   * - Balanced after the tree (estimated wires), second layout
     - +1.19, +1.01
     - -1.49, -1.49
     - +0.97, +0.98
   * - Final extraction, block
     - +1.43, +0.64
     - -1.31, -1.80
     - +0.93, +0.75
   * - Final extraction, second layout
     - +1.90, +0.76
     - -1.04, -1.75
     - +1.15, +0.82

On the extracted block the worst difference came to 1.83 ps before the
post-route rounds, and the rounds gave 2.00, 1.82 and 1.80 ps. On the second
layout it came to 2.48 ps, and the first round brought it to 2.02 ps. A wider
search in the third round then read 20.8 ps in the same session after its
nets were routed again, and the script went back to the second round's
choice, which the final extraction puts at 1.90 ps. A measurement in the
session after input pins were swapped is therefore not trusted: the duty
report of the final stage, from a fresh extraction, is the figure that
counts, and ``make clock-duty`` fails above 2 ps. It was seen to fail on the
first layouts of this run, at 2.51 and 2.31 ps.

.. list-table:: Clock switch test on the routed netlist of the block, commit 76e01a2
   :header-rows: 1

   * - Corner
     - Shortest phase at the mux (ns)
     - Shortest phase of core_clk_out (ns)
     - Longest switch (ns)
     - Result
   * - Slow
     - 0.125 once, at a core reset; every other phase at least 5.880
     - 5.846
     - 91.4
     - fail
   * - Typical
     - 5.881
     - 5.851
     - 90.3
     - pass
   * - Fast
     - 5.881
     - 5.871
     - 89.4
     - pass

The one short phase at the slow corner came as a core reset was asserted. The
reset clears an enable asynchronously, and the hold latch is open while its
clock is low, so a clear that arrives within the latch's own delay (about
0.13 ns) before a rising edge lets that high phase start and then cuts it.
The latch keeps a reset from cutting a phase that has already begun, but not
from this window, which is one part in about 90 of each period. It stays
open in ``signoff/pending``. A fix needs the enables cleared only on their
own clock's falling edge, which is an RTL change to the frozen mux and was
not made.
core_clk_out passes the forwarded clock's buffers after the mux, whose rise
and fall delays add up to about 30 ps at the slow corner; it is held to its
own duty bound of 49.5 to 50.5% (5.823 ns in mode A).

The switch test also changed: the AHB inputs now change 3 ns after the hclk
edge at the port instead of 1 ns, behind the block's own hclk arrival (up to
about 2.6 ns), since on the routed netlist a write to CLOCK_SELECT reached the
first AHB register before its clock and was lost.
