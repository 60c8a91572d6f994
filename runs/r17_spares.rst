r17: release 2.0 layout with spare cells
========================================

Release 2.0 lays out afresh the RTL of release 1.2, with the saturation
status merged from the ECO's patches, and carries spare cells for a later
metal-only change (DEUTZIA-PCC specification, section Spare cells). The
rest of the flow is that of release 1.1. The layout of commit 628a66c, with
the record written by ``make signoff SIGNOFF_ARGS=--record`` on it, is the
one described here. Each run is about 12 minutes from synthesis to GDS on 8
threads, so every fix below was judged on a full layout.

.. image:: r17_spares.png
   :width: 640
   :alt: spare clusters in red on the routed layout

The picture (``make spare-image``) shows the 33 clusters in red over the
routed layout. They are densest around the bus slave and the crossing, above
the south port gap, and around the canceller and the tracker in the lane
band and below it.

Changes and their reasons
-------------------------

- ``flow/spare_cells.tcl`` runs in the stitch hook after the first global
  placement. It runs at the top level of the interpreter, because its procs
  share its variables and the hook is sourced inside a proc. It places the
  clusters as locked cells, since the pin-edge step frees every firm cell
  after placement. It creates the spare flip-flops before the stitch, on the
  clock, reset and scan-enable nets of a reference register, so that the
  chains and the reset and scan-enable trees take them in. dont_touch stays
  off the flip-flops, which the tree builder refuses as sinks.
- ``flow/pins.tcl`` places every signal pin from the pin record of release
  1.2 (``flow/pins_release_1_2.def``, written from its final DEF at commit
  51ddadb by ``scripts/pin_record.py``), in the floorplan and before the
  placer's pin step. In release 1.1 the placer placed the pins after the
  first placement, and with the spares it placed 94 pins differently.
- The frozen check of sign-off keeps pins, pin order and outline against the
  same record. It refuses a start with no cell (``start.v holds no cell``),
  so the record also holds the ten macros at their places.

Runs that decided
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Layout
     - Result
     - Change for the next
   * - Clusters over the cells of the first placement, within 400 um
       Manhattan; 30 clusters, 600 spares
     - ``make spare-map``: FAIL spare-reach, 613 um. 28 repair and tree
       buffers stood at x 2,140 to 2,540 um, y 1,250 to 1,530 um, where the
       first placement had no cell
     - free sites count in the cover as well as cells
   * - 36 clusters, 720 spares, reach 477 um (limit 500)
     - passed; the review of the section then found SP-1 to SP-8 (design
       review, section Spare cells)
     - reach round the macros in 40 um steps, the lane band open to
       clusters, the detour behind an o21ai_1, reach 440 um, the crossing's
       hclk spares on its own resets
   * - 33 clusters, 660 spares
     - sign-off with ``--record``: SIGNOFF FAIL, frozen, ``fail pins: 94
       changes``, ``fail pin_order: 41 changes``; every other check and own
       check passed
     - pins from the record of release 1.2
   * - pins from the record
     - floorplan check: FAIL spare-reach, 480 um. The tie cell of a queue
       macro's pin stood in a bin at the halo's edge that the cover did not
       count
     - bins at the edge of a halo count in the cover
   * - commit 628a66c
     - sign-off with ``--record``: SIGNOFF PASS, 30 passed, every own check
       passed
     -

The same frozen check failed on a copy of the record with one pin moved by
10 um (``fail pins: 1 changes: cancel_i[0]``). The reach items of the
floorplan check and of the spare map failed on the layouts above, and the
slack item of the spare map failed in func_A on a copy of the final DEF in
which only cluster 0 kept its spares (18 registers with less slack than the
detour, the farthest 1,560 um from it), so each is seen to fail.

Spares
------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
   * - Clusters
     - 33: two each at the bus slave, the crossing, the canceller and the
       tracker, 25 by the cover
   * - Gates
     - 462: inv_1, inv_4, buf_2, buf_4, nand2_1, nand2_2, nor2_1, nor2_2,
       a21oi_1, a21oi_2, mux2_1, mux2_2, xor2_1 and a22oi_1, 33 of each
   * - Tie cells
     - 132 tielo
   * - Flip-flops
     - 66 (40 sdfrbpq_1, 26 sdfrbpq_2): 59 on core_clk with the core reset;
       7 on hclk, 5 with the bus reset, 1 with the reset of the crossing's
       bank side and 1 with that of its handshake
   * - Share of the standard cells
     - 1.52% of 43,342 on the routed layout (1.59% at placement)
   * - Reach round the macros
     - every standard cell within 440 um (11 steps) of a cluster
   * - Slack against the detour
     - 988 registers of the four likeliest units in each mode; tightest
       ``u_tracker.detector[24]`` in func_A (1.752 ns of slack at 120 um,
       detour 0.515 ns) and ``u_ahb.error_first`` in func_B (5.887 ns at
       200 um, detour 0.832 ns)
   * - Scan chains
     - 747 flip-flops in chains 0 to 2, 4 and 5, 748 in chains 3 and 6, 360
       in chain 7

Placement density of the bins of 50 um over the registers of the crossing
and of the bus slave (``make bin-density``), with the spares in:

.. list-table::
   :header-rows: 1

   * - Region
     - Release 2.0
     - Release 1.2 (ECO)
     - Release 1.1
   * - Crossing and status bank (``u_cdc``)
     - mean 63.0%, highest 73.6%, no bin above 80%
     - mean 64.2%, highest 93.5%, 8 bins above 80%
     - mean 58.2%, highest 80.8%, 1 bin above 80%
   * - Bus slave (``u_ahb``)
     - mean 70.6%, highest 77.5%, no bin above 80%
     - mean 77.3%, highest 98.6%, 3 bins above 80%
     - mean 65.8%, highest 75.7%, no bin above 80%

The release 1.2 and 1.1 figures are from their final DEFs built at commit
51ddadb. The regions follow each layout's registers, so they differ a little.

Results
-------

``make signoff SIGNOFF_ARGS=--record`` on commit 628a66c::

   SIGNOFF PASS deutzia_pcc: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0
     - Release 1.2 (ECO)
     - Release 1.1
   * - Placed instances (sign-off)
     - 44,002
     - 43,216
     - 42,902
   * - Cell area (um\ :sup:`2`)
     - 771,053
     - 756,725
     - 750,675
   * - Utilization (sign-off)
     - 57.2%
     - 57.0%
     - 56.9%
   * - Hold WNS, func_A and func_B, slow / typ / fast (ns)
     - +0.326 / +0.180 / +0.084
     - +0.283 / +0.164 / +0.081
     - +0.296 / +0.170 / +0.082
   * - Hold WNS, shift, slow / typ / fast (ns)
     - +0.217 / +0.118 / +0.061
     - +0.218 / +0.118 / +0.061
     - +0.218 / +0.118 / +0.061
   * - core_clk insertion, slow, func_A (ns)
     - 2.239 to 2.439, skew 0.200
     - 2.228 to 2.479, skew 0.251
     - 2.227 to 2.460, skew 0.232
   * - hclk insertion, slow (ns)
     - 2.259 to 2.283, skew 0.024
     - skew 0.035
     - skew 0.028
   * - Shortest phase at the mux, slow / typ / fast (ns)
     - 5.880 / 5.881 / 5.881
     - 5.880 / 5.881 / 5.881
     - 5.880 / 5.881 / 5.881
   * - Falling minus rising delay through the mux, worst (ps)
     - 1.75
     - 1.38
     - 1.38
   * - Power, mode A workload, typical (mW)
     - 21.44
     - 21.22
     - 21.00
   * - IR drop, VDD / VSS
     - 0.044% / 0.048%
     - 0.041% / 0.035%
     - 0.041% / 0.035%

Setup over all paths is 0 in every mode and corner because the enable
latches of the clock mux borrow time. Static timing gives the shortest mux
phase at slow as 5.8803 ns, 0.3 ps above the 5.88 ns rule, where release 1.1
had 0.6 ps (DEUTZIA-PCC specification, section Clock mux).

Failed or unchecked
-------------------

- The spare-margin items time the likeliest units' registers against the
  detour to the nearest cluster's centre. A fix that needs a cell that its
  nearest cluster has already given away must go to the next cluster.
- The antenna rule on long new wires of a metal-only change is left to that
  change (SP-7).
- The mux phase margin at slow fell from 0.6 to 0.3 ps, below the accuracy
  of the models, as before.
