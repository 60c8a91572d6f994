Runs
====

Each run that decided something has a record beside this table. Timing is at
the slow corner (1.08 V, 125 C) with 5% derates. Placed timing uses ideal
clocks and placement parasitics. Area is the standard-cell and macro area of
the placed design.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Instances
     - Area (mm\ :sup:`2`)
   * - :doc:`r01_synthesis`
     - 7006fd8
     - synthesis, LANES 2 and 1
     - +0.06, +0.02 (estimate)
     -
     -
     -
     -
     - 35,752 and 28,914
     - 4.79 and 4.68
   * - :doc:`r02_first_placement`
     - 7006fd8
     - global and detailed placement, LANES 2
     - 0.000
     - 0.000
     - -0.451
     - 0.098 (placement)
     - not run
     - 43,351
     - 4.88
   * - :doc:`r03_clock_tree_route`
     - 6bc088e
     - GDS
     - +1.04 (registers)
     - 0.000
     - +0.099 (fast)
     - 0
     - 0 (router)
     - 43,673
     - 4.97
   * - :doc:`r03_clock_tree_route`, sign-off
     - e1623ab
     - GDS, sign-off of timing, structure, crossings and layout
     - 0.000 (latch), +1.04 (registers)
     - 0.000
     - +0.033 (shift, fast)
     - 0
     - 0 (router); deck run on 7cfabe3
     - 43,160 placed
     - 4.97
   * - :doc:`r04_clock_mux_duty`
     - 8b3af95 to 1d0e51d
     - clock switch test on placed and routed netlists
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`r05_crossing_bounds`
     - 21ad503
     - testbench, crossing latency bounds and a delayed-landing probe
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r06_mutants`
     - 21ad503
     - sign-off mutants, two survivors examined
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r07_clock_mux_group`
     - 1ab0e2c to 76e01a2
     - GDS on two layouts, duty report, clock switch test
     - 0.000 (latch), +1.50 (registers)
     - 0.000
     - +0.061 (shift, fast)
     - 0
     - 0 (router)
     - 43,015
     - 4.99
   * - :doc:`r08_views`
     - 7746624
     - hand-off views and their read-back
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r09_reset_tree_crosstalk`
     - 1ab0e2c
     - placement to GDS, router's crosstalk warnings
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r10_signoff`
     - 76e01a2
     - whole sign-off and every own check, from a clean checkout
     - 0.000 (latch), +1.50 (registers)
     - 0.000
     - +0.061 (shift, fast)
     - 0
     - 0 (deck, 590 rules); LVS clean
     - 43,015
     - 4.99
   * - :doc:`r11_release`
     - d7fc678
     - release run: make signoff and the release bars, from a clean checkout
     - 0.000 (latch), +1.50 (registers)
     - 0.000
     - +0.061 (shift, fast)
     - 0
     - 0 (deck, 590 rules); LVS clean
     - 43,015
     - 4.99
   * - :doc:`r12_mux_reset`
     - a38e485 to 0d01555
     - GDS, clock switch test on the routed netlist at three corners
     - 0.000 (latch), +1.21 (registers)
     - 0.000
     - +0.061 (shift, fast)
     - 0
     - 0 (router)
     - 42,902
     - 4.99
   * - :doc:`r13_signoff`
     - cecf25a
     - whole sign-off and every own check, from a clean checkout
     - 0.000 (latch), +1.21 (registers)
     - 0.000
     - +0.061 (shift, fast)
     - 0
     - 0 (deck, 590 rules); LVS clean
     - 42,902
     - 4.99
   * - :doc:`r14_release`
     - ea2c09c
     - release run: make signoff under the release bars, stricter antenna
       deck, from a clean checkout
     - 0.000 (latch), +1.21 (registers)
     - 0.000
     - +0.061 (shift, fast)
     - 0
     - 0 (deck, 590 rules; stricter antenna deck, 31 rules); LVS clean
     - 42,902
     - 4.99
   * - :doc:`r15_eco`
     - 7e90647
     - ECO of the saturation status on the routed release database, sign-off
       of the ECO configuration with the record
     - 0.000 (latch), +1.21 (registers)
     - 0.000
     - +0.061 (shift, fast)
     - 0
     - 0 (deck, 590 rules); LVS clean; 408 cells added, 94 removed, 928 nets
       routed again
     - 43,216
     - 4.99
   * - :doc:`r16_release`
     - 51ddadb
     - release run of release 1.2: make signoff under the release bars on
       both layouts from a clean checkout; the kit's extra DRC rules on the
       ECO layout
     - 0.000 (latch), +1.21 (registers)
     - 0.000
     - +0.061 (shift, fast)
     - 0
     - 0 (deck, 590 rules; with the extra rules, 862; stricter antenna deck,
       31 rules); LVS clean
     - 43,216
     - 4.99
   * - :doc:`r17_spares`
     - 628a66c
     - release 2.0 layout with spare cells and the pins of release 1.2;
       sign-off with the record
     - 0.000 (latch), +1.25 (registers)
     - 0.000
     - +0.061 (shift, fast)
     - 0
     - 0 (deck, 590 rules); LVS clean
     - 44,002
     - 5.01
   * - :doc:`r18_release`
     - 70eed3c
     - release run of release 2.0: make signoff under the release bars from
       a clean checkout; the kit's extra DRC rules on the same layout
     - 0.000 (latch), +1.25 (registers)
     - 0.000
     - +0.061 (shift, fast)
     - 0
     - 0 (deck, 590 rules; with the extra rules, 862; stricter antenna deck,
       31 rules); LVS clean
     - 44,002
     - 5.01
   * - :doc:`r19_eco`
     - dd183fc
     - release 2.1: SAT_HOLD on 17 spares of the release 2.0 database, 43
       nets routed again with every other wire held
     - 0.000 (latch), +1.25 (registers)
     - 0.000
     - +0.061 (shift, fast)
     - 0
     - 0 (router's checker over the change, deck of 590 rules); LVS clean
     - 44,002
     - 5.01
   * - :doc:`r20_release`
     - e8c909b
     - release run of release 2.1: make signoff under the release bars from
       a clean checkout, both releases; the kit's extra DRC rules on the
       release 2.1 layout; repeated on 9ee0332 with the same verdict
     - 0.000 (latch), +1.25 (registers)
     - 0.000
     - +0.061 (shift, fast)
     - 0
     - 0 (deck, 590 rules; with the extra rules, 862; stricter antenna deck,
       31 rules); LVS clean
     - 44,002
     - 5.01
   * - :doc:`r21_power_baseline`
     - 648f6a5, 95999d7
     - release 2.1 merged into the RTL; power window; release 2.1's database
       measured in the window (26.717 mW) and broken down
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r22_power_recovery`
     - c26069a to bfc4f3d
     - release 3.0: clock gates from the power breakdown, spare kits and
       output keep-outs, GDS and sign-off's power in the window
     - 0.000 (latch); registers met in every mode and corner
     - 0.000
     - +0.032 (shift, fast)
     - 0
     - 0 (router)
     - 42,717 placed, fill aside
     - 4.95
   * - :doc:`r23_release`
     - 8b00c42, 29d0132
     - record and release runs of release 3.0 from clean checkouts, views,
       the kit's extra DRC rules
     - 0.000 (latch), +1.15 (registers)
     - 0.000
     - +0.032 (shift, fast)
     - 0
     - 0 (deck, 590 rules; with the extra rules, 862; stricter antenna deck,
       31 rules); LVS clean
     - 42,717 placed, fill aside
     - 5.00
   * - :doc:`r24_memory_test_layout`
     - working tree after e15005a
     - routed twice with the memory test; spare plan at 360 um
     - 0.000 (latch), +1.53 (registers)
     - 0.000
     - +0.039 (shift, fast)
     - 0
     - not run
     - 46,173 placed, fill aside
     - 5.06
   * - :doc:`r25_memory_test_checks`
     - 7670ee1 to 9367b91
     - test power and IR of queue macro 0, the bench on the kit's SRAM
       models, the units and the block against release 3.0, the corners of
       the start edge
     - 
     - 
     - 
     - 
     - not run
     - 46,173 placed, fill aside
     - 5.06
   * - :doc:`r26_clock_mux_rounds`
     - 2eaf9ad, 6b861da
     - routed mux balance in a session per round; duty and switch test
     - 0.000 (latch), +1.53 (registers)
     - 0.000
     - +0.039 (shift, fast)
     - 0
     - not run
     - 46,173 placed, fill aside
     - 5.06
   * - :doc:`r27_release`
     - 9367b91, d0af6e5
     - record and release runs of release 4.0 from clean checkouts, views,
       the kit's extra DRC rules, CI
     - 0.000 (latch), +1.53 (registers)
     - 0.000
     - +0.039 (shift, fast)
     - 0
     - 0 (deck, 590 rules; with the extra rules, 862; stricter antenna deck,
       31 rules); LVS clean
     - 46,173 placed, fill aside
     - 5.06
   * - :doc:`r28_repairs_layout`
     - b39210f
     - layout of the DELAY clamp and tap read repairs, sign-off layout
       checks and own checks
     - 0.000 (latch), +1.55 (registers)
     - 0.000
     - +0.049 (shift, fast)
     - 0
     - not run
     - 46,645 placed, fill aside
     - 5.06
   * - :doc:`r29_release`
     - 860bd9f, 4e0f0bd
     - record and release runs of release 4.1 from clean checkouts, views,
       CI
     - 0.000 (latch), +1.55 (registers)
     - 0.000
     - +0.049 (shift, fast)
     - 0
     - 0 (deck, 590 rules; with the extra rules, 862; stricter antenna deck,
       31 rules); LVS clean
     - 46,645 placed, fill aside
     - 5.06
   * - :doc:`r30_loop_floor`
     - 4fca721
     - testbench ``loop_floor``; sign-off from a clean checkout on the
       final DEF of r28, CI
     - as r29 (same final DEF)
     - as r29
     - as r29
     - 0
     - pass (deck, 590 rules); LVS clean
     - 46,645 placed, fill aside
     - 5.06
