r14: release run of commit ea2c09c
==================================

Commit ea2c09c adds the stricter antenna deck to ``make signoff`` as a
further own check. Its design, constraints and flow are those of commit
cecf25a (run record r13), whose run wrote ``runs/signoff.csv``. The
commits between them change the mutant proofs, the records, the CI script,
the temporary stamp files of the Makefile and the antenna check, and none
of these reaches a layout stage.

First try
---------

The commit was cloned into an empty folder and run with ``make signoff
SIGNOFF_ARGS="--release --record"``. The flow built the routed database and
GDS, and all twelve own checks passed (32 minutes in all), but the sign-off command
refused the two options together::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with the record, so the record must come
from an earlier run: here it is the record of r13. The README now says that
the two options go in separate runs.

The release run
---------------

The same commit was cloned into a second empty folder and built with ``make
signoff SIGNOFF_ARGS=--release``, on 8 threads, in 34 minutes: 5 for the flow to the GDS,
then the sign-off command and the own checks side by side. The
verdict::

   SIGNOFF PASS deutzia_pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's 18 figures with ``runs/signoff.csv``
and passed; the sign-off figures are::

   bench_cycles_per_sample=34 bench_latency_cycles=3 bench_overruns=0
   synth_cells=34377 die_area_um2=9.018e+06 core_area_um2=8.7555e+06
   cell_area_um2=7.5068e+05 wire_length_um=3.3601e+06 power_mw=20.997
   period_ns=11.764 setup_slack_ns=0 hold_slack_ns=0.061098

The release bars leave nothing out: the report lists no check as not run.

.. list-table:: Worst slack from the sign-off command (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, all paths
     - Hold, registers
     - Hold, clock gating at the mux
   * - func_A
     - slow / typ / fast
     - 0.000 / 0.000 / 0.000
     - 0.296 / 0.170 / 0.082
     -
   * - func_B
     - slow / typ / fast
     - 0.000 / 0.000 / 0.000
     - 0.296 / 0.170 / 0.082
     -
   * - shift
     - slow / typ / fast
     - 0.000 / 0.000 / 0.000
     - 0.296 / 0.170 / 0.082
     - 0.218 / 0.118 / 0.061

Setup over all paths is zero because the enable latches of the clock mux
borrow from their open phase; register setup, read from the hand-off views of
the same layout in r13, is +1.210 ns at worst (func_A, slow).

The own checks, in the release run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock switch test, RTL
     - pass: shortest phase 5.882 ns, longest switch 88.5 ns
   * - Clock switch test, routed netlist, slow, typical, fast
     - pass: shortest phase at core_clk_out 5.850, 5.854 and 5.872 ns,
       longest switch 91.9, 90.4 and 89.8 ns
   * - Mux duty report
     - pass: falling minus rising delay at most 1.38 ps
   * - Four-state reset simulation, one-lane throughput, floorplan and
       utilization, step-rounding model run
     - pass
   * - Scan shift
     - pass: 8 chains, 5,471 flip-flops
   * - Reset-tree coupling report
     - written; the largest coupling share 0.870 of 2,090 tree nets
   * - Full-size frame table overflow
     - pass: 262,000/4,140 in 773 s and 225,000/3,330 in 674 s
   * - Mutant proofs
     - pass
   * - Stricter antenna deck on the final GDS
     - pass: 0 items in 31 rules, 1,196 s on 4 threads
   * - Clock report
     - pass: insertion 2.216 to 2.460 ns at slow and 0.978 to 1.097 ns at
       fast, skew 0.232 and 0.115 ns, core_clk_out lead 1.059 and 0.486 ns

Every figure equals that of r13 and of the first try, so the flow repeated
itself exactly in three clean folders; only the run times of the long
simulations and of the antenna deck move with the machine's load.

The stricter antenna deck
-------------------------

The kit's antenna deck counts a gate as protected on every metal once a
diode is joined to its net on any metal, so a gate that a diode reaches only
through a higher metal passes on the lower ones. ``make antenna-strict``
derives a stricter deck from the kit's at run time, in the build folder:
every gate is judged by the limit for a gate without a diode, and a layer's
metal counts only while no diode is joined to the net up to that layer. On
this layout it reports nothing. ``make antenna-strict-bad`` writes a small
GDS with one gate on a 500 um Metal1 wire; the deck reports 7 items there
(Ant.b on every metal from Metal1 up), and the check fails, as it must. A
missing report also fails it.

Marking the release
-------------------

The README was then marked as release 1.1 of commit ea2c09c, in a commit
that changes only documents and records, and that commit is tagged v1.1.
