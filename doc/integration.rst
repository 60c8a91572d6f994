Integration notes
=================

DEUTZIA-PCC is delivered as one hardened block, ``deutzia_pcc``, for the modem
SoC: the routed database and GDS at the frozen outline of 3,340 x 2,700 um,
the constraints of func_A, func_B and shift, and the views listed below. These
notes cover what the chip level provides and what it receives. The ports and
registers are specified in the DEUTZIA-PCC interface. Figures measured on
the final layout are in the README for the present release and in DEUTZIA-PCC
releases for every release, each with the run that gave it. Figures below that
come from a layout are marked with the release they were measured on, since
releases 2.0, 3.0, 4.0 and 4.1 are laid out afresh.

Pins
----

Signal pins sit in three groups on the die edge, each in the gap between the
queue macros or beside the lane band that the floorplan leaves for it, on
tracks at least two pitches apart.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 54

   * - Edge
     - Span (um)
     - Layers
     - Ports
   * - South
     - x 1,642.6 to 1,697.3
     - Metal2, Metal4
     - clk_a (Metal4, x 1,668.8), clk_b (Metal4, x 1,670.5), hclk, scan_clk,
       core_rst_n, hresetn, the AHB slave (hsel, haddr, htrans, hwrite,
       hsize, hwdata, hready, hrdata, hreadyout, hresp), irq, scan_mode,
       scan_en, scan_in[7:0], scan_out[7:0]
   * - West
     - y 1,176.8 to 1,232.3
     - Metal3
     - rx_i, rx_q, rx_valid, cancel_i, cancel_q, cancel_valid, core_clk_out
   * - North
     - x 1,642.6 to 1,697.3
     - Metal2, Metal4
     - tx_symbol, tx_sof, tx_modcod, tx_valid
   * - Top
     - whole core
     - TopMetal1
     - VDD and VSS: vertical straps 4 um wide at a 90 um pitch, and the ring
       on Metal5 and TopMetal1 4.5 um outside the core

clk_a and clk_b take adjacent tracks so that both reach the clock mux over
equal wires. The chip should route them to the block with matched delay, and
keep their duty cycle, because the clk_a phases of 5.882 ns leave 2 ps against
the 5.88 ns rule at the mux.

What the chip keeps
-------------------

The block uses Metal1 to Metal5 for signals and its own grid, and TopMetal1
for its supply straps and ring. The abstract blocks Metal1 to Metal5 over the
whole die and shows VDD and VSS on TopMetal1. TopMetal2 is left empty for the
chip's grid, which must connect to every TopMetal1 strap with TopVia2 arrays.
Fill is left to the chip (see `Fill`_). The kit's extra DRC rules are not part
of the block's sign-off run. On release 2.0 they ran once outside it and found
nothing in 862 rules (run record r18).

Fill
----

The block carries no metal fill and no Activ or GatPoly fill, only filler
cells in its rows. The chip integrator fills the block's area together with
the rest of the die at the top level. The kit's density rules, both the
global minimum and maximum of each layer and the windowed rules, then apply to
the filled chip and are judged there, not on the block. The block's own DRC
runs without them. The block's extraction holds no fill, so the capacitance
that the chip's fill adds to its wires is not in its sign-off timing or its
SPEF views.

.. list-table:: Density rules of the kit's KLayout deck
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Whole chip
     - Any 800 x 800 um window
   * - Activ
     - AFil.g at least 35%, AFil.g1 at most 55%
     - AFil.g2 at least 25%, AFil.g3 at most 65%
   * - GatPoly
     - GFil.g at least 15%
     - none in the deck
   * - Metal1
     - M1.j at least 35%, M1.k at most 60%
     - M1Fil.h at least 25%, M1Fil.k at most 75%
   * - Metal2 to Metal5
     - M2.j to M5.j at least 35%, M2.k to M5.k at most 60%
     - M2Fil.h to M5Fil.h at least 25%, M2Fil.k to M5Fil.k at most 75%
   * - TopMetal1
     - TM1.c at least 25%, TM1.d at most 70%
     - none in the deck
   * - TopMetal2
     - TM2.c at least 25%, TM2.d at most 70%
     - none in the deck

Each rule counts a layer's drawn shapes and its fill together, less metal
slits. The names and their sections (5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25)
are those of the IHP SG13G2 layout rules, and the values are those that the
kit's deck applies.

Power
-----

Release 3.0 draws 23.25 mW in mode A while its pipeline runs (steady part
of the sign-off workload, typical corner, run record r22), against 26.72 mW
for release 2.1 measured the same way. In mode B it draws 8.33 mW against
10.39 mW. Over the whole workload run, with its start-up stretch before the
pipeline is active, it draws 17.97 mW against 21.44 mW. These are the
sign-off command's figures, which take the two tap macros at 7.16 mW in mode
A, while their Liberty energies at 32 reads and 16 writes a slot give
9.15 mW (run record r21): for the supply budget, add about 2.0 mW in mode A
and 1.3 mW in mode B.

The static IR drop inside the block, from its TopMetal1 straps to the cells,
is 0.049% on VDD and 0.046% on VSS in release 3.0 (mode A workload in the
steady window, 23.25 mW, typical corner; 0.044% and 0.048% in release 2.0). Of the 3% per rail, the rest is left to
the chip's grid and bumps, whose drop adds to the block's. The sign-off
command fed the grid at every strap; the chip must deliver the supply to the
straps within that remainder.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Requirement
   * - clk_a
     - 85 MHz
     - Mode A. May stop only while the block runs on clk_b, and must run until
       a switch away from it has completed
   * - clk_b
     - 38.4 MHz
     - From the TCXO. Must always run, because the block starts on it after a
       core reset
   * - hclk
     - 50 MHz
     - AHB fabric clock, asynchronous to both core clocks
   * - scan_clk
     - 25 MHz
     - Shift only. Drives both internal trees while scan_mode is 1

core_clk_out is the forwarded core clock, taken at the root of the core tree
through one buffer and three repeaters along the trunk to the West edge. The
West neighbour (demodulator front end) and the North neighbour (modulator)
must launch rx and tx and capture cancel on core_clk_out, so that they follow
a clock switch and the clock stop during a core reset. The port budgets of
the DEUTZIA-PCC interface count from the mean clock arrival at the block's registers,
which core_clk_out leads by the tree below the root. The neighbours place
their capture of cancel and their launch of rx and tx with that lead added to
the port budgets. core_clk_out passes the forwarded clock's buffers after the
mux and has a duty cycle within 49.5 to 50.5% (its phases are at least
5.823 ns in mode A).

Clock tree
~~~~~~~~~~

One tree, rooted at the clock mux, serves both functional modes. Insertion is
measured from the clock port through the mux to every register and macro
clock pin, through the clock gates, on the extracted routed block (``make
clock-report``). The table gives release 4.1 (run records r28 and r29), whose
core tree reaches 5,619 sinks. The last column is the lead of core_clk_out over
the mean register arrival.

.. list-table:: Core clock tree of release 4.1
   :header-rows: 1

   * - Mode, corner
     - Registers and macros (ns)
     - Macro clock pins (ns)
     - Skew (ns)
     - core_clk_out lead (ns)
   * - func_A from clk_a, slow
     - 2.236 to 2.493
     - 2.236 to 2.394
     - 0.257
     - 1.100
   * - func_A from clk_a, fast
     - 0.982 to 1.123
     - 0.982 to 1.070
     - 0.142
     - 0.503
   * - func_B from clk_b, slow
     - 2.226 to 2.483
     - 2.226 to 2.384
     - 0.257
     - 1.100
   * - func_B from clk_b, fast
     - 0.977 to 1.119
     - 0.977 to 1.066
     - 0.142
     - 0.503

The limits are 3.0 ns of insertion and 0.6 ns of skew in both modes. The AHB
tree is brought to the same insertion (2.327 to 2.377 ns at slow, 1.026 to
1.046 ns at fast), because scan_clk drives both trees in shift. Both port
clocks of each tap macro hang on one net and arrive together.

Release 4.0's tree reached 2.325 to 2.635 ns at slow in mode A, with 0.310 ns
of skew and a lead of 1.109 ns (0.512 ns at fast), so the lead of release
4.1 is 0.009 ns shorter at slow. A chip that took release 4.0's lead must
take the figures above.

Clock switch
~~~~~~~~~~~~

The switch test runs 200 switches at random phase and more: 8,232 switches,
2,000 reversals each of A-B-A and B-A-B, 20 core resets, 10 core resets with
clk_a stopped and 5 AHB resets. On the routed netlist the cell and wire
delays are annotated from the extracted block at each corner. The phase is
measured at the mux output (the root of the core tree), and core_clk_out is
held to its own duty bound of 49.5 to 50.5% (5.823 ns). The table gives
release 4.1 (run records r28 and r29).

.. list-table:: Clock switch test of release 4.1
   :header-rows: 1

   * - Netlist, corner
     - Shortest phase at the mux (ns)
     - Shortest core_clk_out phase (ns)
     - Longest switch (ns)
   * - RTL
     - 5.882
     - 5.882
     - 88.5
   * - Routed, slow
     - 5.881
     - 5.854
     - 91.4
   * - Routed, typical
     - 5.881
     - 5.858
     - 90.6
   * - Routed, fast
     - 5.881
     - 5.873
     - 89.6

Every switch completes within 104 ns (four clk_b cycles). Falling minus rising
delay from clk_a and from clk_b to the mux output is within 2 ps at every
corner (at most 1.58 ps, ``make clock-duty``). After a core reset the first
core_clk_out pulse comes at most 105.4 ns after the release at slow, and with
clk_a stopped the A side is disabled 29 to 52 ns after core_rst_n falls (run
record r12).

The shortest phase at the mux at slow is 1 ps above the 5.88 ns rule. Static
timing of the same netlist gives 5.8808 ns, 0.8 ps above it. The simulation's figure
is rounded to 1 ps and rests on SDF delays held to 0.1 ps an arc, on the
flow's extraction of the mux nets and on the Liberty tables, whose error is
larger than that margin. The rule is therefore met on the models but with
less margin than their accuracy (DEUTZIA-PCC specification, section Clock
mux).

Memory test
-----------

Release 4.0 adds a test of the ten SRAM macros
through their functional ports (DEUTZIA-PCC interface, section Memory test).
Software runs it as follows:

1. Write MEMORY_TEST with MASK and START set.
2. Poll MEMORY_STATUS until DONE reads 1.
3. Read MEMORY_STATUS (FAIL and FAILED) and MEMORY_FAILURE.
4. Assert core_rst_n, which returns the block to function exactly as after
   any core reset.

The sample pipeline stops from the start until that core reset, so the
neighbours see ``cancel`` equal to ``rx`` and must not rely on the
cancellation meanwhile. With every macro selected the test takes 365,569
core cycles from the start edge: 4.301 ms in mode A and 9.520 ms in mode B,
plus the start and status crossings. In the fault sweep's simulation DONE
was first read 4,300.66 us after the start write in mode A, and 280.18 us
for macro 9 alone in mode B (``make memory-faults``).

One macro is accessed at every core cycle. With queue macro 0 under test in
mode A, the sign-off power check gives the block of release 4.1 28.12 mW at
the typical corner, over a 460 us window inside that macro's March C- (the
bench's memory_power run, ``signoff/memory_test_power.toml``, run record r29).
The macro under test draws 9.43 mW of it, the other seven queue macros 0.24 mW
each in leakage, and the logic the rest. The static IR drop over the same
window is 0.535 mV on VDD (0.04%) and 0.554 mV on VSS (0.05%). Both are
estimates, because the macros have typical data alone and the activity comes
from a simulation without cell delays. The tap macros are smaller, so their
tests draw less.

Resets and clock select
-----------------------

core_rst_n and hresetn are asynchronous, active low, and released inside the
block after two edges of their own clock. They may be asserted separately.
core_rst_n must stay low for at least two clk_b cycles (52.1 ns). While it is
low both sides of the mux are disabled and core_clk stops low after a whole
phase. A core reset also restarts the block on clk_b when clk_a has stopped
low in mode A (DEUTZIA-PCC specification, section Clock mux). After a core reset the block runs on clk_b and
the select reads clk_b. Software that wants mode A writes CLOCK_SELECT once
BUSY reads 0, and polls BUSY until it clears; a select write while BUSY is
set gets an error response. After an AHB reset the configuration registers
return to their reset values and are sent to the core as a new bank, so
software must program the block again.

1. Wait until a read of STATUS completes with OKAY and TAPS_CLEARED is set.
2. Select the core clock if mode A is wanted, and poll BUSY until it clears.
3. Program DELAY, STEP, NCO_FREQ and GAINS, then set CONTROL.ADAPT and
   CONTROL.TRACK.
4. Enable the interrupts in IRQ_ENABLE. Clear the sticky bits by writing ones
   to STATUS.

The sticky SATURATED status (STATUS[4]), its enable IRQ_ENABLE[2] and the
SATURATIONS count at 0x034 show when the cancelled output clips. On SATURATED,
the firmware can lower the receive gain or restart adaptation. Software
written for release 1.1 (ID 0x5043_0001) must write zero to the unused bits of
IRQ_ENABLE, or it enables an interrupt that it never clears.

Release 3.0 has the register map, the fields and the behaviour of release
2.1, and reads the same ID, 0x5043_0003, because ID names the revision of the
register map. Software for release 2.1 runs on it unchanged.

Release 2.1 adds SAT_HOLD, CONTROL[2], and reads ID 0x5043_0003. With
SAT_HOLD set, a sample whose own output clips updates no tap, so a burst of
clipping samples leaves the taps where they were instead of biasing them. The
firmware can set it together with ADAPT in step 3 above; a change takes effect
from a later slot, as for every bank register. Drivers written for release 2.0
or earlier must write CONTROL[2] as 0, because they may write ones to the
unused bits of CONTROL, and with SAT_HOLD at 0 the block behaves as release
2.0 did.

Scan
----

scan_mode is 1 in shift and capture and 0 in function, and is static in each
mode. scan_en selects shift. Shift runs at 25 MHz on scan_clk, which drives
both trees while scan_mode is 1. The eight chains run from scan_in[i] to
scan_out[i], with scan data launched and captured on the rising edge:

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Length in release 2.0
   * - 0 to 6
     - core_clk registers
     - 747 flip-flops, 748 in chains 3 and 6
   * - 7
     - hclk registers
     - 360 flip-flops

No chain mixes the two trees, so none needs a lockup latch. The flip-flops of
the clock mux are not in the chains. The chains hold the 66 spare flip-flops
too (59 on core_clk, 7 on hclk), stitched by location like the rest. The flow
writes the chain lengths, and the scan shift simulation shifts a pattern
through every chain of the routed netlist. The chains of release 1.1 held 734
flip-flops each and 333 in chain 7, and the ECO of release 1.2 added its 34
core_clk flip-flops to chain 1 and its 20 hclk flip-flops to chain 7.

Spare cells
-----------

Release 2.0 carries 660 spare cells in 33 clusters for a later change in the
metal and via layers alone (DEUTZIA-PCC specification, section Spare cells).
``make views`` hands off their table, ``deutzia_pcc.spares.csv``, written from
the routed layout by ``make spare-map``. It gives for every spare its
cluster, instance, cell, place and orientation, the tie net on each data
input, and for a flip-flop its clock leaf, its reset net with the root of
that tree, and the cells before and after it on its scan chain. A change
cuts an input from its tie net and connects it to the logic, and must keep
every chain whole.

In release 3.0 the first cluster of the bus slave and the first of the
crossing (clusters 0 and 2) also hold a kit for one more bank bit: seven
flip-flops on hclk and core_clk with the bus, bank-side, handshake and core
resets, and four muxes, named ``spare_<cluster>_kit_...`` in the spare table.
The routed DEF of release 3.0 holds a Metal2 obstruction over every
unconnected spare gate output, so that no other wire lies on the pin
(DEUTZIA-PCC specification, section Spare cells). A change deletes the
obstruction over each output that it uses before it routes that output, and
leaves the others in place for the next change. The obstructions are not
drawn in the GDS.

Release 2.1
-----------

Release 2.1 changes only metal and via layers of release 2.0: its cells,
their places, the fill, the pins, the outline, the clock tree and the power
grid's TopMetal1 and TopMetal2 are those of release 2.0. A chip that holds
release 2.0 takes it by new masks for Metal1 to Metal5 and Via1 to Via4
(nine layers, ``make mask-list`` at its commit e8c909b); Metal1 changes only
by the landing pads of new and removed Via1 cuts. The views are written again
from the release 2.1 database (``make views CHECK=eco`` at that commit). Its LEF abstract equals release 2.0's
line for line once the lines are sorted. The timing models differ where the
change lengthens a port's path: the data of hrdata[0] and hrdata[2] leave up
to 0.2 ns later at slow (run record r19). Its spare table marks the 17 spares that the
change used: their inputs are no longer on tie nets.

Hand-off views
--------------

``make views`` writes the views from the final routed database of release
3.0, one session for each corner, and ``make check-views`` reads each back in
a fresh session. These are the views handed off. The views of release 2.1 were written with ``CHECK=eco`` at
its commit e8c909b, from its ECO database, and the views of release 1.2 from
its own ECO database at its commit; both are rebuilt there.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Made by
     - Checked by
   * - GDS
     - the final stage's merge of the routed block with the cell and macro
       layouts
     - sign-off DRC and LVS
   * - LEF abstract
     - the router's abstract writer, with the TopMetal1 blockage removed so
       that the straps show as the supply pins
     - a script that checks pins against the routed DEF, edges and layers,
       blockages on Metal1 to Metal5 only and nothing on TopMetal2; read
       into the router with the technology LEF
   * - Liberty, slow, typical and fast
     - the router's timing-model writer in mode func_A, one corner loaded in
       each session
     - read into the router, pins compared with the LEF
   * - Netlist
     - the router, without fill cells
     - read with the SPEF and SDC into a timer, below
   * - SPEF, slow, typical and fast
     - OpenROAD's extraction with the kit's nominal rules, capacitance scaled
       by 1.12 (slow) and 0.88 (fast) as sign-off does, since the kit has no
       corner rules; the first line of each file says so, and figures from
       them are estimates
     - worst setup and hold slack of each mode and corner, from the view
       netlist, SPEF and SDC, equal to sign-off's within 4 ps
   * - SDC, func_A, func_B, shift
     - the constraints of each mode written flat, with numbers resolved and
       the reason above every exception
     - a script that reads each SDC with no variables, expressions or
       sourced files and finds a reason for every exception
   * - Spare table
     - ``scripts/spare_map.tcl`` on the routed DEF
     - the reach, tie-net, clock-leaf, kit, output-access and slack items of
       ``make spare-map`` on the same layout
