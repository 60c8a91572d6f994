r10: one database, every check
==============================

Commit 76e01a2 was cloned into an empty folder and built from its own files
with ``make signoff SIGNOFF_ARGS=--record``: synthesis, floorplan, placement,
the clock tree, routing, the clock mux balance on the extracted routing, the
GDS, then the whole sign-off command in func_A, func_B and shift at the slow,
typical and fast corners, with the project's own checks beside it. The run
took 51 minutes on 8 threads, and its final database is the one that the
other figures of this commit come from (the flow repeats it exactly at the
pinned thread count: the DEF of the working build and of the clean checkout
are byte for byte equal).

The verdict::

   SIGNOFF PASS deutzia_pcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``; the
file in this commit is that run's record.

.. list-table:: Sign-off checks
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, crossings, placement, antenna
     - pass
   * - bench, coverage, mutants, gatesim (synthesis and final netlists)
     - pass; 29 of 30 and 19 of 20 mutants caught
   * - parasitics, electrical, slack, corners, clocks, exceptions,
       constrained, sdc
     - pass, 66 slack items in three modes and three corners
   * - grid, ir, power
     - pass; IR drop 0.048% (VDD) and 0.032% (VSS); 20.63 mW
   * - routing, macros, rtl, drc (590 rules), lvs (306,299 instances)
     - pass
   * - goals (die area 9,018,000 um\ :sup:`2`, 34 cycles, latency, overruns)
     - pass

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, all paths
     - Setup, registers
     - Hold
   * - func_A
     - slow / typ / fast
     - 0.000 / 0.000 / 0.000
     - 1.497 / 3.479 / 3.990
     - 0.268 / 0.148 / 0.077
   * - func_B
     - slow / typ / fast
     - 0.000 / 0.000 / 0.000
     - 3.999 / 4.387 / 4.607
     - 0.268 / 0.148 / 0.077
   * - shift
     - slow / typ / fast
     - 0.000 / 0.000 / 0.000
     - 16.871 / 18.003 / 18.531
     - 0.217 / 0.118 / 0.061

Setup over all paths is zero because the enable latches of the clock mux
borrow time from their open phase (the path ends at ``u_clock_mux.u_hold_a``
D); register setup is read from the hand-off views with the latches left out
(``make check-views``). The hold figures of shift are clock-gating checks.

The project's own checks ran beside it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock switch test, RTL
     - pass: shortest phase 5.882 ns, longest switch 88.3 ns
   * - Clock switch test, routed netlist, slow, typical, fast
     - fail at slow: one 0.125 ns high phase as a core reset was asserted
       (run record r07); typical and fast pass, 5.881 ns at the mux
   * - Mux duty report
     - pass: falling minus rising delay at most 1.80 ps
   * - Four-state reset simulation
     - pass
   * - One-lane throughput test
     - pass (the one-lane build overruns at the 34-cycle spacing, as it must)
   * - Floorplan, utilization and scan target check
     - pass: 56.4% at the start of placement
   * - Scan shift, all eight chains
     - pass: 733 to 735 flip-flops in chains 0 to 6, 333 in chain 7
   * - Coupling report of the reset trees
     - written; the router warned of no reset net
   * - Full-size frame table overflow
     - pass: 262,000/4,140 in 25.6 minutes, 225,000/3,330 in 22.3 minutes
   * - Clock report, func_A and func_B, slow and fast
     - pass: insertion 2.27 to 2.69 ns, skew 0.41 ns at slow

``make signoff`` therefore ended with a failure, from the clock switch test
alone, which stays in ``signoff/pending``.
