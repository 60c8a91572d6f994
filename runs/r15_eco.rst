r15: ECO of the saturation status on the release 1.1 layout
===========================================================

Release 1.2 adds the sticky SATURATED status, its interrupt enable, the
SATURATIONS count and ID 0x5043_0002 (DEUTZIA-PCC interface, section ECO
revision: saturation status). The change was made as an ECO on the routed
database of release 1.1 (commit ea2c09c, the layout of cecf25a), which
``make`` still rebuilds as before. Every figure below comes from commit
7e90647, whose ECO layout the sign-off run with ``--record`` judged.

Logic patch
-----------

The patched RTL was synthesized with the release's script and compared
with the release netlist, endpoint by endpoint. A first comparison by the
structure of each cone found 2,344 endpoints changed and 24,957 gates to
copy: synthesis restructures cones far from any change. Values over random
register states then found 18, but missed three endpoints whose difference
shows only for an address of 0x034 or when every old status bit is equal,
and took the read_phase input, which is rarely true, for a constant. The
patch now proposes from the random states and lets a solver decide: every
endpoint of the bus slave, the crossing and the canceller that the states
cannot tell apart (2,080) goes to the solver, and so does every old net or
constant that is to stand for a new one.

::

   eco patch: 54 registers added, 0 removed, 21 endpoints changed (2080 decided by the solver), 306 gates to add, 72 old nets reused

The 21 endpoints are the inputs of u_ahb.read_phase, u_ahb.error_first,
u_ahb.irq, u_cdc.bank_pending and u_cdc.status_request, and hrdata[15:0].
The inputs of status_send[19:0] and status_force keep their function,
because a send that the new bits start loads old bits that equal what is
held.

Layout
------

The ECO stage read the routed release database, created the patch's cells,
fed the 21 endpoints from them (ahead of any hold buffer in front of them)
and removed the 94 gates that were left without loads. With every start
cell locked, the placer put the new logic in the free sites near the
crossing. The rows there were full, so 61 cells moved over 12 rows, the
farthest 220 um (DPL-9537).

Each new flip-flop was then joined to the nearest leaf of its clock, reset
and scan enable trees with room under the fanout limit of 8, within 120 um.
The hclk tree had 3 free places in 42 leaves and the reset trees almost
none, so 18 leaf buffers were added beside full leaves, on the same parent
(4 on clock trees, 14 on the reset and scan enable trees). Each flip-flop
went into the nearest chain of its tree, after a flip-flop that is no
synchronizer's first stage::

   scan: chain 1 holds 768 flops, 734 before the change
   scan: chain 7 holds 353 flops, 333 before the change

Chains 0 and 2 to 6 keep 734 flip-flops. 30 buffers split new nets over the
fanout limit. Fill was put back under its own name where no new cell stands
(262,277 cells) and placed anew in the gaps around them. The touched nets,
687 of them, were routed again incrementally, in about two seconds, with no
violation and two antenna bridges::

   eco: 408 cells added, 94 removed, 699 fill cells removed, 687 nets routed again

The first layout chose the leaves before legalization, so one flip-flop
ended 217 um from its clock leaf and the clock slew at the typical corner
broke its limit (161 ps against 150, eight pins). The leaves are now chosen
after legalization, and that layout is the one recorded here.

.. image:: r15_eco_region.png
   :width: 480
   :alt: region of the ECO

The picture (``runs/r15_eco_region.png``, which ``make eco-image`` draws from
this run's ECO layout) shows
the added cells in red and the leaf buffers in cyan. Most of them sit in
one cluster beside the crossing, above the fifth queue macro; 23 run down
the channel to the east of it towards the hrdata ports.

Frozen check
------------

The sign-off configuration of the ECO keeps the pins, their order, the
outline, every start cell's place and the clock tree, with the 54 new
flip-flops, the leaf buffers and the 94 removed gates listed as exceptions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bound
     - Bound from
   * - cells_added
     - 408
     - 450
     - the patch's 360 cells and a quarter more
   * - cells_removed
     - 94
     - 250
     - the release's cones of the changed endpoints
   * - cells_resized
     - 0
     - 0
     -
   * - cells_moved
     - 0
     - 0
     -
   * - nets_rerouted
     - 928
     - 1,200
     - twice the 600 nets that the patch names

Sign-off
--------

The sign-off run of the ECO configuration with ``--record`` (29 minutes on 8
threads) passed every check but one, and wrote the figures of
``deutzia_pcc_eco`` into ``runs/signoff.csv``::

   SIGNOFF FAIL deutzia_pcc_eco (not signed off): 29 passed; failed: gatesim; not applicable: rebuilt, levels, faults, record

The gate-level run of the synthesized netlist in run ``overrun`` from the
first random start state found no sample to drive into saturation at one
slot offset in eight tries: ``overrun 17 edges into the slot: no sample could
be driven to clip``. The testbench took this as a failure, although it
depends on the estimate alone. It now tries up to 64 slots, and the bench and
gate-level checks on that testbench then passed (``--only bench,gatesim``: 18 of 18 and 24 of 24). The
release run of run record r16 judges the whole configuration again.

.. list-table:: Worst slack from the sign-off command, ECO against release 1.1 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, all paths
     - Register setup (views)
     - Hold, registers
     - Hold, clock gating at the mux
   * - func_A
     - slow / typ / fast
     - 0 / 0 / 0, as before
     - 1.210 / 3.322 / 3.865, before 1.210 / 3.323 / 3.863
     - 0.283 / 0.164 / 0.081, before 0.296 / 0.170 / 0.082
     -
   * - func_B
     - slow / typ / fast
     - 0 / 0 / 0, as before
     - 2.348 / 4.354 / 4.584, before 3.946 / 4.354 / 4.584
     - 0.283 / 0.164 / 0.081, before 0.296 / 0.170 / 0.082
     -
   * - shift
     - slow / typ / fast
     - 0 / 0 / 0, as before
     - 16.853 / 17.983 / 18.432, as before
     - 0.284 / 0.162 / 0.081, before 0.296 / 0.170 / 0.082
     - 0.218 / 0.118 / 0.061, as before

Setup over all paths is zero because the enable latches of the clock mux
borrow from their open phase. Register setup comes from ``make check-views``
on the hand-off views of each layout. The ECO layout has 43,216 placed cells
(42,902 before), 57.0% utilization, 3.401 m of wire (3.360 before), 0.041%
and 0.035% static drop, and 21.22 mW on the mode A workload (21.00 before).
DRC ran 590 rules clean, LVS compared 305,857 instances, and mutants caught
29 of 30 and 19 of 20, with the two survivors of release 1.1 (5 and 91) in
the frame table and tap memory, which the ECO leaves as they were.


Own checks on the ECO layout
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the routed ECO netlist with the patched RTL, scan
       held off
     - equivalent (``make eco-equivalence``)
   * - Scan shift through every chain
     - pass, 8 chains, 5,525 flip-flops (seven of 734 and 768, one of 353)
   * - Clock switch test, routed netlist
     - shortest phase at the mux 5.880, 5.881 and 5.881 ns at slow, typical
       and fast; core_clk_out 5.851, 5.854 and 5.872 ns; longest switch
       91.9 ns
   * - Mux duty
     - falling minus rising 1.38 ps at worst, as on release 1.1
   * - Four-state reset simulation, patched RTL
     - pass
   * - Floorplan and utilization
     - pass, 57.0% of the core
   * - Clock report
     - core_clk 2.228 to 2.479 ns at slow (skew 0.251 ns), 0.982 to 1.098
       ns at fast (0.115 ns); hclk skew 0.035 ns at slow
   * - Reset tree coupling
     - worst share 0.870, as on release 1.1

The core tree's latest sink at slow is now a new flip-flop
(u_cdc.saturation_count[7]), 19 ps after the latest of release 1.1, so its
skew grew from 0.232 to 0.251 ns against the 0.6 ns limit.

The kit's DRC deck with its extra rules was started on this layout's GDS,
outside the sign-off run, because it takes over an hour. Its result is in
run record r16.

Failed or unchecked
-------------------

- The first two tries of the stage stopped: the reset tree's nets carry
  dont_touch, which refuses a new sink (ODB-0373), and every leaf of the
  hclk tree in reach was full. The stage now lifts dont_touch for each new
  sink alone and adds leaf buffers.
- The chain tracer of the stage and the scan-chain item of the floorplan
  check stopped at the inverter pairs that repair put on chains of the
  routed layout; both now follow them.
- The ECO gates keep the sizes that synthesis gave them, and the router's
  repair was not run on them. The haddr path into u_ahb.read_phase now
  arrives at 18.65 ns at slow, and the worst register setup in func_B falls
  from +3.946 to +2.348 ns (from the hand-off views).
- ECO-7 of the design review (a W1C in flight at an AHB reset) has no test.
