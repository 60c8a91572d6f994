r19: metal-only change of release 2.0 (release 2.1)
===================================================

Release 2.1 adds SAT_HOLD, CONTROL[2], and ID 0x5043_0003 on the routed
database of release 2.0 (commit 70eed3c, run record r18) with 17 of its
spare cells, in the metal and via layers alone (DEUTZIA-PCC specification,
section Revisions). ``make`` still rebuilds release 2.0 as before; ``make
eco`` applies the patch table ``eco/spare_patch.tsv`` to its final database
and routes the changed nets. The layout described here is the one that
``make eco`` builds from the committed files, on 4 threads for the routing
session, in about 3 minutes with the final stage.

.. image:: r19_eco_region.png
   :width: 640
   :alt: used spares and the nets routed again

The picture (``make eco-image``) shows the used spares in red and the 43
nets that were routed again in magenta, over the routed layout between the
crossing (right) and the tracker (left). Clusters 0 and 3 sit beside the
bus slave and the crossing, cluster 2 in the middle and cluster 7 on the
left. The saturation event leaves the picture to the canceller in the west.

Stage
-----

The stage has four steps, each with its log in the flow's log folder:

#. The router rewires the release database by the patch table: every spare
   input leaves its tie net, the five flip-flop outputs take their
   registers' names, and each flip-flop's clock and reset are traced to the
   root and compared with those of a reference register of its bank. The
   wires of the 43 touched nets are removed.
#. A session of the open tools reads the edited DEF and turns the wiring
   of every other net (44,172 nets, 746,423 shapes with the DEF patches)
   into fixed special shapes, so that the router can neither rip it up nor
   move it. Held wires under a non-default rule carry a blockage grown by
   the rule's extra spacing (1,622). The global router routes the 43 nets,
   with antenna jumpers where it estimates a break, and the detailed router
   routes them with eight access points for each pin.
#. Only the 43 nets' wiring goes back into the edited DEF. The router's
   checker then checks the spliced layout over the box of every routed net.
#. The spliced DEF becomes the database of a new flow variant, whose final
   stage writes the DEF, netlist, extraction and GDS.

::

   eco: 17 spares used, 3 other cells rewired (output4030, output4052, _32165_), 43 nets to route
   eco route: 44172 nets held as 746469 fixed shapes, 1622 blockages for their non-default spacing, 43 nets to route
   eco route: 0 violations after detailed routing, 0 antenna violations
   eco splice: 43 nets routed again, 45062 nets kept, 0 vias added
   eco drc: 0 violations over 770 x 636 um

Runs that decided
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Layout
     - Result
     - Change for the next
   * - The plan as first written, clusters 0 to 3; the global router's
       guides
     - 8 violations that no iteration cleared, then stopped after 30
       minutes. The outputs of spare_1_mux2_1 and spare_2_mux2_2 lie under
       a scan-enable tree wire and a signal wire, which the held layout
       does not let the router move, and two old nets took access points
       next to a neighbour
     - a map of the wires over every spare output: three of the six mux
       outputs of clusters 1 and 2 are covered; the applied copy's mux and
       the clip flag move to cluster 7
   * - Guides widened by 10 um and by 2 um on every layer
     - the first stalled in its first iteration; the second kept 12
       violations
     - the global router's guides kept
   * - Metal1 open to routing
     - 8 violations, the same as on Metal2
     - Metal2 kept as the lowest layer
   * - Cluster 7, eight access points for each pin
     - 1 violation: the copy of read index bit 2 (``_00803_``) took an
       access point 0.205 um from its neighbour's wire at one of its old
       loads
     - the decode takes the copy that the read mux already buffers
       (``net2817``)
   * - Clean route, final stage
     - the extraction stopped with a short between hwdata[2] and
       ``u_ahb.read_index[3]`` (RCX-0577). The path iterator that read the
       held wiring skips the DEF patches (RECT), so the router saw none of
       them (design review R21-05)
     - the patches read from the DEF and held too; the spliced layout
       checked again
   * - Patches held
     - sign-off: ``fail fanout: rebuffer7382/Y 9 (at most 8)``, because the
       applied copy's mux added a load to that hold select; ``fail nets:
       net7032 on Metal3 at spare_7_mux2_1/A1 (ratio 256.12, at most
       200.00)``; goals ``fail nets_rerouted: 48 (at most 43)``
     - the mux takes another inverter of the same select (``net7373``, two
       loads); antenna jumpers and a failing antenna check in the stage;
       the plan counts the five old names of the renamed nets, 48
   * - Review findings R21-12 and R21-13
     - clean, but new wires ran 0.22 um from a queue clock and 0.28 um from
       the hclk tree, where their non-default rule asks for 0.44 um
     - blockages for the rule's extra spacing
   * - The same in the router's own Tcl session
     - 3,804 violations after no round of repair, then no DEF (the tools
       folder gives the log)
     - the session runs in OpenROAD, whose route equals the earlier one
       byte for byte
   * - hwdata[2] taken from its input buffer
     - clean, but the input buffer stands in the clock mux group at the foot
       of the south gap, so the whole hwdata[2] net, 790 um up the gap, was
       routed again beside the mux
     - hwdata[2] from the fanout buffer beside the bus slave; the layout of
       this record

The new check of the spliced layout failed on a copy with one segment of a
neighbour's wire added to a new net (``eco drc: 3 violations``, a Metal2
short), and the splice failed on a routed DEF with one net's wiring removed
(``eco splice: net eco_adapt_n has no wiring``).

Sign-off with the record
------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
dd183fc rebuilt release 2.0 and release 2.1 in an empty build folder and
judged both, in 53 minutes on 8 threads, with every own check of both
beside them::

   SIGNOFF PASS deutzia_pcc: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS deutzia_pcc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both final DEFs equal those of the working build byte for byte, and the
figures of ``deutzia_pcc_eco`` went into ``runs/signoff.csv``. Release 2.1
has 21.44 mW on the workload, as release 2.0, 0.044% and 0.048% of static
drop, 0 violations in the deck's 590 rules, LVS clean, 98.3% of lines and
97.7% of branches covered, and 29 of 30 and 19 of 20 mutants caught with the
survivors 5 and 91 of release 2.0. The clock report of release 2.1 gives the
insertion, skew and core_clk_out lead of release 2.0, and the mean register
arrival moves by 1 ps. The stricter antenna deck found 0 items on
the release 2.1 GDS.

The kit's extra DRC rules ran once on the same layout, ``signoff run
signoff/deutzia_pcc_eco.toml -D decks=full --only drc`` with an --out of its
own: ``PASS drc 3 of 3 items passed, 3268 s``, 862 rules with no marker;
density was not checked.

Frozen check and mask list
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bound
   * - cells_added, cells_removed, cells_moved, cells_resized
     - 0, 0, 0, 0
     - 0
   * - nets_rerouted
     - 48: 26 old nets, 12 new nets, the 5 flip-flop outputs under their
       new names and under their old ones
     - 48, the plan's count
   * - base_layers, TopMetal1, TopVia1, TopMetal2, TopVia2, pins, pin
       order, outline, clock tree
     - unchanged, 9 of 9 items
     - unchanged

The other 45,062 nets of the final DEF equal release 2.0's, text for text.
``make mask-list`` XORs the two GDS files layer by layer::

   gds xor: 9 of 34 layers differ: Metal1.drawing (8/0), Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Via3.drawing (49/0), Metal4.drawing (50/0), Via4.drawing (66/0), Metal5.drawing (67/0)

Metal1 changes only by the landing pads of the new and removed Via1 cuts
(30 polygons, 0.35 um\ :sup:`2`). Every base layer, the pin and text
layers and the two top metals of the grid are unchanged, so the revision
takes nine masks.

Timing
------

Worst slack from the hand-off views of release 2.1 (``make views
CHECK=eco`` and ``make check-views CHECK=eco``) equals release 2.0's in
every mode and corner, because no worst path passes through the change:

.. list-table:: Worst slack (ns), slow / typ / fast, release 2.1 and 2.0 alike
   :header-rows: 1

   * - Mode
     - Setup, registers
     - Hold
   * - func_A
     - +1.252 / +3.362 / +3.893
     - +0.326 / +0.180 / +0.084
   * - func_B
     - +3.951 / +4.357 / +4.586
     - +0.326 / +0.180 / +0.084
   * - shift
     - +16.954 / +18.050 / +18.470
     - +0.217 / +0.118 / +0.061

The paths that the change lengthens, at slow in func_A (``scripts/eco_detour.tcl``
on each layout):

.. list-table::
   :header-rows: 1

   * - Pin
     - Release 2.0
     - Release 2.1
   * - hrdata[0] port buffer input
     - +5.587
     - +5.344
   * - hrdata[2] port buffer input
     - +6.021
     - +5.840
   * - ADAPT input of the update-start gate
     - +4.903
     - +4.092

The shortest phase at the mux is 5.880, 5.881 and 5.881 ns at slow,
typical and fast, and at the core_clk_out port 5.848, 5.853 and 5.871 ns,
as in release 2.0 (``make clock-switch-netlist CHECK=eco``). The mux duty
is 1.75 ps at worst, as before.

Detour of each used spare
-------------------------

Distance *d* is the longest straight Manhattan distance from the spare to a
cell on its nets. The detour is the time from the drivers of its inputs (the
clock pin of a flip-flop) to its farthest load at slow in func_A, against
the bound Delta(d) = 0.04 + 3.96e-3 d ns of the specification (section
Spare cells). The bound is a fit to the Liberty tables for d from 200 to
500 um, not a timed figure. func_B gives the same detours.

.. list-table::
   :header-rows: 1

   * - Spare
     - d (um)
     - Detour (ns)
     - Delta(d) (ns)
     - Setup slack through it (ns)
   * - spare_0_ahb_flop_1
     - 314
     - 0.682
     - 1.283
     - 7.276
   * - spare_0_mux2_1
     - 327
     - 0.310
     - 1.333
     - 8.082
   * - spare_0_nor2_1
     - 77
     - 0.166
     - 0.345
     - 5.344
   * - spare_0_inv_1
     - 263
     - 0.327
     - 1.083
     - 5.344
   * - spare_0_nand2_1
     - 93
     - 0.207
     - 0.406
     - 6.515
   * - spare_0_nor2_2
     - 82
     - 0.153
     - 0.366
     - 6.515
   * - spare_0_mux2_2
     - 332
     - 0.438
     - 1.353
     - 5.840
   * - spare_2_ahb_core_flop_1
     - 235
     - 0.569
     - 0.970
     - 10.591
   * - spare_2_mux2_1
     - 332
     - 0.379
     - 1.353
     - 16.258
   * - spare_3_core_flop_0
     - 434
     - 0.617
     - 1.757
     - 8.761
   * - spare_3_mux2_1
     - 428
     - 0.288
     - 1.735
     - 8.761
   * - spare_2_core_flop_0
     - 196
     - 0.602
     - 0.817
     - 4.092
   * - spare_7_mux2_2
     - 434
     - 0.457
     - 1.757
     - 5.455
   * - spare_7_core_flop_0
     - 183
     - 0.534
     - 0.764
     - 4.152
   * - spare_7_mux2_1
     - 487
     - 0.425
     - 1.969
     - 8.745
   * - spare_2_inv_1
     - 232
     - 0.120
     - 0.961
     - 4.107
   * - spare_2_a21oi_1
     - 379
     - 0.579
     - 1.542
     - 4.092

Every detour is within its bound, the closest by 0.179 ns (spare_0_nor2_1
at 77 um, below the fit's range).

Spares that are left
--------------------

``make spare-map CHECK=eco`` finds exactly the 17 listed spares untied and
loaded, and the same check with spare_2_a21oi_1 left off the list fails
(``make spare-map-bad``: ``FAIL spare-used 16 spares listed, 17 untied or
loaded; in use but not listed spare_2_a21oi_1``). Measured from the
clusters that still hold one, every gate of the mix and the core_clk
flip-flops still reach every standard cell within 440 um. No hclk spare is
left on the crossing's bank-side reset, one on its handshake reset and four
on the bus reset (specification, section Spare cells).

Unchecked
---------

- The router's checker and the sign-off routing check hold the LEF's
  spacing only; the non-default spacing of the clock wires is kept by the
  stage's blockages and not checked afterwards.
- The map of wires over spare outputs was made once, by hand, for the
  clusters near the change; it is not a check (design review R21-11).
