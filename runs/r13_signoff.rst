r13: sign-off after the clock mux change
========================================

Commit cecf25a, with the clock mux of run record r12, was cloned into an
empty folder and built from its own files with ``make signoff
SIGNOFF_ARGS=--record``: synthesis, floorplan, placement, the clock tree,
routing, the clock mux balance on the extracted routing, the GDS, then the
whole sign-off command in func_A, func_B and shift at the slow, typical and
fast corners, with the project's own checks beside it. The run took 48
minutes on 8 threads. Its clock mux balance and duty report equal those of
the working build of commit 0d01555, so the flow repeated itself exactly.

The verdict::

   SIGNOFF PASS deutzia_pcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's record.

.. list-table:: Sign-off checks
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, crossings, placement, antenna
     - pass; 34,377 cells after synthesis, 42,902 placed
   * - bench, coverage, mutants, gatesim (synthesis and final netlists)
     - pass; 29 of 30 and 19 of 20 mutants caught, the survivors again
       mutants 5 and 91
   * - parasitics, electrical, slack, corners, clocks, exceptions,
       constrained, sdc
     - pass, 66 slack items in three modes and three corners
   * - grid, ir, power
     - pass; IR drop 0.041% (VDD) and 0.035% (VSS); 21.0 mW
   * - routing, macros, rtl, drc (590 rules), lvs (305,888 instances)
     - pass
   * - goals (die area 9,018,000 um\ :sup:`2`, 34 cycles, latency, overruns)
     - pass

The crossings check lists the new late clear of the A side's enable as
taken on its reason and not verified, as the configuration states.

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
     - 1.210 / 3.323 / 3.863
     - 0.296 / 0.170 / 0.082
   * - func_B
     - slow / typ / fast
     - 0.000 / 0.000 / 0.000
     - 3.946 / 4.354 / 4.584
     - 0.296 / 0.170 / 0.082
   * - shift
     - slow / typ / fast
     - 0.000 / 0.000 / 0.000
     - 16.853 / 17.983 / 18.432
     - 0.218 / 0.118 / 0.061

Setup over all paths is zero because the enable latches of the clock mux
borrow time from their open phase. Register setup is read from the hand-off
views of the same database with the latches left out (``make views`` and
``make check-views``, run in the same folder after the sign-off, 7 minutes).
The read-back found the LEF and the three Liberty views in agreement (173
signal pins, no difference), and the views' hold slack equals sign-off's in
every mode and corner.

The project's own checks ran beside it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock switch test, RTL
     - pass: shortest phase 5.882 ns, longest switch 88.5 ns
   * - Clock switch test, routed netlist, slow, typical, fast
     - pass: shortest phase at the mux 5.880, 5.881 and 5.881 ns; at
       core_clk_out 5.850, 5.854 and 5.872 ns; longest switch 91.9 ns
   * - Mux duty report
     - pass: falling minus rising delay at most 1.38 ps
   * - Four-state reset simulation
     - pass
   * - One-lane throughput
     - pass (one lane fails the workload with 769 overruns, as it must)
   * - Floorplan and utilization
     - pass: 56.4% at the start of placement
   * - Scan shift
     - pass: seven chains of 734 flip-flops and one of 333
   * - Reset-tree coupling report
     - written; the largest coupling share 0.870 of 2,090 tree nets
   * - Full-size frame table overflow
     - pass: 262,000/4,140 in 1,364 s and 225,000/3,330 in 1,184 s
   * - Step-rounding model run
     - pass
   * - Clock report
     - pass: insertion 2.216 to 2.460 ns at slow and 0.978 to 1.097 ns at
       fast, skew 0.232 and 0.115 ns, core_clk_out lead 1.059 and 0.486 ns

The mutant proofs were added after this commit. ``make mutant-proofs`` on
commit ed4057d, whose design and flow equal this one's, passed in 4 minutes
(frame table 231 s), and ``tests/mutant_proofs/run.sh --bad`` failed on both
bad mutants, as it must.
