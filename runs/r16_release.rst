r16: release run of commit 51ddadb (release 1.2)
=================================================

Commit 51ddadb holds the ECO of run record r15 with its documents. It was
cloned into an empty folder and built with ``make signoff
SIGNOFF_ARGS=--release`` on 8 threads, in 64 minutes. The run
rebuilt the release 1.1 database and GDS, applied the ECO, and ran the
sign-off command on both configurations side by side, with the own checks of
both layouts beside them. The ECO stage gave the same DEF as in run record
r15, byte for byte::

   eco: 408 cells added, 94 removed, 699 fill cells removed, 687 nets routed again

Commit 272b896, after the release, makes the ECO's final stage wait on the
checksum of the patched netlist instead of its date, which changes no result;
the later commits change documents only.

Verdicts
--------

::

   SIGNOFF PASS deutzia_pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS deutzia_pcc_eco: 31 passed; not applicable: rebuilt, levels, faults

Both record checks compared the run's figures with ``runs/signoff.csv``, the
release 1.1 rows written in run record r13 and the ECO rows written in run
record r15, and passed. The release bars leave nothing out: neither report
lists a check as not run.

.. list-table:: Worst slack of the ECO layout from the sign-off command (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, all paths
     - Hold, registers
     - Hold, clock gating at the mux
   * - func_A
     - slow / typ / fast
     - 0.000 / 0.000 / 0.000
     - 0.283 / 0.164 / 0.081
     -
   * - func_B
     - slow / typ / fast
     - 0.000 / 0.000 / 0.000
     - 0.283 / 0.164 / 0.081
     -
   * - shift
     - slow / typ / fast
     - 0.000 / 0.000 / 0.000
     - 0.284 / 0.162 / 0.081
     - 0.218 / 0.118 / 0.061

Setup over all paths is zero because the enable latches of the clock mux
borrow from their open phase. Register setup from the hand-off views of the
ECO database (``make views`` and ``make check-views``, run in the same
folder after the release run) is +1.210 / +3.322 / +3.865 ns in func_A, +2.348 / +4.354 / +4.584 ns in
func_B and +16.853 / +17.983 / +18.432 ns in shift, at slow / typ / fast,
and the views' hold figures equal sign-off's.

Every figure in the README's targets table for release 1.2 was compared with
this run and its own checks, and each one matched.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 layout
     - ECO layout
   * - Clock switch test, RTL
     - pass, shortest phase 5.882 ns, longest switch 88.5 ns
     - pass on the patched RTL, the same figures
   * - Clock switch test, routed netlist, slow / typ / fast
     - mux 5.880 / 5.881 / 5.881 ns, core_clk_out 5.850 / 5.854 / 5.872 ns,
       longest switch 91.9 ns
     - mux 5.880 / 5.881 / 5.881 ns, core_clk_out 5.851 / 5.854 / 5.872 ns,
       longest switch 91.9 ns
   * - Mux duty, falling minus rising
     - 1.38 ps at worst
     - 1.38 ps at worst
   * - Four-state reset simulation
     - pass
     - pass on the patched RTL
   * - Floorplan and utilization
     - pass, 56.4% at the start of placement
     - pass, 57.0% of the core
   * - Scan shift
     - pass, 8 chains, 5,471 flip-flops
     - pass, 8 chains, 5,525 flip-flops
   * - Reset tree coupling, worst share
     - 0.870
     - 0.870
   * - Stricter antenna deck
     - 0 items in 31 rules (1,175 s)
     - 0 items in 31 rules (1,191 s)
   * - Equivalence, routed ECO netlist against the patched RTL
     -
     - equivalent, with scan_en held at 0
   * - Clock report, func_A, slow
     - 2.227 to 2.460 ns, skew 0.232 ns
     - 2.228 to 2.479 ns, skew 0.251 ns
   * - One-lane throughput, full-size overflow cases, step rounding, mutant
       proofs
     - pass (overflow cases at 262,000/4,140 and 225,000/3,330)
     - run on the release sources only; the ECO testbench's runs, the
       overflow run among them, cover the changed status bank

The kit's extra DRC rules
-------------------------

The sign-off command's DRC ran once on the ECO layout's GDS with the kit's
extra rules on (``-D decks=full --only drc``, in a folder of its own, on 4
threads beside other runs). It took 4,343 s and passed::

   PASS  drc          3 of 3 items passed, 4343 s
         deck pass ran 862 KLayout rules; markers in .../eco_full_drc/drc

The deck ran 862 rules, the 590 of the sign-off runs and 272 more, and found
nothing. The kit's two SRAM macros are black boxes to it, and the density
rules were not checked. The sign-off runs keep ``extra_rules = false`` for
their length.
