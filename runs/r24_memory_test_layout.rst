r24: first layouts of the memory test
=====================================

The memory test RTL (specification, section Memory test) was laid out from
synthesis to GDS with the flow of release 3.0, unchanged but for the spare
plan below, and judged with sign-off's timing, clock, power and IR checks in
an ``--only`` run of its own and with the project's checks on the routed
database. Each layout took about five minutes on 8 threads. These are
development layouts of the working tree, not a record or release run.

.. image:: r24_layout.png
   :width: 480
   :alt: routed layout with the memory test

The picture (``make layout-image``) shows the second layout.

Spare reach
-----------

The first layout failed ``spare-map`` and ``check-floorplan`` on reach: one
cell stood 480 um from the nearest cluster round the macros, against 440 um::

   FAIL  spare-reach  every standard cell within 480 um of a cluster round the macros (limit 440),
         farthest u_queue.u_bank\[3\].u_sram.u_macro_576

That cell is the tie cell of a BIST input of queue macro 3. The plan saw
every cell and free site within its 400 um when it placed the clusters, after
the first global placement, and the final placement then pulled the tie
cell to the macro's pin edge, two 40 um steps further. The plan now works to
360 um, two steps inside the check, and places 39 clusters instead of 34.
The second layout passes both checks, at exactly 440 um::

   pass  spare-reach   every standard cell within 440 um of a cluster round the macros (limit 440)
   pass  spare-share   808 spare cells, 1.78% of 45365 standard cells (1 to 2%)

Results
-------

.. list-table:: Second layout against release 3.0
   :header-rows: 1

   * - Figure
     - Memory test layout
     - Release 3.0 (r23)
   * - Synthesized cells (registers)
     - 36,505 (5,956)
     - 33,298
   * - Standard cell area, routed
     - 825,810 um\ :sup:`2`
     - 768,745 um\ :sup:`2`
   * - Utilization, start of placement / routed
     - 57.1% / 58%
     - 56.5% / 57.1%
   * - Power in the sign-off window, mode A workload
     - 23.566 mW (limit 24.045)
     - 23.248 mW
   * - Register setup, func_A slow / typ / fast (views)
     - +1.533 / +3.415 / +3.978 ns
     - +1.150 / +3.288 / +3.844 ns
   * - Register setup, func_B slow (views)
     - +3.955 ns
     - +3.970 ns
   * - Hold, func fast / shift fast
     - +0.066 / +0.039 ns
     - +0.081 / +0.032 ns
   * - core_clk insertion at slow, func_A (``clock-report``, first layout)
     - 2.326 to 2.580 ns, skew 0.255 ns
     - 2.473 to 2.682 ns, skew 0.208 ns
   * - Static IR drop, VDD / VSS
     - 0.044% / 0.034%
     - 0.049% / 0.046%
   * - Spare cells
     - 808 in 39 clusters (1.78%)
     - 668 in 32 clusters (1.59%)

Sign-off's slack (66 items), electrical, clocks, power and IR checks passed
on the second layout, as did ``scan-shift``, ``check-floorplan``,
``spare-map``, ``spare-map-bad``, ``views`` and ``check-views``. On the first
layout ``clock-duty``, ``coupling-report`` and ``clock-switch-netlist`` also
passed, the last with a shortest phase at the mux of 5.880, 5.881 and 5.881 ns
at slow, typical and fast (release 3.0: the same). The clock report and the switch test were not repeated on the second
layout, whose clock tree changed only through the added spare flip-flops.

Sources and CI
--------------

CI (``.ci/run``) on a clean clone of commit f5f23f3 with an empty HOME
passed 11 of 11 steps in 33 minutes, with the memory test's cases in the
bench: the twelve runs took 35.3 s together (release 3.0: 23.7 s), coverage
reached 98.5% of lines and 97.9% of branches, and 28 of 30 and 19 of 20
mutants were caught. The fault sweep passed 21 of 21 cases in the same run.

``make release-equivalence`` against release 3.0's RTL behind the address
wrapper ended twice with no answer (exit 2), first without a named reset and
then from reset, the checker finding no relation between the registers of
the two designs. It stays open, and so does the register-by-register
comparison of the gated units, which has not been moved to release 3.0.

Not checked
-----------

The whole sign-off (DRC, LVS, gate-level simulation, rtl, crossings on the
second layout, goals, record), the kit's extra DRC rules, the test power and
IR drop during a memory test (configuration ``signoff/memory_test_power.toml``,
which needs a bench run named memory_power), and the switch test on the second
layout were not run. The reach passes with no margin.
