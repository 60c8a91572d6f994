r12: clock mux enables cleared on falling edges
================================================

The clock switch test on the routed netlist of commit 76e01a2 failed at the
slow corner with one short phase, in 8,222 switches, 4,000 reversals and 20
core resets::

   FIGURE min_phase_mux_ns 0.125
   FIGURE short_phases 1

The phase began as a core reset was asserted. The reset cleared a mux
enable asynchronously, and each enable passes a latch that is open while its
clock is low. A clear that reaches the latch within its own delay before a
rising edge (about 0.13 ns at slow) is still passed, so the gate lets the
high phase start and then cuts it. A zero-delay simulation cannot show the
race, and every placement of the mux leaves it.

Fix
---

The mux was changed at the cause. A core reset still clears each side's
first flip-flop at once, but the enable only at the next falling edge of its
own clock, so an enable falls while its latch is open and never as it
closes. Because clk_a may be stopped in mode B, a copy of the B side's reset
taken through two flip-flops on clk_b also clears the A side's enable
asynchronously. That copy falls at least one clk_b cycle after the reset,
when a running clk_a has already cleared the enable, and it rises while the
A side's first flip-flop is still clear. The specification (clock mux
section) gives the new behaviour and a minimum reset of 52.1 ns, and the
sign-off configuration lists the new crossing with that reason.

The testbenches were extended from the specification. The clock switch test
runs ten core resets with clk_a stopped low, checks on every core reset that
the mux output stops after the first falling edge of the running clock that
follows the reset, and bounds the restart on clk_b. The ``core_reset`` run of
the block's testbench holds clk_a low in mode A, resets the core and checks
samples on clk_b and then on clk_a again. The new cases failed on a copy of
the mux without the late clear and on the previous mux.

The layout needed two changes. The mux group gives the two new flip-flops a
row of their own (the fifth above the stages, since the fourth holds the
trunk's root buffer and the macros beside the group leave room for only two
flip-flops a side). The first routed run then failed in the post-route mux
balance::

   [INFO DRT-0199]   Number of violations = 16.
   Violations left: 8 Metal Spacing on Metal1, 8 Short on Metal1.
   [WARNING RCX-0572] Net u_clock_mux.late_first_b touches metal of another net.

Hold repair had placed a buffer of the new flip-flops in the room beside the
lead buffer, and the balance then picked a wider lead buffer that overlapped
it. The rest of the lead buffer's slot now stays blocked until the balance on
the routed block, and the blockage follows the lead buffer's size.

The stop check of the clock switch test first failed on the routed netlist at
slow: the mux output rose 6.39 ns after a core reset, because the reset
reached the A side's first flip-flop after the falling edge that followed it,
and the side stayed enabled for one more whole cycle. That is the intended
behaviour, and the specification and the test now count the first falling
edge after the reset has reached the flip-flop.

Result
------

Commit 0d01555, routed netlist with delays annotated from the extracted
layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (76e01a2, slow)
     - Slow
     - Typical
     - Fast
   * - Shortest phase at the mux output (ns)
     - 0.125
     - 5.880
     - 5.881
     - 5.881
   * - Shortest core_clk_out phase (ns)
     - 5.846
     - 5.850
     - 5.854
     - 5.872
   * - Longest switch (ns)
     - 91.4
     - 91.9
     - 90.4
     - 89.8
   * - A side disabled after a reset with clk_a stopped (ns)
     -
     - 29.1 to 52.2
     - 27.1 to 52.2
     - 29.0 to 52.1
   * - Reset release to the first core_clk_out pulse (ns)
     -
     - 105.4
     - 103.9
     - 102.7
   * - Falling minus rising delay, clk_a and clk_b (ps)
     - 1.80 at worst
     - 1.36, 1.38
     - -1.37, -1.38
     - 0.95, 1.09

The restart bound is four clk_b cycles (104.164 ns) plus the test's 3 ns
window twice, for the reset and clock paths of the netlist. Scan shift
passes on all eight chains, which leave out the mux flip-flops as before.
The clock report gives insertion 2.232 to 2.443 ns and skew 0.212 ns at slow
in func_A, and a core_clk_out lead of 1.016 ns (slow) and 0.466 ns (fast).
