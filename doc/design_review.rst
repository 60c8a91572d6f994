Design review
=============

The plan was checked against the requirements before design work, and each
finding came with a failing case. The table keeps the result: the case, its
severity, the fix now in the specification (or the reason for none), and the
test or run that covers it. Every test and run named below passes in the
sign-off run of commit cecf25a (run record r13), except where the row says
otherwise. A second reading of the plan added the findings R2-1 to
R2-4.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The clock select was reset by hresetn, so an AHB reset alone in mode B
       with clk_a stopped moved the core onto a dead clock, and in mode A
       moved it to 38.4 MHz in mid-traffic.
     - high
     - The select is reset by the core reset only, to clk_b. An AHB reset
       leaves core_clk alone.
     - Testbench run ``ahb_reset``, in mode A and in mode B with clk_a held
       low.
   * - DR-02
     - A select written back 20 to 60 ns after a switch request enabled both
       sides of the mux, giving phases down to 0.95 ns.
     - high
     - A select write starts a switch only when idle and sets BUSY; a write
       while BUSY gets an error response.
     - Clock switch test: 2,000 reversals each of A-B-A and B-A-B at random
       phase, no overlap of the enables and no phase under 5.88 ns; testbench
       run ``registers``.
   * - DR-03
     - At the full delay with 4,140-symbol frames, 64 or 65 frames are in
       flight and a start of frame overwrote an entry still in use, so a
       frame was mapped with the wrong constellation.
     - high
     - 63 frames beyond the one being read; an overflow drops the new entry,
       marks the newest stored one lost, sets a sticky status and interrupt,
       and the lost frame maps to zero and freezes the updater.
     - Testbench run ``overflow``, with 20-symbol frames at a short delay and
       the same number of frames in flight: pass. The full-size cases run
       outside CI (``make overflow-long``): at delay 262,000 with
       4,140-symbol frames the table overflows twice in 538,207 symbols and
       the lost stretch cancels nothing; at delay 225,000 with 3,330-symbol
       frames it overflows ten times. Both pass against the model (20 and 17
       minutes).
   * - DR-04
     - After reset the reader fetched queue words never written, and unknown
       symbols entered the taps and the tracker for good.
     - medium
     - Estimate held at zero and updater and tracker idle until the window
       holds only symbols written since the reset; taps cleared after every
       core reset.
     - Four-state reset simulation from unknown SRAM contents at a delay of
       2,000 (active after 2,033 symbols, every sample and the sampled taps
       known); testbench runs ``delay``, ``core_reset`` and ``queue_wrap``.
   * - DR-05
     - Host tap accesses in free slots could meet a filter read or an update
       write-back of the same word.
     - medium
     - A host access waits while the word is being read or has a write-back
       pending.
     - Testbench runs ``host_taps`` and ``handshakes``, with the tap memory's
       collision and ordering assertions.
   * - DR-06
     - A planned 0.4 ns macro clock lead left 0.2 ns of the 0.6 ns skew for
       all registers.
     - high
     - No planned lead. Hold into the macros is met by hold buffers.
     - Clock report on the routed database, func_A and func_B, slow and
       fast, over registers and macro clock pins: skew 0.41 ns at slow and
       0.18 ns at fast, macro pins inside the register range (2.27 to 2.43
       ns against 2.27 to 2.69 ns at slow): pass.
   * - DR-07
     - A stock tree to the farthest sinks, 3.6 mm from the clock pins, gave
       about 3.5 ns of insertion against 3.0 ns.
     - medium
     - A designed trunk with the tree builder below its taps, budgeted in
       the specification.
     - Clock report on the routed database: insertion 2.27 to 2.69 ns from
       clk_a and 2.27 to 2.68 ns from clk_b at slow, against 3.0 ns: pass.
   * - DR-08
     - The size ceiling of 62,000 cells lets synthesis hold three times the
       estimate.
     - low
     - None. The ceiling is twice the estimate on purpose, and the count is
       held by the outline and reported in the runs.
     - Cell count at each synthesis in the runs table.
   * - DR-09
     - The mux and tree cells delay falling edges up to 96 ps more than
       rising ones at the slow corner, so the 5.88 ns rule fails on real
       cells while a zero-delay test passes.
     - medium
     - Confirmed on the first mux (clock-gate and OR cells): the clk_a low
       phase fell to 5.825 ns at the slow corner. The mux now passes each
       edge through pairs of like NAND2 cells, once rising and once falling,
       placed as one locked group and balanced after the tree and again on
       the extracted routing.
     - Duty report on the routed block: falling minus rising delay within
       2 ps from clk_a and clk_b at three corners, on two layouts: pass.
       Clock switch test on the routed netlist with annotated delays: pass
       at slow, typical and fast (5.880, 5.881 and 5.881 ns at the mux). A
       core reset had cut one phase to 0.125 ns at slow by clearing an
       enable just before a rising edge; the enables are now cleared only
       on falling edges (run record r12).
   * - DR-10
     - irq had no port budget, and clk_a in mode B had mode A's setup
       uncertainty.
     - low
     - irq joins the AHB outputs at 10 ns; clk_a takes 0.6 ns in mode B.
     - Early sign-off on the placed design in CI.
   * - DR-11
     - A truncating step shift biases every tap by half an LSB per update;
       residual echo rose from -35 dB to +8.7 dB at the largest shift.
     - high
     - The step shift rounds to nearest.
     - Model run over 120,000 symbols (``make lms-rounding``): -41.6 dB
       with rounding against +13.8 dB with truncation at a shift of 12. At the
       largest shift, 15, a rounded step never moves a tap, so both give 0 dB
       and +14.9 dB.
   * - DR-12
     - The throughput figure could not fail, because the sample path is
       three registers whatever the estimator does.
     - medium
     - Overrun status and count, with a goal of zero, and every cancelled
       sample compared with the model.
     - Testbench runs ``workload`` (34 cycles, no overrun) and ``overrun``;
       ``tests/lanes1_throughput.sh`` shows a one-lane build overrunning at the
       34-cycle spacing (769 overruns).
   * - DR-13
     - A tap update lands 14 cycles, not 68, before its branch is read
       again at full rate.
     - low
     - The 17-cycle write-back limit and the tracker look-ahead are derived
       in the specification and held by an assertion.
     - Tap memory assertion in every testbench run at full rate.
   * - R2-1
     - The neighbours had no core clock, so after a clock switch or a core
       reset a strobe timed to clk_a was sampled on clk_b and symbols were
       lost.
     - high
     - core_clk_out forwards the core clock from the tree root, and the
       neighbours time the sample and symbol ports to it.
     - The testbench drives and samples the ports on core_clk_out across
       switches and core resets, and checks in every run that core_clk_out
       follows the selected clock.
   * - R2-2
     - BUSY was clear after a core reset while the clk_b side was still
       starting, so an early select write enabled both sides.
     - high
     - BUSY resets to 1 with the core reset and clears once the clk_b side
       has been synchronized.
     - Clock switch test: 20 core resets with a select write right after
       each, all refused while BUSY; testbench run ``registers``.
   * - R2-3
     - After a reset of one domain alone, the registers and the core held
       different configurations.
     - medium
     - The bank is sent again after either reset, and core-state registers
       answer with an error until the core has acknowledged it.
     - Testbench runs ``core_reset`` and ``ahb_reset``, with an access in the
       first accepted cycle after each reset.
   * - R2-4
     - A lost frame-table entry left the reader unable to find the frame to
       freeze, and mapped it with the previous frame's constellation.
     - medium
     - The newest stored entry is marked lost, and its symbols up to the next
       stored start map to zero and freeze the updater.
     - Testbench run ``overflow``.

ECO revision
------------

The specification change of the ECO revision (release 1.2) was reviewed
before its RTL was written, by working concrete cases through it: a W1C
meeting a saturation, the count at its limit, a bank or status transfer in
flight at either reset, and the ``irq`` term. Each finding below came with a
failing case and changed the text of :doc:`interface` (in release 2.0, its
sections Registers and Status bank). The tests named are runs of the
testbench, which passed on the patched sources of release 1.2 (run record
r15) and pass on the RTL of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - The change was worded for an accepted sample, which the interface also
       uses for a sample that starts a slot. A clipping overrun then set the
       count but not the sticky bit.
     - medium
     - Every cancelled sample counts, overruns included, so the bit and the
       count follow one rule.
     - Run ``overrun``: clipping overrun samples at slot offsets 2 to 33 set
       SATURATED and count.
   * - ECO-2
     - After a core reset ``irq`` had no stated level, since the copies that it
       follows were only said to read zero, and reads then give ERROR.
     - medium
     - Either reset clears the hclk copy of the status bank once it reaches
       hclk, so ``irq`` falls one hclk cycle later.
     - Run ``core_reset`` checks ``irq`` against the model in every hclk
       cycle, and from a core reset until its first status can arrive it
       checks that ``irq`` holds until the reset meets an hclk edge and is
       low from the second edge on, with ``irq`` up before each of the three
       core resets (SATURATED, OVERRUN, SATURATED with clk_a stopped). A fall
       on the first or the second hclk edge is accepted.
   * - ECO-3
     - After an AHB reset with no traffic nothing said that the status is
       sent again, so STATUS and SATURATIONS could stay in error.
     - medium
     - The status is sent once after the core takes each bank, which the
       release already does, and the text now says so.
     - Run ``ahb_reset``: the sticky bit and the count read back after an AHB
       reset with the interrupt up.
   * - ECO-4
     - The W1C bound was counted from the saturation, which can lie long
       before the write, and was applied to SATURATIONS, which cannot be
       written.
     - medium
     - The W1C bound holds for SATURATED from the write's data phase. The
       status change bound holds for both from the sampling edge.
     - Run ``overrun``: every STATUS and SATURATIONS read is checked against
       the model within these bounds.
   * - ECO-5
     - "The same core cycle" did not name an edge, so a saturation two edges
       before the bank capture could be read as set or as cleared.
     - low
     - A saturation sampled two edges before the capture wins, an earlier one
       is cleared, a later one sets the bit again.
     - Run ``overrun`` sweeps a W1C across the capture with a clipping sample
       in every core cycle. The capture edge cannot be seen at the ports, so
       the exact edge is covered only by the sweep.
   * - ECO-6
     - During a burst the count had moved on by the bound, so "reads the new
       value" could not hold on a correct design.
     - low
     - Reads give the new value or a later one.
     - Run ``overrun``: every SATURATIONS read during the one-sample-a-cycle
       burst is checked against the model within the status change bound.
   * - ECO-7
     - A W1C of bit 4 whose bank was pending or in flight at an AHB reset had
       no stated outcome.
     - low
     - Lost if no core edge has taken the bank's request, done once one has
       (the wording was made exact in release 2.0, where the test showed
       that the reset drops a request the core has not yet taken).
     - Run ``ahb_reset`` places hresetn at 44 offsets across a W1C of bit 4
       in each mode, alone and behind a bank in flight, and checks STATUS,
       SATURATIONS and ``irq`` after the bank sent again. The test accepts
       either outcome from the data phase to one core cycle after the
       latest start of the bank, a wider window than the one core cycle of
       the interface.
   * - ECO-8
     - A release 1.1 driver that writes ones to the unused bits of
       IRQ_ENABLE now enables SATURATED, whose bit it never clears.
     - low
     - The interface asks software to write zero to unused bits and to
       enable bit 2 only where ID reads 0x5043_0002.
     - Run ``registers``: IRQ_ENABLE reads back 0x7 after all ones.

Release 2.0 plan
----------------

The plan of release 2.0 was read against the requirements before the work
began, and the five fixes below are part of it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-01
     - The extra DRC rules could be chosen only in the ECO's configuration,
       which leaves main with release 2.0.
     - medium
     - The block's configuration includes ``signoff/decks_$decks.toml``,
       with ``decks = "release"`` and ``-D decks=full`` for the whole deck.
     - The extra-rule DRC run on the release 2.0 layout (run record r18),
       with its rule count.
   * - R2-02
     - Patches left in eco/ after the RTL change would no longer apply, and
       the base build would no longer be release 1.1.
     - medium
     - The patches went into rtl/, tb/ and the model in the commit that
       removed eco/, the ECO configuration, its make rules, its CI step and
       its own checks.
     - ``make ci`` and the sign-off testbench, coverage and mutants on the
       merged RTL (run record r17).
   * - R2-03
     - Spare flip-flops added after the stitch or after the control trees
       would be on no chain, or would need new leaf buffers, as the release
       1.2 ECO needed 14.
     - high
     - They are made as scan flip-flops before the stitch, on their
       domain's clock, reset and scan-enable nets, so that the chains and
       the trees take them in.
     - The floorplan check's scan-chain and scan-enable items, ``make
       scan-shift`` at the new chain lengths and the clock-leaf item of
       ``make spare-map`` (run record r17).
   * - R2-04
     - The LEF view check compares a view with its own layout, so it cannot
       show that release 2.0 keeps the pins of release 1.2.
     - medium
     - The sign-off's frozen check keeps pins, pin order and outline
       against a DEF of release 1.2's die, rows and pins, written from its
       final DEF by ``scripts/pin_record.py``. The check refuses a start
       with no cell, so the record also holds the ten macros at their
       places.
     - Sign-off frozen, 3 of 3 items (run record r17). Moved by 10 um in a
       copy of the record, one pin failed the check.
   * - R2-05
     - A metal-only change can size nothing, so spares of one strength or
       spares placed without regard to the margin could not meet timing.
     - medium
     - Two drive strengths of every function that has two, and a reach
       derived from the margin of the likeliest path (DEUTZIA-PCC
       specification, section Spare cells).
     - The floorplan check's spare items and ``make spare-map`` (run
       record r17).

Spare cells
-----------

The spare-cell section of the specification was reviewed after its first
layout, by working three fixes through it: a decode term in the status bank,
a new hclk register bit read back on the bus and a polarity change on a core
enable. The findings below changed the section and the scripts before the
layout of run record r17. The case of the status bank worked as planned.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - Reach was a straight Manhattan distance through the macros, and the
       tap band was kept free of clusters, so canceller registers in the
       lane band had no cluster within reach by any route (327 um straight,
       about 1,040 um round the lower tap macro).
     - medium
     - Reach is measured in 40 um steps round the macros and halos, and
       only 60 um strips along the tap macros' pin edges are kept free.
     - The floorplan check's spare-reach item and ``make spare-map`` on
       the routed layout.
   * - SP-2
     - The detour formula assumed a nand2_1 driver. An o21ai_1 or a22oi_1
       driver, common in the read mux, adds 1.7 to 1.9 ns at 500 um, not
       1.3 ns.
     - medium
     - The formula takes the worst common driver (o21ai_1) and a slew that
       grows with the distance, the reach falls to 440 um, and the slack of
       every register of the likeliest units is checked against it.
     - The spare-margin items of ``make spare-map`` in func_A and func_B.
   * - SP-3
     - Repair buffers stood up to 613 um from a cluster, where the first
       placement had no cell.
     - medium
     - Free sites count in the cover as well as cells.
     - The spare-reach items of the floorplan check and of ``make
       spare-map``.
   * - SP-4
     - Every hclk spare was on the bus reset, but the crossing's bank side
       and handshake have resets of their own, so a new bank bit on a spare
       would be cleared by a bus reset.
     - medium
     - The crossing's two clusters take their hclk spare on the bank side's
       reset and on the handshake's reset. The spare map gives the root of
       each reset tree.
     - The spare map's reset column (run record r17).
   * - SP-5
     - The text said that the library's scan flip-flops only reset to zero,
       but sg13g2_sdfbbp_1 can be set too.
     - low
     - The text gives the real reason for the inverter pair.
     - Text only.
   * - SP-6
     - No spare can serve the clock mux, and the section did not say so.
     - low
     - The section states that a mux fix needs a base-layer change.
     - Text only.
   * - SP-7
     - A long new wire on a gate input can break the antenna rule, and a
       metal-only change can add no diode.
     - low
     - The section asks for such a wire to climb to the highest free metal
       next to the gate.
     - Sign-off antenna and ``make antenna-strict CHECK=eco`` on the release
       2.1 GDS, the first metal-only change (R21-07, run record r19).
   * - SP-8
     - The text gave clusters of one flip-flop of each strength and rows of
       40 um, where the layout had two sdfrbpq_1 in mixed clusters and rows
       of about 22 um, and it named no OR-AND spare.
     - low
     - The text follows the layout, and an OR-AND term is made of a NOR and
       a NAND.
     - Text only.

Release 2.1
-----------

The SAT_HOLD change and its patch plan (DEUTZIA-PCC specification, section
Revisions) were read before the layout by a reviewer who had not worked on
them, with the routed release 2.0 netlist, its spare map and the ECO stage's
scripts at hand. The findings R21-01 to R21-04 were known before that
reading.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21-01
     - The router's incremental mode rips up and moves neighbouring nets and
       the clock trunks to clear its own violations, whatever their wire
       type or dont_touch, so a metal-only change would rewire nets that the
       patch never names.
     - high
     - The ECO stage routes the patch's nets in a session of their own, in
       which every other net's wiring is held as fixed special shapes, and
       splices only their wiring into the edited layout.
     - The frozen check's nets_rerouted figure against the plan's 48 nets,
       and base_layers with the power grid's top metals (run record r19).
   * - R21-02
     - The spare map of release 2.0 counts every untied input as a fault, so
       on release 2.1 it either fails on the used spares or, relaxed, cannot
       tell a used spare from one that the patch forgot to tie off or
       connect.
     - medium
     - With the patch's table, the spare map expects exactly the listed
       spares to be untied and loaded, and recomputes the reach of each kind
       of spare that is left, gates by cell and flip-flops by clock and
       reset.
     - ``make spare-map CHECK=eco``, and ``make spare-map-bad``, which drops
       one used spare from the list and must fail (run record r19).
   * - R21-03
     - An overrun sample is cancelled and can clip, setting SATURATED. If the
       clip flag followed every cancelled sample, a clipping overrun would
       withhold the update of a clean accepted sample, and a clean overrun
       would release a withheld one.
     - medium
     - The flag loads only when the sample in the difference register is the
       accepted one and holds through overruns.
     - Testbench runs of clipping overruns at offsets 1 to 15 behind clean
       accepted samples and clean overruns behind clipping ones.
   * - R21-04
     - A release 2.0 driver that writes ones to the unused bits of CONTROL
       sets SAT_HOLD on release 2.1 and changes how the taps adapt.
     - low
     - The interface and the integration notes tell drivers to write
       CONTROL[2] as 0 unless ID reads 0x5043_0003 or later.
     - Text only.
   * - R21-05
     - The held wiring was read with the path iterator, which skips the
       patches (RECT) of the DEF wiring, about 49,700 on 26,750 nets. The
       router never saw them: it reported no violation, while the spliced
       layout had a Metal3 short between hwdata[2] and
       ``u_ahb.read_index[3]`` and six Metal2 gaps of 0.175 um against 0.21.
     - high
     - The patches are read from the DEF and held as well. The ECO stage
       checks the spliced layout again with the router's checker over the
       box of every routed net, and fails on any violation.
     - ``eco drc: 0 violations`` in the ECO stage's log; sign-off routing and
       DRC (run record r19).
   * - R21-06
     - The plan bounded nets_rerouted at 43, but the frozen check compares
       nets by name and counts each renamed flip-flop output under its old
       name as well: 48.
     - medium
     - The plan counts the five old names, and the bound is 48.
     - Sign-off goals, nets_rerouted (run record r19).
   * - R21-07
     - The saturation event's new branch into the clip flag's load mux broke
       the antenna rule on Metal3 (ratio 256, at most 200), and a metal-only
       change can add no diode.
     - high
     - The ECO stage lets the global router put jumpers where a wire would
       break the rule, and fails if the router's antenna check finds any
       violation after detailed routing.
     - Sign-off antenna and ``make antenna-strict CHECK=eco`` on the ECO GDS
       (run record r19). The jumper step found nothing to do on the final
       route, whose wires pass by themselves.
   * - R21-08
     - The interface said that the tracker, the estimate, the outputs and
       the status were the same with SAT_HOLD at 1 or 0, and that with
       SAT_HOLD at 0 every output equals release 2.0's. After a withheld
       update the taps differ, and so does everything that they feed; ID
       and CONTROL read data differ in any case.
     - medium
     - The interface limits the statement to the slot of the withheld
       update and excepts the ID and CONTROL reads; the specification's
       Update section names the applied copy of SAT_HOLD.
     - Testbench runs of a saturating workload with SAT_HOLD on and off,
       against the model.
   * - R21-09
     - The release 2.0 text told drivers to enable IRQ_ENABLE[2] only where
       ID reads 0x5043_0002, so a driver that tests the ID for equality
       leaves the interrupt off on release 2.1 or rejects the block.
     - low
     - The interface defines the low half of ID as a revision to compare
       with greater than or equal.
     - Text only.
   * - R21-10
     - A bank bit needs four flip-flops on three resets and four load muxes.
       Release 2.0 has one hclk spare on the bank-side reset, now used, so a
       second bank bit cannot be made in metal. Cluster 0 has no mux left,
       and the muxes of cluster 1 cannot be reached (R21-11).
     - medium
     - Left for the next all-layer revision: kits for one bank bit each in
       the clusters of the bus slave and the crossing (specification,
       section Spare cells).
     - ``make spare-map CHECK=eco`` lists the kinds that are used up or out
       of reach.
   * - R21-11
     - Spare outputs were unconnected, so the release 2.0 router ran other
       wires over them: the outputs of spare_1_mux2_1, spare_1_mux2_2 and
       spare_2_mux2_2 could not be reached with the neighbours held, and the
       change had to take its muxes from cluster 7. The spare map still
       counts those three as free.
     - medium
     - Left for the next all-layer revision: a keep-out or a stub over each
       spare output, and a spare-map item that every output has a free
       access point.
     - Not covered by a check; run record r19 names the three spares.
   * - R21-12
     - The splice accepted a changed net with no wiring if its DEF entry
       took one line, so an unrouted two-pin net would have passed to the
       final stage as an open.
     - low
     - The splice requires wiring for every changed net with two or more
       pins.
     - Seen to fail on a routed DEF with one net's wiring removed (run
       record r19).
   * - R21-13
     - Held clock wires kept only the LEF's spacing from the new wires, not
       their non-default rule's: hrdata[0]'s new branch ran 0.22 um from a
       queue clock on Metal3, and the CONTROL write enable 0.28 um from the
       hclk tree on Metal4, where the rule asks for 0.44.
     - low
     - Each held wire under a non-default rule carries a blockage grown by
       the rule's extra spacing.
     - The ECO stage's log counts the blockages; sign-off routing holds only
       the LEF's spacing, so the rule's is not checked after the stage.

Release 3.0
-----------

The plan of release 3.0 (power recovery at release 2.1's function) was read
against the requirements, the release 2.1 specification, interface,
testbench and model, the sign-off configurations, the Makefile, run records
r17 to r20, the SRAM Liberty and the sign-off command's help, before any
work. Its findings are R30-01 to R30-05. The clock gates that the power
breakdown led to (specification, section Clock gating) were then read by a
reviewer who had not written them, before they were committed; the findings
of that reading are R30-06 and R30-07.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30-01
     - Sign-off's power averaged the whole workload run, whose first 150 us
       or so have no tap access. The two tap macros draw 9.1 mW while the
       pipeline runs but much less over the run, so a breakdown would miss
       its own cross-check by more than the saving sought, and gating the
       start-up stretch would count towards the goal while saving nothing
       in use.
     - high
     - The block configuration takes power over the steady part of the
       workload (160 to 470 us, read from the tap accesses), release 2.1
       is measured again with that window as the baseline, the goal is 90%
       of it, and the whole-run figure is reported beside it. Clock-tree
       and hold-buffer changes are judged after the clock tree.
     - ``make power-window``; windowed power on release 2.1's database,
       26.717 mW against 21.437 mW over the run (run record r21). Its tap
       macros give 7.16 mW, not 9.1 mW: sign-off takes the macro's enable
       pins as independent, while each port's enables are one net. The
       breakdown's model of the macro repeats sign-off's figure and gives
       9.15 mW with the enables as one signal.
   * - R30-02
     - The locked pending list holds one row ``*``, so any item of the
       block could be listed while the testbench stays locked.
     - low
     - None: the row lets a miss be listed openly, and the release run
       needs an empty list. The command takes only one of tb/pending and
       signoff/pending.
     - ``signoff lock``; the release run, with no pending row (run record
       r23).
   * - R30-03
     - Once the release 2.1 step left CI, no CI step would run coverage or
       mutants, while new enables are judged against a locked testbench by
       its mutants.
     - medium
     - The merge commit makes the main bench step of CI run coverage and
       mutants.
     - CI of commit 648f6a5 and later: the bench step with coverage and
       both mutant counts.
   * - R30-04
     - Downsizing for power spends slack that the spare map's rule needs:
       the registers of u_ahb, u_cdc, u_canceller and u_tracker must keep
       setup slack of at least Delta(d), tightest at
       ``u_tracker.detector[24]`` (1.752 ns at 120 um in run record r17).
     - medium
     - Sizing for power keeps every rule of the spare map. Release 3.0
       resizes nothing for power; its change is clock gates alone.
     - The spare map's slack item on the release 3.0 layout, in ``make
       signoff`` (run record r23).
   * - R30-05
     - Closing the spare gaps with one more bank-side flip-flop and a
       stricter count misses the specification's items: a one-bank-bit kit
       in each of two clusters, and a keep-out or stub on every spare
       output.
     - medium
     - The two items are the target, with a spare-map item for output
       access that is seen to fail once, and release 2.1's patch and a
       second bank bit mapped onto the new spares on paper.
     - ``make spare-map`` on release 3.0, and ``make spare-map-bad`` on a
       copy with one output under a wire (run record r22).
   * - R30-06
     - The equivalence of the whole netlist with release 2.1's RTL and the
       locked testbench cannot see a gate enable that is wider than the old
       load condition where the group is read only under its valid flag:
       with ``u_canceller.u_difference_gate`` tied to 1 every check passes
       and the saving is lost.
     - medium
     - Each gated unit is compared with its release 2.1 version register by
       register, with clock gates taken as enables.
     - ``make gate-equivalence``: u_ahb, u_canceller, u_estimator and
       u_tracker equal release 2.1 register by register. ``make
       gate-equivalence-bad`` ties the canceller's difference gate open and
       sees it refused by name; a widened tracker history enable shows a
       difference. u_cdc is refused in this mode, because its handshake
       reset is the AND of two resets: the review compared it with release
       2.1 once by a miter of the two RTL versions with every register an
       output and both clocks free, which is not a make target. A wider
       enable that still varies can end without an answer, which fails the
       check but is no verdict.
   * - R30-07
     - Five tracker groups kept their old load condition inside the gated
       block, so synthesis kept a hold multiplexer on 156 flip-flops and a
       wider gate enable could not be told from the right one even register
       by register.
     - medium
     - Those blocks load at every edge of their gated clock; the
       proportional term still holds on a restart by itself.
     - The tracker's register-by-register comparison, which fails with the
       history enable widened (R30-06).

Release 4.0
-----------

The plan of release 4.0 (a memory test of every macro through the AHB
slave) was read against the requirements before design work. That reading
moved the test from the macros' BIST pins to their functional ports
(R40-02). The RTL and the specification were then read by a reviewer who
had not written them, before layout, with a simulation bench of its own that
reaches inside the design to find the start edge C0 (R40-05 to R40-13). Where
a row names a test that has not yet passed in a sign-off run, it says so.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R40-01
     - The sign-off bench allows twelve runs under 40 s together and no
       reach inside the design, and all twelve were in use. A full test of
       every macro is 365,568 operation cycles, and the kit's SRAM model has
       no fault, so the compare and first-failure logic would never fail in
       a sign-off run.
     - high
     - Memory test cases fold into existing runs, the workload run
       unchanged. The project's SRAM models, equal to the kit's with no
       fault, are the macros' sign-off models and take a fault by plusarg.
       The per-macro fault sweep is an own check.
     - ``make sram-model`` (lockstep with the kit's models, fails on a
       planted difference), ``make memory-faults`` and
       ``memory-faults-bad``. Seven bench runs carry a fault case each and
       ``host_taps`` the full test. The bench has not been run on the kit's
       models.
   * - R40-02
     - Through the BIST pins, a fault on a functional input path (a wire,
       hold buffer or the macro's functional receiver of an address bit)
       passes the test, and 732 functional input nets stay untested.
     - high
     - Test selects on the D side of the existing drive registers, compare
       at the existing capture registers, BIST pins tied as in release 3.0.
     - ``make memory-faults``: a stuck address pin of a queue macro and of
       a tap macro (both ports) is found with its macro, address and bit.
   * - R40-03
     - Equality with release 3.0's RTL with no access to the new registers
       fails on ID, which now reads 0x5043_0004.
     - low
     - The proof also excludes ID, and must fail on a planted change.
     - ``make release-equivalence`` and ``release-equivalence-bad`` (open
       until their first full run).
   * - R40-04
     - The test time left out the tap macros, and the start crosses clock
       domains, so no exact count could be checked.
     - low
     - The specification counts from the core edge C0: MEMORY_CYCLES reads
       T + 1, 365,569 with every macro.
     - ``make memory-faults``: 365,569 cycles in mode A, DONE first read
       4,300.66 us after the start write; 10,753 for macro 9 in mode B.
   * - R40-05
     - With one lane, TESTED[9] reads 0 when MASK[9] is set, and the
       register table called TESTED the mask.
     - documentation
     - TESTED gives the macros of the test, and reads 0 at bit 9 with one
       lane.
     - Reviewer's one-lane run (MASK 0x300 gives TESTED 0x100). No
       committed one-lane case.
   * - R40-06
     - STATUS, OVERRUNS and SATURATIONS were said to keep their values from
       C0, but a sample sampled before C0 can still count.
     - documentation
     - Nothing sampled on C0 or later changes them.
     - ``memory-corners``: overrun_before_c0, overrun_burst_c0 and
       samples_from_c0 (run record r25). A saturation next to C0 is not
       covered.
   * - R40-07
     - A host tap request arriving at the core after C0 was not described.
     - documentation
     - A request not performed by C0 is never performed.
     - ``memory-corners``: tap_after_c0_a, tap_after_c0_b and
       tap_pending_at_c0 (run record r25).
   * - R40-08
     - MASK is held in hclk and reset by hresetn alone; the table did not
       say so.
     - documentation
     - Stated in the Start paragraph.
     - Reviewer's bus-reset run (MASK returns to 0x3FF).
   * - R40-09
     - The queue word being written when core_rst_n falls is not as the
       test wrote it.
     - documentation
     - That word is stated to be unknown.
     - Not tested.
   * - R40-10
     - The select flag drives about 330 loads and the sequencer's outputs
       cross the die to ten macros, which could cost setup.
     - risk
     - None needed at the first layouts: register setup at slow is +1.533 ns
       in func_A against release 3.0's +1.150 ns (run record r24).
     - Sign-off slack on the layouts of r24.
   * - R40-11
     - A two-bit background never makes two bits of equal parity in one
       word differ, so shorts and coupling between them go undetected.
     - risk
     - Stated as a limit of the test in the specification.
     - Not testable with the project's fault models.
   * - R40-12
     - A tap macro is written on port B and read on port A at the same word
       one cycle later, with no conflict handling in the macro.
     - risk (low)
     - A full period apart; the clock report gives the arrival at both
       port clocks of each tap macro and holds them to the skew limit.
     - ``clock-report``: both ports on one net, 0.000 ns apart at slow and
       fast (run record r25).
   * - R40-13
     - The specification did not say which edge "every macro access is the
       test's from C0 + 1" meant, nor when a host tap request counts as
       performed, nor the one-lane count.
     - documentation
     - The drive registers' edge is meant, a request counts as performed
       once the drive registers take its access, and the one-lane count is
       stated.
     - ``memory-corners`` checks all three (run record r25).
