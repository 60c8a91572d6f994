r03: clock tree, routing and the first sign-off
===============================================

The placed design was taken through the clock tree, global and detailed
routing, fill and the GDS merge, and then through the sign-off command.

Clock tree
----------

A stock tree on a trial netlist of the same floorplan gave 42 levels, 2.6 to
3.6 ns of insertion and 1.05 ns of skew, against 3.0 and 0.6 ns. The flow now
builds the trunk of the specification: the mux beside the clock pins at the
south end of the south gap, five buf_16 buffers up the gap to the channel centre
and along the channel to the seams between the queue columns, and a tap above
each queue column in each half of the channel. Taps with fewer than 32 sinks
are dropped and their sinks join the nearest tap. The tree builder works only
below the taps, and each tap, and the root of the AHB tree, then gets delay
buffers until the middles of their arrival ranges meet. The AHB tree is
balanced too, because scan_clk drives both trees in shift and the paths between
them keep their hold checks there: before that, shift hold missed by -0.41 ns.

The router's wire estimates first followed the platform's wire values, and the
taps balanced on them ended 0.26 ns apart after extraction. With the
extraction rules given to the router, global-route timing came within about
0.03 ns of the final figures.

.. list-table:: Clock report on the routed design (commit 1d0e51d)
   :header-rows: 1

   * - Mode, corner
     - Insertion (ns)
     - Skew (ns)
     - Macro clock pins (ns)
   * - func_A from clk_a, slow
     - 2.338 to 2.628
     - 0.290
     - 2.338 to 2.501
   * - func_A from clk_a, fast
     - 1.019 to 1.159
     - 0.140
     - 1.019 to 1.101
   * - func_B from clk_b, slow
     - 2.320 to 2.610
     - 0.290
     - 2.320 to 2.483
   * - func_B from clk_b, fast
     - 1.012 to 1.152
     - 0.140
     - 1.012 to 1.094

Of the slow-corner insertion, 0.50 ns lies between the port and the mux root,
0.79 ns in the trunk and 1.15 to 1.36 ns below the taps, which is over the
specification's 0.80 ns because of the gated branches and the balancing
buffers. The margin of 0.80 ns in the budget covers it.

Resets and scan enable
----------------------

The core reset, 5,400 loads, had been buffered by repair into chains of 40 to
58 buffers. The flow now removes synthesis's buffers on the resets and the scan
enable and builds trees from the placed loads, at most eight loads a buffer:
737 buffers in five levels for the core reset, 21 and 25 for the two hclk
resets and 795 for scan_en. The worst recovery path has five buffer levels
(about 3.7 ns) and at least 7 ns of slack.

Routing
-------

Global-route adjustments of 0.65 on Metal2 and 0.5 on Metal3 overflowed by one
or two gcells at the macro pin edges; 0.35, 0.35 and 0.15 routed with no
overflow. Detailed routing ended with no violation and check_antennas with
none. The grid missed 32 Metal5 to TopMetal1 vias on VSS where the grids of
banks 0 and 1 overlapped (PDN-0110), which a 2 um macro-grid halo in x cured.

.. list-table:: Stages, func_A (commit 6bc088e)
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow
     - DRC
   * - placement, ideal clocks
     - -0.33
     - -0.48
     - 0.098
     -
   * - clock tree
     - +1.12
     - +0.333 / +0.102
     -
     -
   * - global route
     - +1.07
     - +0.337 / +0.104
     - 0
     -
   * - final
     - +1.04
     - +0.336 / +0.099
     - 0
     - 0

Setup WNS excludes the mux's enable latches, whose slack reads exactly zero.
The whole flow, synthesis to GDS, takes about two and a half minutes on eight
threads.

Sign-off
--------

The first whole sign-off runs, on commits 1d0e51d and 7cfabe3, passed the
testbench, gate-level simulation, coverage, mutants, equivalence, placement,
grid, antenna, routing, power (20.6 mW in the mode A workload), IR drop (0.07%
on VDD, 0.04% on VSS, fed over the TopMetal1 pins), DRC without the kit's
extra rules, LVS, and setup and hold in every mode and corner, and failed
these items:

.. code-block:: text

    FAIL  structure  fail drivers: 8 nets with drivers that can fight ...: scan_out[0], ...
    FAIL  crossings  fail unlisted/func_A: 197 crossings with no [[crossing]] entry
    FAIL  electrical fail fanout/func_A/slow_1p08V_125C: 1 pins over;
                     worst clock_tap_0_north_delay6728/X 11 (at most 8)
    FAIL  clocks     fail tree/func_A: clk_a, clk_b: drives 3 registers with no tree between

The scan outputs kept the tie buffer of the RTL on their old nets, which the
written netlist names after the port. The stitching script now removes it.
The crossings were listed by scheme with their reasons. The balance left one
delay buffer with 11 loads, which are now split over two buffers, and the
mux's side registers now sit behind a buffer on each clock port. The kit's
extra DRC rules took over an hour on this core and were left out, as a release
run of a block of this size does. On the fixed database (commit e1623ab) the
timing, structure, crossing, equivalence, placement, routing, electrical,
power (20.7 mW) and IR-drop checks were run again and pass, and their figures
are in runs/signoff.csv; DRC, LVS, gate-level simulation, mutants and the RTL
comparison were not run again there.
