r25: memory test power and the comparisons with release 3.0
===========================================================

These runs were made on the layout of commit 7670ee1, built from a clean
build folder with ``make final`` in 4 minutes on 8 threads. Its final DEF
(MD5 ab8a803f) is the one that the record run of r26 rebuilt.

Test power and IR drop
----------------------

The bench's memory_power run (commit ee4434f) tests queue macro 0 alone in
mode A and prints a window from 20 us to 480 us after the START write, inside
the macro's March C- of 43,008 cycles (506 us). The test power configuration
first named the run without its leading ``+``, which the power check refuses
as neither a run of the bench nor plusargs::

   ERROR power        0 of 1 items passed, 48 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload, ...

With ``workload = "+test=memory_power"`` the run gave::

   PASS  power        6 of 6 items passed, 510 s
           note: activity is counted from 21032 to 481032 ns of the run's 508827
   PASS  ir           2 of 2 items passed, 704 s
   figures: power_mw=28.062

.. list-table:: Power at the typical corner, queue macro 0 under test, mode A
   :header-rows: 1

   * - Part
     - mW
   * - Block
     - 28.06
   * - Queue macro 0 (under test)
     - 9.43
   * - Queue macros 1 to 7 (leakage)
     - 0.24 each
   * - Static IR drop, VDD / VSS
     - 0.532 mV (0.04%) / 0.545 mV (0.05%)

The project's power breakdown (``make power-breakdown``) refuses this run,
since the idle tap macros show no internal energy on either port, so the
figures above were summed from the instance table of the power check. The
tap macros are smaller, and their tests were not measured.

Bench on the kit's SRAM models
------------------------------

``make bench-kit-sram`` runs the twelve sign-off runs on the kit's SRAM
models, each without its fault case: 12 of 12 pass in 16 s on 4 threads. With
a copy of the kit's single-port model that reads bit 0 inverted, all twelve
fail (``make bench-kit-sram-bad``).

Register-by-register comparison
-------------------------------

``make gate-equivalence`` now holds seven units. The wrapper of each side
takes the old port list, ties the memory test's inputs inactive and leaves
its compare outputs open::

   release 2_1: pcc_canceller: EQUIVALENT (exit 0)
   release 2_1: pcc_estimator: EQUIVALENT (exit 0)
   release 2_1: pcc_tracker: EQUIVALENT (exit 0)
   release 3_0: pcc_canceller: EQUIVALENT (exit 0)
   release 3_0: pcc_queue: EQUIVALENT (exit 0)
   release 3_0: pcc_tap_memory: EQUIVALENT (exit 0)
   release 3_0: pcc_writer: EQUIVALENT (exit 0)

The queue's proof pairs 798 registers on each side. The bus slave is left
out, because its address index grew from four bits to five and no one-to-one
pairing with the old slave exists. The bad input fails twice, as it must: the
canceller's difference gate tied open is refused, and a queue whose write data
register takes the test pattern whenever bit 0 of the write data is set
differs at the macro's data pins in the second frame.

Comparison of the block with release 3.0
----------------------------------------

``make release-equivalence`` compares the synthesized netlist with release
3.0's RTL at every output, behind a wrapper that moves ID and 0x038 to 0x047
onto 0xFFF. It ended with no answer (exit 2) in every form tried:

.. list-table:: Attempts
   :header-rows: 1

   * - Claim
     - Reset
     - Outcome
   * - candidate power-ups act as the reference's
     - none
     - no answer (r24)
   * - the same
     - both resets for 4 cycles
     - no answer in 305 s, 468 registers without a partner
   * - the same, registers without reset chosen after it
     - both resets
     - no answer in 645 s
   * - both sides from the reset
     - both resets
     - no answer in 630 s
   * - registers may merge or move, alike after a few ticks
     - none
     - no answer in 96 s: the designs differ from some power-up, and no
       difference was found after a reset

The checker's list of open goals (24,687 of 26,280 proved) ends at hrdata in
a state that no run reaches: the reference's read index holds four bits and
the new one five, and the new status, mask and sequencer registers must be
shown to keep their reset values while START is never written. That needs
an invariant that the checker does not find by itself. The same claim with
a named reset refuses that mode. The comparison stays open, and ``make
signoff`` reports it as failed.

Lockstep simulation with release 3.0
------------------------------------

``make release-lockstep`` stands beside the comparison. It simulates release
4.0's RTL and release 3.0's (commit 29d0132, its modules renamed) with the same
inputs and compares every output at every edge of clk_a, clk_b and hclk and
on every output change, from the first release of both resets on. The
stimulus reaches every address but ID and 0x038 to 0x047, switches the clock
mode, asserts either reset at random and carries samples and symbols. Eight
seeds of 1,000,000 core cycles each passed with no mismatch in 101 s on 4
threads:

.. list-table:: Lockstep seeds (seed 1 and the totals)
   :header-rows: 1

   * - Run
     - Bus accesses (ERROR)
     - Samples
     - Core / bus resets
     - Clock switches
   * - seed 1
     - 56,752 (22,130)
     - 28,306
     - 8 / 6
     - 421
   * - all eight
     - 443,922
     - 228,698
     - 55 / 40
     - 3,182

With release 3.0's copy refusing SATURATIONS at 0x034 every seed fails at the
first read of that register (``make release-lockstep-bad``). A simulation does
not prove the claim. It leaves out inputs that change at a clock edge, symbol
spacings under 100 cycles and the queue's wrap.

Corners of the start edge
-------------------------

``make memory-corners`` runs 13 cases around the core's start edge C0 in a
testbench that reads the design's internal signals to find C0. All pass in
9 s:

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Checks
   * - overrun_before_c0, overrun_burst_c0, samples_from_c0
     - a sample taken on C0 - 1 still counts an overrun, none on C0 or later
       counts or saturates, and cancel equals rx from C0 (review R40-06)
   * - tap_after_c0_a, tap_after_c0_b, tap_pending_at_c0
     - a host tap request not performed by C0 never reaches a macro, PENDING
       stays set until the core reset (review R40-07)
   * - clock_switch
     - switches in both directions during a test of macros 0 and 9, with no
       operation lost or repeated
   * - start_lost_early, start_lost_late
     - a core reset between the START write and C0 leaves no test
   * - clear_overlap_empty, clear_overlap_taps
     - a start during the tap clear after a core reset
   * - lanes1_full, lanes1_mask9
     - one lane: a full test of 365,569 cycles, and MASK of the absent macro
       9 alone

With copies of the RTL whose overrun gate opens one cycle late and whose tap
requests pass the test select, the five cases marked to fail do
(``make memory-corners-bad``). Saturation from a sample taken just before C0
is not covered, because no symbols are sent in these cases.

Tap macro port clocks
---------------------

The clock report now gives the arrival at both port clocks of each tap
macro (review R40-12). Both ports hang on one net::

   tap macro u_taps.u_lane[0].u_sram.u_macro.u_ram: A_CLK 2.327 ns, B_CLK 2.327 ns, apart 0.000 ns
   tap macro u_taps.u_lane[1].u_sram.u_macro.u_ram: A_CLK 2.375 ns, B_CLK 2.375 ns, apart 0.000 ns

at slow in func_A, and 1.038 and 1.054 ns at fast. The failing branch of
this part of the report was not exercised on a bad layout.
