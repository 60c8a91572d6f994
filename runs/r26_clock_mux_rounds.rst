r26: clock mux balance in fresh sessions
========================================

The first record run of release 4.0, on commit 2eaf9ad, failed two own
checks on the layout of r24's second run (final DEF MD5 ab8a803f)::

   clk_a slow 0.3155 0.3186 3.11 5.8789 sg13g2_nand2_2,sg13g2_nand2_1,sg13g2_nand2_2,sg13g2_nand2_2
   clk_b slow 0.3063 0.3085 2.23 13.0183 sg13g2_nand2_2,sg13g2_nand2_1,sg13g2_nand2_2,sg13g2_nand2_2
   clock-duty: 2 of 6 rows over 2.0 ps

and the switch test at slow, whose shortest phase at the mux fell to 5.879 ns
(106,962 short phases against the 5.880 ns bound). r24 had run neither check
on that layout. The run was stopped.

Cause
-----

The routed balance extracts the block, measures the falling minus rising
delay through the mux, picks new stage sizes and pin orders, routes the
changed nets again and measures once more, four rounds in one session. Its
log read::

   clock mux balance: round 1, worst difference 2.91 ps on extracted wires
   clock mux balance: round 2, worst difference 20.82 ps on extracted wires
   clock mux balance: round 3, worst difference 24.63 ps on extracted wires
   clock mux balance: round 4, worst difference 20.42 ps on extracted wires
   clock mux balance: back to the best round, worst difference 24.75 ps

Only the first figure was measured before any input pin was swapped in the
session. Run record r07 had already seen one such reading of 20.8 ps that a
fresh extraction put at 1.9 ps. Here every later round read 20 ps or more, so
the script judged each choice worse than the layout it started from and
went back to it, at 3.11 ps.

Fix
---

Each round now runs in a session of its own, from the database the round
before wrote, and measures that database before it changes anything. The
make rule keeps the database with the smallest measurement and ends with a
session that only returns the lead buffer's slot to the fillers. The
rounds of the same routing now read::

   clock mux balance: measured 2.91 ps on extracted wires
   clock mux balance: measured 1.95 ps on extracted wires
   clock mux balance: measured 1.64 ps on extracted wires
   clock mux balance: keeps round 2, 1.64 ps on extracted wires

The third round found no change, and ``make final`` took 4 minutes on 8
threads as before.

.. list-table:: Mux on the routed layout (``clock-duty``, ``clock-switch-netlist``)
   :header-rows: 1

   * - Figure
     - Before (ab8a803f)
     - After (3275fce4)
   * - Fall minus rise, worst
     - 3.11 ps (clk_a, slow)
     - 1.64 ps (clk_b, typical)
   * - Shortest phase at the mux, slow / typical / fast
     - 5.879 / 5.882 / 5.880 ns
     - 5.881 / 5.881 / 5.881 ns
   * - Switch test at slow / typical / fast
     - fail / pass / pass
     - pass / pass / pass

The switch test's shortest phases at core_clk_out were 5.849, 5.852 and
5.872 ns, and its longest switches 91.4, 90.2 and 89.6 ns.

The same run had passed, before it was stopped, sign-off's design, size,
structure, equivalence, antenna and frozen checks, and the own checks
clock-switch, reset-x, scan-shift, check-floorplan, coupling-report,
lms-rounding, mutant-proofs, lanes1-throughput, spare-map, spare-map-bad,
estimate-gate, sram-model, power-window, memory-faults and bench-kit-sram.
