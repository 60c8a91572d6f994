r28: layout of the DELAY clamp and tap read repairs
===================================================

Release 4.0 has two faults at the bus slave's interface. A DELAY write was
clamped on bits 17:0 of its value alone, so 0x0004_0000 stored 64 and
0x8000_0040 stored 64 where the rule gives 262,080. A host tap read was held
while its word's update write-back was pending. The write-back of word j comes
in cycle 20 + j (36 + j with one lane), so the last two words of the branch in
use are pending in both free port A cycles, 33 and 0, and with samples exactly
one slot apart a read of taps 28 to 31 of that branch never completed.

Commit b39210f compares the DELAY clamp on the whole 32-bit ``hwdata``. In the
tap memory a host read now waits only for a free port A cycle. A read of a
word whose write-back is still to come returns the word as it was before the
update. Where port B writes the word back in the cycle of the read (word 13
in cycle 33 and word 14 in cycle 0, or 29 and 30 with one lane), the read takes the write-back data from a
32-bit register and port A stays idle, so the ports never address one word in
one cycle and every word can be read in both free cycles. Host writes still
wait for the write-back.

The working tree of commit b39210f was laid out from an empty build folder
with ``make final`` in 7 min 45 s on 8 threads (final DEF MD5 65d2ce30), and
judged with the sign-off command's layout checks in an ``--only`` run and the
project's checks on that database. This is a development layout, not a
record or release run.

Results
-------

::

   PASS  equiv        6 of 6 items passed, 233 s
   PASS  slack        66 of 66 items passed, 1107 s
   PASS  power        6 of 6 items passed, 1165 s
   PASS  routing      6 of 6 items passed, 1200 s
   PASS  ir           2 of 2 items passed, 1330 s
   PASS  clocks       21 of 21 items passed, 1475 s
   figures: synth_cells=37013 cell_area_um2=8.2988e+05 power_mw=23.926 hold_slack_ns=0.049202

The ``goals`` group failed there only because an ``--only`` run without the
bench measures no bench figure.

.. list-table:: Development layout against release 4.0
   :header-rows: 1

   * - Measure
     - r28
     - Release 4.0 (r27)
   * - Synthesized cells; registers
     - 37,013; 5,989
     - 36,495; 5,956
   * - Cell area
     - 829,885 um\ :sup:`2`
     - 825,813 um\ :sup:`2`
   * - Power in the window (goal 24.045 mW)
     - 23.93 mW
     - 23.57 mW
   * - Register setup, func_A slow; func_B slow
     - +1.549 ns; +4.277 ns
     - +1.533 ns; +3.945 ns
   * - Hold, worst (shift, fast); func fast
     - +0.049 ns; +0.078 ns
     - +0.039 ns; +0.066 ns
   * - core_clk insertion and skew, slow, func_A
     - 2.236 to 2.493 ns, 0.257 ns
     - 2.325 to 2.635 ns, 0.310 ns
   * - Mux fall minus rise, worst
     - 1.58 ps
     - 1.64 ps
   * - Shortest phase at the mux, slow / typical / fast
     - 5.881 / 5.881 / 5.881 ns
     - 5.881 / 5.881 / 5.881 ns
   * - Spares
     - 828 in 40 clusters, 1.81%
     - 808 in 39 clusters, 1.78%

The register setup figures come from ``make views`` and ``make check-views``
on this database. ``check-floorplan``, ``spare-map``, ``clock-duty``,
``clock-switch-netlist``, ``scan-shift`` (8 chains, 6,071 flip-flops) and
``clock-report`` passed. The mux balance kept its first round at 1.58 ps.

Power rose by 0.36 mW and stays 0.12 mW under the goal. The breakdown of the
power folder (``make power-breakdown``) puts 4.60 mW in the clock from the
ports to the gates, 5.57 mW in register clock pins and 2.93 mW in the
estimator's logic. Release 4.0's power folder was not kept, so the rise was
not split by part.

Not checked here: DRC, LVS, the bench, coverage and mutants, which the record
run of r29 covers.
