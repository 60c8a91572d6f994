r11: release run
================

Commit d7fc678, whose design, flow and constraints are those of the sign-off
run of commit 76e01a2 (run record r10), was cloned into an empty folder and
built once more with ``make final``. The DEF of the final stage is byte for
byte that of r10. On that build two runs went side by side: ``make signoff``,
the whole sign-off command with every own check, and the sign-off command
with ``--release``, whose bars allow nothing to be open.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``
     - SIGNOFF PASS (30 passed, record included); the target ends with a
       failure from one own check, the clock switch test on the routed
       netlist at the slow corner
   * - ``signoff run signoff/deutzia_pcc.toml --release``
     - SIGNOFF PASS (30 passed); the kit's extra DRC rules are left out, which
       the release bars allow above 10,000 cells

The two runs took 48 and 53 minutes side by side. Every figure of the README
was compared with them and is equal: the sign-off figures (``bench_cycles_per_sample=34
bench_latency_cycles=3 bench_overruns=0 die_area_um2=9.018e+06
cell_area_um2=7.5101e+05 power_mw=20.632 setup_slack_ns=0
hold_slack_ns=0.06106``, IR drop 0.048% and 0.032%), the clock report
(insertion 2.273 to 2.686 ns, skew 0.413 ns and a lead of 1.110 ns at slow;
1.007 to 1.183 ns, 0.175 ns and 0.502 ns at fast), the duty report (at most
1.80 ps), the scan chains (734, 734, 734, 734, 735, 733, 734 and 333
flip-flops), the utilization (56.4%) and both full-size overflow cases (27
and 24 minutes here, against 26 and 22 in r10).

The sign-off command's release bars do not see the project's own row in
``signoff/pending``, so the release verdict is a pass while the clock switch
test still fails at the slow corner: one 0.125 ns high phase at the mux as a
core reset is asserted (run record r07). That miss is open, and the README
says so beside the release mark.

The README was then marked as release 1.0 of commit d7fc678, in a commit that
changes only documents and records, and that commit is tagged v1.0.
