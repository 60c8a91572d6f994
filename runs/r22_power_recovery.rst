r22: power recovery of release 3.0
==================================

Run record r21 put half of release 2.1's 26.717 mW in the clock: the clock
pins of about 2,700 ungated registers (8.15 mW) and the tree from the ports
to the gates that drives them (5.20 mW). Most of those registers load once a
slot or less. This record gives the change that followed from it, the layouts
that judged it and the spare cells of the same layout. Each layout ran from
synthesis to GDS in 5 to 6 minutes on 8 threads, so every step was judged on
the routed layout with sign-off's own power check in the window.

.. image:: ../doc/layout.png
   :width: 480
   :alt: routed layout of release 3.0

The picture (``make layout-image``) shows the routed layout of commit
bfc4f3d, which the record run of run record r23 rebuilt.

Clock gates
-----------

Synthesis was asked first to turn register enables into clock gates, with
the gate cell allowed. It inserted none, with the registers kept as written,
with the register policy free and with a weight of power (tools/README.rst,
section Synthesis). The gates are therefore instantiated in the RTL, on the
groups that the activity of the workload showed loading once a slot or less
(specification, section Clock gating): 1,029 registers behind 25 new gates in
u_cdc, u_ahb, u_tracker, u_estimator and u_canceller. The groups of the
reader, frame table, queue, writer and updater that also load rarely were
left as they were, because the goal was met without them (about 2 mW more,
by the figure of r21).

A reviewer who had not written the change read it before it was committed
(design review R30-06 and R30-07). Every group was found right, and each
unit was proved equal to release 2.1 register by register. The tracker kept
its old load conditions inside five gated blocks, which left hold muxes on
156 flip-flops and would have hidden a wider enable; those blocks now load at
every edge of their gated clock. ``make gate-equivalence`` makes the unit
comparison a check, and ``make release-equivalence`` proves the synthesized
netlist equal to release 2.1's RTL at every output. Both pass for u_ahb,
u_canceller, u_estimator and u_tracker and for the whole netlist. Both were
seen to fail: ``make gate-equivalence-bad`` ties the canceller's difference
gate open and sees it refused with the gate named, and ``make
release-equivalence-bad`` gives the reference another ID and sees a
difference at ``hrdata[0]``.

Power
-----

.. list-table:: Steady window, typical corner (mW)
   :header-rows: 1

   * - Part
     - Release 2.1 (r21)
     - Gates, first layout (c26069a)
     - Release 3.0 layout (bfc4f3d)
   * - Tap macros, ports A and B
     - 7.160
     - 7.159
     - 7.161
   * - Clock, ports to gates
     - 5.203
     - 4.328
     - 4.390
   * - Clock, gates to sinks
     - 0.124
     - 0.200
     - 0.198
   * - Register clock pins
     - 8.145
     - 5.352
     - 5.373
   * - Register data
     - 1.903
     - 1.935
     - 1.962
   * - Logic, u_estimator
     - 2.980
     - 3.028
     - 2.869
   * - Logic, u_updater and u_taps
     - 0.810
     - 0.869
     - 0.920
   * - Logic, other units
     - 0.209
     - 0.193
     - 0.175
   * - Hold and port buffers
     - 0.156
     - 0.139
     - 0.172
   * - Queue macros and leakage
     - 0.027
     - 0.027
     - 0.027
   * - power_mw
     - 26.717
     - 23.230
     - 23.248
   * - Share of release 2.1
     - 100%
     - 86.9%
     - 87.0%

The register clock pins fell by 2.77 mW and the tree above the gates by
0.81 mW, as r21 foresaw for about 1,000 registers; the gates and the trees
behind them added 0.07 mW. The layout of commit bfc4f3d also holds the
tracker's change and the spare kits below. Over the whole workload run it
draws 17.974 mW against 21.437 mW (a copy of the configuration without the
window, ``signoff run ... --only power`` with its own output folder).

In mode B (the two clk_b legs of the mode_b run, ``make power-mode-b``) the
first gated layout drew 8.289 and 8.327 mW, 8.308 mW on average, against
10.389 mW for release 2.1, and the layout of bfc4f3d draws 8.312 and 8.350 mW, 8.331 mW on average, 80.2%
of release 2.1's.

Clock tree
----------

The gates make the core tree deeper for the registers behind them. At slow
in mode A insertion is 2.473 to 2.682 ns against 2.239 to 2.439 ns in
release 2.1, and skew 0.208 ns against 0.200 ns (0.092 ns at fast); the
limits are 3.0 ns and 0.6 ns. The latest sink is a register behind the
crossing's status gate. The first gated layout, before the tracker's change,
had 0.312 ns of skew, with the latest sink behind the tracker's phase gate. The worst hold slack is
now +0.032 ns at fast in shift, on the path from the held bank word on the
AHB tree to its core copy, both behind gates (+0.061 ns at the mux in
release 2.1).

Spare cells
-----------

The first cluster of the bus slave (cluster 0) and the first of the crossing
(cluster 2) each hold a bank-bit kit, and every spare gate output lies under
a Metal2 keep-out (specification, section Spare cells). The final stage
deletes routing obstructions before it writes its DEF, so the DEF is written
again from the final database. ``make spare-map`` on the layout of commit
bfc4f3d::

   pass  spare-reach            every standard cell within 440 um of a cluster round the macros (limit 440), farthest _29283_
   pass  spare-share            668 spare cells, 1.59% of 42039 standard cells (1 to 2%)
   pass  spare-kits             2 bank-bit kits in cluster 0 (u_ahb) and cluster 2 (u_cdc), each to hold flip-flops ahb 1 ahb_core 2 ahb_link 2 core 2 and 4 mux2_1
   pass  spare-output-access    456 open spare outputs, 456 under a Metal2 keep-out (1816 in the layout), 0 covered by another net , 0 with neither a keep-out nor a free track ; 784613 shapes read
   pass  spare-margin-func_A    992 registers of u_ahb u_cdc u_canceller u_tracker at slow (1 untimed, 0 not found ), 0 with less slack than the detour ; tightest u_tracker.detector\[24\]$_DFF_PP0_ (slack 1.221 ns, 120 um, detour 0.515 ns)

``make spare-map-bad`` lays another net's Metal2 over the first open spare
mux output in a copy of the DEF and sees the item fail on that output alone::

   FAIL  spare-output-access    456 open spare outputs, 455 under a Metal2 keep-out (1816 in the layout), 1 covered by another net {spare_0_mux2_1/X under _00002_}, ...
   spare-map-bad: spare-output-access fails on spare_0_mux2_1/X as it must

Without the keep-outs, on a layout of commit 648f6a5, 199 of 476 open spare
outputs lay under another net's wire. A kit cluster keeps the 23.5 um width
of the others and takes eleven rows (41.6 um). The spare-kits item also
failed, as it must, on a copy of the DEF with one kit mux renamed.

Release 2.1's patch and a second bank bit on the release 3.0 spares
-------------------------------------------------------------------

Release 2.1 made SAT_HOLD on 17 spares of release 2.0 (run record r19). In
release 3.0 the same change, and a second bank bit beside it, would take the
spares below. Distances are Manhattan, on the layout of commit bfc4f3d, from
the spare to the register of release 3.0 that the new one would sit beside
(for the bank bits, the bit below it: ``u_ahb.control[2]``,
``u_cdc.bank_send[76]``, ``bank_hold[76]``, ``bank_applied[76]``). The
table was made from the spare map and was not routed or timed.

.. list-table::
   :header-rows: 1
   :widths: 34 24 30 12

   * - Function
     - Release 2.1 spare
     - Release 3.0 spare
     - Distance (um)
   * - Bus register of the bit (hclk, bus reset) and its load mux
     - spare_0_ahb_flop_1, spare_0_mux2_1
     - spare_0_kit_ahb_flop_0, spare_0_kit_mux2_1_0
     - 182
   * - ID bit 0 and the CONTROL read decode
     - spare_0_nor2_1, spare_0_inv_1, spare_0_nand2_1, spare_0_nor2_2
     - spare_0_nor2_1, spare_0_inv_1, spare_0_nand2_1, spare_0_nor2_2
     - 90 to 120 from the read mux
   * - hrdata[2] read mux
     - spare_0_mux2_2
     - spare_0_mux2_2
     - beside the read mux
   * - Held copy (hclk, bank-side reset) and its load mux
     - spare_2_ahb_core_flop_1, spare_2_mux2_1
     - spare_0_kit_ahb_core_flop_0, spare_0_kit_mux2_1_1
     - 181
   * - Core hold copy and its load mux
     - spare_3_core_flop_0, spare_3_mux2_1
     - spare_2_kit_core_flop_0, spare_2_kit_mux2_1_0
     - 106
   * - Core applied copy and its load mux
     - spare_2_core_flop_0, spare_7_mux2_2
     - spare_2_kit_core_flop_1, spare_2_kit_mux2_1_1
     - 84
   * - Update start, ADAPT and not (SAT_HOLD and clipped)
     - spare_2_inv_1, spare_2_a21oi_1
     - spare_8_inv_1, spare_8_a21oi_1
     - 264 from ``u_updater.updating``
   * - Clip flag (core_clk, core reset) and its load mux
     - spare_7_core_flop_0, spare_7_mux2_1
     - spare_5_core_flop_0, spare_5_mux2_1
     - 107
   * - Second bit: bus register and load mux
     - none (no hclk spare left on the bank-side reset)
     - spare_1_ahb_flop_1, spare_0_kit_mux2_1_2
     - 104
   * - Second bit: held copy and load mux
     - none
     - spare_2_kit_ahb_core_flop_0, spare_2_kit_mux2_1_2
     - 195
   * - Second bit: core hold and applied copies and their load muxes
     - none
     - spare_0_kit_core_flop_0 and _1, spare_0_kit_mux2_1_3,
       spare_2_kit_mux2_1_3
     - 144 and 103

Both bank bits fit with a kit flip-flop left on each hclk reset in each kit
(spare_2_kit_ahb_flop_0, spare_2_kit_ahb_core_flop_1, the four handshake
flip-flops), and the kits' muxes are used up. Every distance lies well
inside the 440 um reach. The detour bound of the specification at 264 um is
1.09 ns, and the tightest register of the likeliest units has 1.221 ns of
setup slack at slow (``u_tracker.detector[24]``), so the change would still
need its own timing. Each used
gate output first loses its Metal2 keep-out.

What failed along the way
-------------------------

- Synthesis's own clock gating inserted nothing (above).
- A spare-reach failure of 480 um, at a tie cell on a queue macro's pin at
  the east edge, showed on a layout of commit 648f6a5 before the gates, as in
  run record r17; on the gated layouts the farthest cell is within the limit.
- Own checks started by hand, side by side, on a layout older than the RTL
  each began to rebuild synthesis and the flow's stamps in the same folder.
  The flow was then rebuilt from an empty folder; ``make signoff`` builds the
  layout before it starts its own checks.

What was not checked
--------------------

- The unit comparison cannot take u_cdc, whose handshake reset is the AND of
  two resets (tools/README.rst). The reviewer compared it with release 2.1
  once, by a miter of the two RTL versions with every register an output and
  both clocks free.
- A wider gate enable that still varies can end the unit comparison without
  an answer, which fails the check but is not a verdict.
