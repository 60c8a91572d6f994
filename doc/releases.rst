DEUTZIA-PCC releases
====================

A release of DEUTZIA-PCC is a commit of main whose release run gives
``SIGNOFF PASS`` with every own check passing beside it. The release run is
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of the commit
with an empty build folder. It judges under the release bars, which compare
the figures with ``runs/signoff.csv`` as written by an earlier record run,
``make signoff SIGNOFF_ARGS=--record``. The sign-off command takes the two
only in separate runs. Each release is rebuilt from a clean checkout of its
commit with an empty build folder, and the README at a release's commit gives
the detail of that release.

.. list-table:: Releases
   :header-rows: 1
   :widths: 10 12 40 38

   * - Release
     - Commit
     - Rebuilt by
     - Content
   * - 4.1
     - 4e0f0bd
     - ``make signoff SIGNOFF_ARGS=--release``, then ``make views``
     - all-layer revision of release 4.0 that mends the DELAY clamp and host
       tap reads of a branch in use at full rate (run records r28 and r29)
   * - 4.0
     - d0af6e5
     - ``make signoff SIGNOFF_ARGS=--release``, then ``make views``
     - all-layer revision with a test of every SRAM macro through the bus
       slave, the function of release 3.0 unchanged while no test is started
       (run records r24 to r27)
   * - 3.0
     - 29d0132
     - ``make signoff SIGNOFF_ARGS=--release``, then ``make views``
     - all-layer revision with clock gates, 87.0% of release 2.1's power in
       the steady window, spare kits and output keep-outs (run records r21
       to r23)
   * - 2.1
     - e8c909b
     - ``make signoff SIGNOFF_ARGS=--release``, then ``make views CHECK=eco``
     - metal-only revision of the release 2.0 layout on 17 spare cells, with
       SAT_HOLD; nine masks, Metal1 to Metal5 and Via1 to Via4 (run records
       r19 and r20)
   * - 2.0
     - 70eed3c
     - ``make signoff SIGNOFF_ARGS=--release``, then ``make views``
     - all-layer revision with the saturation status in the RTL and spare
       cells, at the pins and outline of release 1.2 (run records r17 and
       r18)
   * - 1.2
     - 51ddadb
     - ``make signoff SIGNOFF_ARGS=--release``, then ``make views``
     - ECO revision on the release 1.1 layout (run records r15 and r16); the
       hand-off views come from the ECO database
   * - 1.1
     - ea2c09c
     - ``make signoff SIGNOFF_ARGS=--release``, then ``make views``
     - layout of commit cecf25a (run records r13 and r14)
   * - 1.0
     - d7fc678
     - ``make signoff`` and ``signoff run signoff/deutzia_pcc.toml --release``
     - one own check open, a short clock phase as a core reset was asserted,
       removed by the clock mux change of run record r12

Release runs
------------

``make ci`` runs the sign-off command on the sources (lock, design
description, testbench, coverage and mutants), the clock switch test, the
four-state reset simulation, the estimate register test, the loop floor test
on a copy of the tracker without the integrator's floor, which must fail, and
the one-lane throughput test, then synthesis, floorplan, scan insertion, power grid and
placement, the floorplan and scan target check, the equivalence check of the
placed netlist against the RTL, and the early sign-off of the placed design.

``make signoff`` rebuilds the routed database and GDS from a clean checkout
and runs the whole sign-off command in all three modes and every corner. The
project's own checks run beside it: the clock switch test on the RTL and on
the routed netlist at three corners, the mux duty report, the four-state
reset simulation, the one-lane throughput test, the floorplan and utilization
check with the spares counted, the scan shift simulation through all eight
chains, the coupling report of the reset trees, the full-size frame table
overflow cases, the step-rounding model run, the proofs of the two surviving
mutants, the stricter antenna deck on the final GDS, the spare map with its
reach, kit, output access and slack checks and the same map on a copy with
one output under a wire, the comparison of the synthesized netlist with
release 3.0's RTL after its two repairs and of each gated or test-selected
unit with its release 2.1 version or that repaired release 3.0 version, the
lockstep simulation of the RTL against the repaired release 3.0, the power
window of the workload run, the estimate register test after a restart, the
loop floor test on a copy of the tracker without the integrator's floor, the
SRAM models against the kit's and the bench on the kit's models, the memory
test's fault sweep and start-edge cases, and the per-mode clock report.

The kit's extra DRC rules and its density rules are left out of the sign-off
runs (``signoff/decks_release.toml``), because the extra rules take over an
hour on this core. The whole deck with the extra rules
(``signoff/decks_full.toml``) is run by::

   signoff run signoff/deutzia_pcc.toml -D decks=full --only drc --out build/signoff/full_drc

The density rules are not run, since the block carries no metal fill
(integration notes, section Fill). The kit's antenna deck lets a diode that
only a higher metal joins protect a gate on every lower metal, so ``make
antenna-strict`` derives a stricter deck from it at run time, in the build
folder, and runs that on the final GDS. ``make antenna-strict-bad`` shows
that a gate on a long Metal1 wire fails it.

Power is the sign-off command's figure over the steady part of the workload
run (``[power]`` in the configuration), which ``make power-window`` reads from
the tap accesses. ``make power-breakdown`` splits the figure of a sign-off
power folder by macro port, clock part, register and unit, and ``make
power-mode-b`` measures the two clk_b legs of the mode B run with the same
check and breaks them down (run record r21). ``make release-equivalence-bad``,
``gate-equivalence-bad`` and ``power-breakdown-bad`` show that those checks
fail on a planted change.

The pins take the places of release 1.2 from ``flow/pins_release_1_2.def``,
which ``make pin-record RECORD_DEF=... RECORD_SOURCE=...`` wrote from the
final DEF of a build of commit 51ddadb, and the sign-off's frozen check holds
the layout to it. ``make spare-map`` writes the table of the spares from the
routed layout and checks their reach, the two bank-bit kits, the access to
every unconnected output and the slack of the likeliest units. ``make
spare-image`` draws the clusters, and ``make bin-density`` gives the
placement density around the crossing and the bus slave.

After release 4.1
-----------------

Main after release 4.1 changes the testbench and its checks only. The RTL,
the layout and the figures of release 4.1 stay as they are.

- The testbench's ``loop_floor`` test, in the run with ``registers``, drives
  the tracker's loop integrator onto its floor of -2\ :sup:`31`, holds it
  there for 100 samples and drives it back to -2\ :sup:`30`, three times,
  with every cancelled sample checked against the model. Before it, a
  tracker whose integrator kept its old value instead of taking the floor
  passed every test. ``make loop-floor-bad`` runs the test on such a copy,
  which fails with 1,389 sample mismatches, in ``make ci`` and beside ``make
  signoff``. Loop floor, the note beside the test, gives the stimulus, and
  run record r30 the runs.
- No test drives the integrator to its ceiling of 2\ :sup:`31` - 1. A copy
  of the tracker whose integrator keeps its value there passes every run of
  the testbench.

Release 4.1
-----------

Release 4.1 is commit 4e0f0bd. It is an all-layer revision of release 4.0
with two repairs and no other change of function, at the die, core, pins and
pin order of release 2.0, and it reads ID 0x5043_0004 like release 4.0
(DEUTZIA-PCC interface, section Revisions):

- A DELAY write is clamped on its whole 32-bit value, so every value above
  262,080 stores 262,080 and goes to the core as the bank's DELAY (interface,
  section Registers).
- A host tap read waits only for a free cycle of the read port. Where the
  update writes its word back in that cycle, the read takes the write-back
  data, so every tap can be read within the bound of section Crossing
  latencies while samples come one slot apart (interface, section Tap
  access; specification, section Host tap access).

Releases 3.0 and 4.0 have both faults. The checks that held release 4.0 to
release 3.0 cycle for cycle now hold release 4.1 to release 3.0's RTL after
the same two repairs, which are its only changes there
(``tests/release_repairs``). The testbench's ``delay_clamp`` and
``tap_full_rate`` tests fail on release 4.0's RTL and pass on release 4.1's,
with two lanes in the sign-off bench and with one lane in ``make
lanes1-throughput``.

It is rebuilt by ``make signoff SIGNOFF_ARGS=--release``, then ``make
views``. ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 860bd9f, and ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of commit 4e0f0bd, each gave ``SIGNOFF PASS`` (run record r29).
Every own check passed beside them but ``release-equivalence``, which ended
with no answer. The ECO scripts of releases 1.2 and 2.1 stand in ``eco/``
and run at their own commits.

Targets and results
~~~~~~~~~~~~~~~~~~~

The release 4.1 column comes from the record and release runs of run record
r29, on the layout of run record r28, the release 4.0 column from run record
r27.

.. list-table:: Targets of release 4.1 beside release 4.0
   :header-rows: 1
   :widths: 24 14 26 20 16

   * - Target
     - Limit
     - Release 4.1
     - Release 4.0
     - Run
   * - DELAY clamp and host tap reads one slot apart
     - interface, sections Registers and Crossing latencies
     - met; tap reads within 1,100 ns against 1,291.8 ns (two lanes), 940 ns
       against 1,025.8 ns (one lane)
     - missed
     - testbench ``delay_clamp``, ``tap_full_rate``; ``make
       lanes1-throughput``
   * - Power, mode A workload, window 160 to 470 us, typical
     - 24.045 mW
     - 23.93 mW
     - 23.57 mW
     - sign-off goal
   * - Power, mode B legs of the mode_b run
     -
     - 8.54 and 8.60 mW
     - 8.37 and 8.43 mW
     - ``make power-mode-b``
   * - Function at the ports while no test is started
     - release 3.0's with the two repairs, cycle for cycle
     - no proof; equal in a lockstep simulation over eight seeds of
       1,000,000 core cycles; queue, tap memory, writer and canceller equal
       register by register
     - the same, against release 3.0 unrepaired
     - ``make release-equivalence``, ``release-lockstep``,
       ``gate-equivalence``
   * - Register setup, func_A slow / typical / fast
     - 0 ns
     - +1.549 / +3.405 / +3.925 ns
     - +1.533 / +3.415 / +3.978 ns
     - sign-off; ``make check-views``
   * - Register setup, func_B slow
     - 0 ns
     - +4.277 ns
     - +3.945 ns
     - ``make check-views``
   * - Hold, worst; func_A and func_B
     - 0 ns
     - +0.049 ns (shift, fast); +0.078 ns (fast)
     - +0.039 ns (shift, fast); +0.066 ns (fast)
     - sign-off
   * - core_clk insertion and skew at slow, func_A
     - 3.0 ns, 0.6 ns
     - 2.236 to 2.493 ns, 0.257 ns
     - 2.325 to 2.635 ns, 0.310 ns
     - ``make clock-report``
   * - core_clk_out lead on the mean register arrival, slow
     -
     - 1.100 ns
     - 1.109 ns
     - ``make clock-report``
   * - Shortest phase at the mux, slow / typical / fast
     - 5.880 ns at slow
     - 5.881 / 5.881 / 5.881 ns
     - 5.881 / 5.881 / 5.881 ns
     - ``make clock-switch-netlist``
   * - Falling minus rising delay through the mux
     - 2 ps
     - 1.58 ps
     - 1.64 ps
     - ``make clock-duty``
   * - Static IR drop, VDD / VSS
     - 3%
     - 0.045% / 0.035%
     - 0.037% / 0.036%
     - sign-off
   * - Cell area; synthesized cells
     -
     - 829,885 um\ :sup:`2`; 37,013
     - 825,813 um\ :sup:`2`; 36,495
     - sign-off record
   * - Utilization, start of placement / routed
     - 56% planned, 70% at most
     - 57.2% / 57.8%
     - 57.1% / 57.8%
     - ``make check-floorplan``; sign-off
   * - Spare cells
     - 1 to 2%, within 440 um
     - 828 in 40 clusters, 1.81%, farthest cell at 440 um
     - 808 in 39 clusters, 1.78%
     - ``make spare-map``
   * - DRC with the kit's extra rules
     - no violation
     - 0 markers in 862 rules (7,544 s)
     - 0 markers in 862 rules (3,466 s)
     - sign-off's DRC with ``-D decks=full``
   * - Coverage; mutants caught
     - 90%; 26 of 30 and 14 of 20
     - 98.6% of lines, 98.0% of branches; 28 of 30 and 19 of 20
     - 98.5% of lines, 97.9% of branches; 28 of 30 and 19 of 20
     - sign-off

The memory test's length is that of release 4.0. With queue macro 0 under
test in mode A the block draws 28.12 mW at the typical corner, with a static
IR drop of 0.04% on VDD and 0.05% on VSS (integration notes, section Memory test, and run record r29).

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

- The synthesized netlist is not proved equal to release 3.0's RTL with the
  two repairs. The equivalence check ends with no answer as in release 4.0,
  so ``make signoff`` reports ``release-equivalence`` as failed. ``make
  release-lockstep`` simulates both with the same inputs and finds no
  difference, which is evidence and not a proof.
- ``tap_full_rate`` writes taps one slot apart only with zero update steps
  (MU_SHIFT 15), because a write just before and one just after an update
  leave values one LSB apart that the model cannot tell apart. Writes while
  taps change are left to the random accesses of ``host_taps``.
- ``delay_clamp`` shows that a write of 0x0004_0041 or 0x8000_0040 restarts
  the core at a delay beyond the symbols written, not that it is exactly
  262,080, which would take 2\ :sup:`18` symbols.
- The bench's general bound for host tap accesses still allows a whole slot
  of port wait. Only ``tap_full_rate`` holds the slot less two cycles.
- The lockstep's counts of large DELAY writes and of reads of pending words
  are printed and do not fail a seed that has none, and the lockstep runs
  with two lanes only.
- Power rose by 0.36 mW on the new layout and stands 0.12 mW under the goal.
  The rise was not split by part, since release 4.0's power folder was not
  kept.
- The open items and weaknesses of release 4.0 below still hold.

Release 4.0
-----------

Release 4.0 is commit d0af6e5. It is an all-layer revision that adds a
March C- test of the ten SRAM macros through their functional ports, started
and read through the bus slave (DEUTZIA-PCC interface, section Memory test),
at the die, core, pins and pin order of release 2.0. While no test is
started it keeps release 3.0's function at the ports cycle for cycle. ID
reads 0x5043_0004.

It is rebuilt by ``make signoff SIGNOFF_ARGS=--release``, then ``make
views``. ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 9367b91, and ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of commit d0af6e5, each gave ``SIGNOFF PASS`` (run record r27).
Every own check passed beside them but ``release-equivalence``, which ended
with no answer.

Targets and results
~~~~~~~~~~~~~~~~~~~

The release 4.0 column comes from the record and release runs of run record
r27, the release 3.0 column from run record r23.

.. list-table:: Targets of release 4.0 beside release 3.0
   :header-rows: 1
   :widths: 24 14 26 20 16

   * - Target
     - Limit
     - Release 4.0
     - Release 3.0
     - Run
   * - Power, mode A workload, window 160 to 470 us, typical
     - 24.045 mW
     - 23.57 mW
     - 23.25 mW
     - sign-off goal
   * - Power, mode B legs of the mode_b run
     -
     - 8.37 and 8.43 mW
     - 8.31 and 8.35 mW
     - ``make power-mode-b``
   * - Function at the ports while no test is started
     - release 3.0's, cycle for cycle
     - no proof; equal in a lockstep simulation over eight seeds of
       1,000,000 core cycles; queue, tap memory, writer and canceller equal
       to release 3.0 register by register
     - equal to release 2.1's RTL at every output
     - ``make release-equivalence``, ``release-lockstep``,
       ``gate-equivalence``
   * - Register setup, func_A slow / typical / fast
     - 0 ns
     - +1.533 / +3.415 / +3.978 ns
     - +1.150 / +3.288 / +3.844 ns
     - sign-off; ``make check-views``
   * - Register setup, func_B slow
     - 0 ns
     - +3.945 ns
     - +3.970 ns
     - ``make check-views``
   * - Hold, worst; func_A and func_B
     - 0 ns
     - +0.039 ns (shift, fast); +0.066 ns (fast)
     - +0.032 ns (shift, fast); +0.081 ns (fast)
     - sign-off
   * - core_clk insertion and skew at slow, func_A
     - 3.0 ns, 0.6 ns
     - 2.325 to 2.635 ns, 0.310 ns
     - 2.473 to 2.682 ns, 0.208 ns
     - ``make clock-report``
   * - core_clk_out lead on the mean register arrival, slow
     -
     - 1.109 ns
     - 1.253 ns
     - ``make clock-report``
   * - Shortest phase at the mux, slow / typical / fast
     - 5.880 ns at slow
     - 5.881 / 5.881 / 5.881 ns
     - 5.880 / 5.881 / 5.881 ns
     - ``make clock-switch-netlist``
   * - Falling minus rising delay through the mux
     - 2 ps
     - 1.64 ps
     - 1.66 ps
     - ``make clock-duty``
   * - Static IR drop, VDD / VSS
     - 3%
     - 0.037% / 0.036%
     - 0.049% / 0.046%
     - sign-off
   * - Cell area; synthesized cells
     -
     - 825,813 um\ :sup:`2`; 36,495
     - 768,745 um\ :sup:`2`; 33,298
     - sign-off record
   * - Utilization, start of placement / routed
     - 56% planned, 70% at most
     - 57.1% / 57.8%
     - 56.5% / 57.1%
     - ``make check-floorplan``; sign-off
   * - Spare cells
     - 1 to 2%, within 440 um
     - 808 in 39 clusters, 1.78%, farthest cell at 440 um
     - 668 in 32 clusters, 1.59%
     - ``make spare-map``
   * - DRC with the kit's extra rules
     - no violation
     - 0 markers in 862 rules (3,466 s)
     - 0 markers in 862 rules (3,596 s)
     - sign-off's DRC with ``-D decks=full``
   * - Coverage; mutants caught
     - 90%; 26 of 30 and 14 of 20
     - 98.5% of lines, 97.9% of branches; 28 of 30 and 19 of 20
     - 98.3%, 97.7%; 28 of 30 and 19 of 20
     - sign-off

The memory test takes 365,569 core cycles with every macro selected, 4.301 ms
in mode A and 9.520 ms in mode B. With queue macro 0 under test in mode A the
block draws 28.06 mW at the typical corner, with a static IR drop of 0.04% on
VDD and 0.05% on VSS (integration notes, section Memory test, and run record
r25). The fault sweep finds all 21 of its cases with their macro, address and
bit, and the 13 start-edge cases pass (``make memory-faults``, ``make
memory-corners``).

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

- The synthesized netlist is not proved equal to release 3.0's RTL at the
  outputs. The equivalence check ended with no answer in five forms (run
  record r25), because the new index bit and the idle test registers need an
  invariant that it does not find. ``make signoff`` therefore reports
  ``release-equivalence`` as failed. ``make release-lockstep`` simulates both
  releases with the same inputs and finds no difference, which is evidence
  and not a proof.
- The bus slave is not compared register by register, because its address
  index grew from four bits to five. Its write gate and enable are as in
  release 3.0. The crossing is left out as before.
- The two-bit backgrounds cannot detect a short or coupling between two bits
  of equal parity in one word (review R40-11). Write masks are not tested.
- A saturation from a sample taken just before C0, and the queue word being
  written when a core reset cuts a test (review R40-09), have no test.
- The test power is an estimate for one queue macro. The tap macros' tests,
  and a test in mode B, were not measured.
- The spare reach passes at exactly 440 um, with no margin.
- The tap macros' port clock check in the clock report was not seen to fail
  on a bad layout.
- The items of release 3.0 below still hold, but for the mux balance, whose
  rounds now each run in a session of their own (run record r26).

Release 3.0
-----------

Release 3.0 is commit 29d0132. It is an all-layer revision with the function
of release 2.1, unchanged at the ports cycle for cycle, at the die, core, pins
and pin order of release 2.0. It draws 87.0% of release 2.1's steady power at
the sign-off workload, 23.25 mW against 26.72 mW, measured the same way (run
records r21 and r22). The register groups that load once a slot or less run
on gated clocks (DEUTZIA-PCC specification, section Clock gating). Its spare
cells hold a bank-bit kit in a cluster of the bus slave and one of the
crossing, and a keep-out over every spare output. The hand-off database and
views are those of release 3.0.

It is rebuilt by ``make signoff SIGNOFF_ARGS=--release``, then ``make
views``. ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 8b00c42, and ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of commit 29d0132, each gave ``SIGNOFF PASS`` with every own check
passing (run record r23). The release run gave::

   SIGNOFF PASS deutzia_pcc: 31 passed; not applicable: rebuilt, levels, faults

It took 63 minutes. ``make ci`` took 33 minutes in a clean checkout of commit
29d0132, with an empty HOME, while the release run shared the machine.

Targets and results
~~~~~~~~~~~~~~~~~~~

The release 3.0 column comes from the sign-off run with the record of commit
2545a42, whose layout equals that of commit bfc4f3d (run records r22 and
r23), and the release 2.1 column from the sign-off run with the record of
commit dd183fc (run records r19 and r20). Each comes from one database for
every check, or from the own check named in the row on that database.

.. list-table:: Targets of release 3.0 beside release 2.1
   :header-rows: 1
   :widths: 24 12 24 20 20

   * - Target
     - Limit
     - Release 3.0
     - Release 2.1 (metal-only)
     - Run
   * - Power, mode A workload, steady window 160 to 470 us, typical
     - at most 90% of release 2.1's, 24.045 mW
     - 23.25 mW (87.0%); 8.33 mW in mode B; 17.97 mW over the whole run
     - 26.72 mW; 10.39 mW in mode B; 21.44 mW over the whole run
     - sign-off goal; ``make power-mode-b``; run records r21 and r22
   * - Cancelled sample spacing, mode A
     - 34 core cycles
     - 34, no overrun
     - 34, no overrun
     - testbench ``workload``
   * - Received to cancelled latency
     - 5 core cycles
     - 3
     - 3
     - testbench ``workload``
   * - Function at the ports
     - release 2.1's, cycle for cycle
     - equal to release 2.1's RTL at every output; each gated unit but the
       crossing equal register by register
     - 
     - ``make release-equivalence``, ``make gate-equivalence``
   * - Setup, func_A, func_B, shift, slow, typical and fast
     - 0 ns
     - met in every item; registers +1.150 ns at worst (func_A, slow), func_B
       +3.970 ns
     - met in every item; registers +1.252 ns at worst (func_A, slow), func_B
       +3.951 ns
     - sign-off; registers from ``make check-views``
   * - Hold, every mode and corner
     - 0 ns
     - +0.032 ns at worst (shift, fast, from the held bank word on the AHB
       tree to its core copy); func_A and func_B +0.081 ns (fast)
     - +0.061 ns at worst (shift, fast, at the mux); registers +0.082 ns
     - sign-off
   * - core_clk insertion, both modes
     - 3.0 ns
     - 2.46 to 2.68 ns at slow, 1.09 to 1.18 ns at fast
     - 2.23 to 2.44 ns at slow, 0.99 to 1.09 ns at fast
     - ``make clock-report``
   * - core_clk skew, both modes
     - 0.6 ns
     - 0.21 ns at slow, 0.09 ns at fast
     - 0.20 ns at slow, 0.09 ns at fast
     - ``make clock-report``
   * - Static IR drop per rail
     - 3%
     - 0.049% (VDD), 0.046% (VSS)
     - 0.044% (VDD), 0.048% (VSS)
     - sign-off
   * - Die area, pins and pin order
     - 9,018,000 um\ :sup:`2`; those of release 2.0
     - 9,018,000 um\ :sup:`2`; pins, pin order and outline equal release
       2.0's, by the frozen check against the record of release 1.2 that
       release 2.0 was held to
     - those of release 2.0, by the frozen check against its final DEF
     - sign-off goals and frozen
   * - Cell area
     -
     - 768,745 um\ :sup:`2`
     - 771,053 um\ :sup:`2`
     - sign-off record
   * - Utilization
     - 56% at the start of placement, 70% at most
     - 56.5% at the start of placement, 57.1% at the end
     - 57.2%, no cell added
     - ``make check-floorplan``; sign-off
   * - Spare cells
     - about 1 to 2% of the standard cells, every cell within the reach; a
       bank-bit kit in a cluster of the bus slave and one of the crossing; a
       keep-out over every spare output
     - 668 in 32 clusters, 1.59%, every cell within 440 um; kits in clusters
       0 and 2; 456 open outputs under Metal2 keep-outs, none under another
       net's wire; every register of the likeliest units with slack for the
       detour (tightest 1.221 ns against 0.515 ns)
     - 17 used in clusters 0, 2, 3 and 7, 643 left; no hclk spare left on
       the bank-side reset; three mux outputs under other wires
     - ``make check-floorplan``, ``make spare-map``, ``make spare-map-bad``
   * - DRC (590 rules, without the kit's extra rules) and LVS
     - no violation
     - pass
     - pass
     - sign-off
   * - DRC with the kit's extra rules
     - no violation
     - pass, 0 violations in 862 rules (3,596 s), density not checked
     - pass, 0 violations in 862 rules (3,268 s), density not checked
     - sign-off's DRC with ``-D decks=full``, outside ``make signoff``; run
       records r23 and r20
   * - Routing, antennas, structure, crossings, electrical, clocks
     - no violation
     - pass, 0 router violations
     - pass, 0 router violations; the ECO stage's own check of the spliced
       layout clean
     - sign-off
   * - Antennas by the kit's deck made stricter (a diode counts only from the
       layer that joins it)
     - no item
     - 0 items in 31 rules
     - 0 items in 31 rules
     - ``make antenna-strict``
   * - Gate-level simulation, coverage, mutants
     - every run passes; the mutation and coverage bars
     - pass; 28 of 30 and 19 of 20 mutants caught, survivors 5 and 91,
       proved to change no output, and 6, a clock-gate enable held at one,
       caught by ``make estimate-gate``; lines 98.3%, branches 97.7%
     - pass; 29 of 30 and 19 of 20 mutants caught, survivors 5 and 91;
       lines 98.3%, branches 97.7%
     - sign-off; ``make mutant-proofs``
   * - Clock switch, shortest phase at the mux
     - 5.88 ns, and not below release 2.1's at slow
     - 5.880, 5.881 and 5.881 ns at slow, typical and fast, as release 2.1;
       5.882 ns on the RTL
     - 5.880, 5.881 and 5.881 ns
     - ``make clock-switch-netlist``
   * - Clock switch, longest switch
     - 104 ns (4 clk_b cycles)
     - 92.6 ns (routed, slow), 88.5 ns (RTL)
     - 91.9 ns (routed, slow), 88.5 ns (RTL)
     - ``make clock-switch``, ``clock-switch-netlist``
   * - Falling minus rising delay through the mux
     - 2 ps
     - 1.66 ps at worst
     - 1.75 ps
     - ``make clock-duty``
   * - Full-size frame table overflow (DR-03)
     - model and status agree
     - pass
     - not rerun on the patched sources
     - ``make overflow-long``
   * - Scan shift through all eight chains
     - every chain shifts
     - pass: 5,608 flip-flops, chains of 747 to 749 and 373 (chain 7)
     - pass, the chains of release 2.0
     - ``make scan-shift``
   * - Four-state reset simulation
     - every output known
     - pass
     - pass (patched RTL)
     - ``make reset-x``

The power figures are the sign-off command's, and both releases are measured
the same way (integration notes, section Power). The margin of the shortest
phase at the mux is discussed in the integration notes, section Clock switch.

Closed in release 3.0
~~~~~~~~~~~~~~~~~~~~~

- Steady power at the sign-off workload is 23.25 mW, 87.0% of release 2.1's
  26.72 mW in the same window, and the configuration holds it to 90% as a
  goal. The window (160 to 470 us) is read from the tap accesses of the
  workload run, because the whole run holds a start-up stretch of about
  150 us with no tap access (design review R30-01, run record r21).
- The saving comes from 25 clock gates on 1,029 registers that load once a
  slot or less, found by the power breakdown. A reviewer who had not written
  them read them first (R30-06, R30-07). The synthesized netlist is proved
  equal to release 2.1's RTL at every output, and four of the five gated
  units register by register. Each proof is seen to fail on a planted
  change.
- The RTL, the model and the testbench hold release 2.1's function, merged
  from its patches, and the testbench and model are the locked ones. The
  merged RTL synthesizes to release 2.1's netlist byte for byte. CI's bench
  step runs coverage and mutants (R30-03).
- Each of the bus slave and the crossing has a bank-bit kit in one of its
  clusters, and every spare gate output lies under a Metal2 keep-out. A
  second bank bit and release 2.1's patch therefore both map onto release
  3.0's spares (R30-05, run record r22). The spare map finds an output with
  no free access, and fails on a copy with one output under a wire.

Open in release 3.0
~~~~~~~~~~~~~~~~~~~

These items are open, not run, or estimated.

- The sign-off power takes the enables of each tap macro port as
  independent, while they are one net, so it gives the tap macros 7.16 mW in
  the window where their Liberty energies give 9.15 mW. Both releases are
  measured the same way, but the absolute figure is about 2.0 mW low in mode
  A and 1.3 mW low in mode B (run record r21). The Liberty figure rests on
  the typical corner alone.
- The crossing (u_cdc) is not in the register-by-register comparison, which
  refuses its handshake reset, the AND of two resets. It was compared with
  release 2.1 once by a miter of the two RTL versions in the review, which is
  not a make target. A wider gate enable that still varies can end that
  comparison without an answer, which fails the check but is no verdict.
- Mutant 6 of the sign-off draw survives the locked testbench. It holds the
  estimate gate's load-cycle term at one, so that the estimate register
  loads in every cycle. It changes the estimate only in the first active
  slot after a restart, before the load cycle, where only an overrun sample
  would read it, and no testbench run puts one there. ``make estimate-gate``
  drives the estimator alone through that slot and fails on the mutant (run
  record r23). A clock-gate enable held at one changes no output where the
  group holds its value anyway, so no output test can see it. The
  register-by-register comparison covers the four units above.
- The clock gates left more insertion in the core tree (2.46 to 2.68 ns at
  slow against 2.23 to 2.44 ns) and the worst hold slack at +0.032 ns (shift,
  fast, across the two trees), both within their limits. core_clk_out now
  leads the mean register arrival by 1.253 ns at slow, 0.226 ns more than in
  release 2.1, which the neighbours' budgets must take (integration notes,
  section Clocks).
- The register groups of the reader, frame table, queue, writer and updater
  that load rarely were not gated (about 2 mW more by the breakdown), since
  the goal was met without them.
- Glitch power is not counted in any figure, because the activity comes from
  a run without cell delays.
- The sign-off runs leave out the kit's extra DRC rules, which take over an
  hour here and ran once outside ``make signoff``. The kit's density rules
  were not run, since the block carries no fill (integration notes, section
  Fill). The SPEF views use the kit's nominal extraction rules scaled for
  the corners, so figures from them are estimates.
- The frozen check refuses a start with no cell, so the pin record holds the
  ten macros as well as the die, rows and pins.
- No spare can serve the clock mux. A kit cluster is eleven rows high, and
  the unit of a cluster is found by its place, so the kit item relies on the
  clusters of the bus slave and the crossing being well apart (they are
  about 180 um apart). The output access item counts a via's whole outline
  on every layer.
- The detour bound of the spare plan is a fit to the Liberty tables for 200
  to 500 um.
- The resets of the core copy of SAT_HOLD and of the clip flag cannot be
  seen at the ports, because no slot runs before the first bank and the flag
  is loaded in cycle 1 of every slot before the decision in cycle 16. A
  mutant of either reset would change no output.
- The mutant proofs use a model with the core clock alone, in which every
  input may change at any phase. The tap memory's readers are proved on
  single copies, and the datapath steps that join them are argued from the
  RTL.
- The post-route rounds of the mux balance can misread a net whose input
  pins were swapped in the same session (run record r07). The duty report of
  the final stage, from a fresh extraction, is the figure used.

Release 2.1
-----------

Release 2.1 is commit e8c909b. It adds SAT_HOLD, CONTROL[2], and ID
0x5043_0003 (DEUTZIA-PCC interface, sections Registers and Configuration
bank) as a change of the routed release 2.0 database in the metal and via
layers alone, on 17 of its spare cells (run records r19 and r20). The change
takes nine masks, Metal1 to Metal5 and Via1 to Via4. Its targets and results
stand beside release 3.0's in section `Release 3.0`_.

Release 3.0 merged its patches into the RTL, the model and the testbench, and
the builds of releases 2.0 and 2.1 left the Makefile, CI and ``make
signoff``. Release 2.1 is therefore rebuilt at its commit by ``make signoff
SIGNOFF_ARGS=--release``, then ``make views CHECK=eco``. The release run of
commit e8c909b (run record r20) gave ``SIGNOFF PASS`` for releases 2.0 and
2.1.

Release 2.1 closed SAT_HOLD and ID 0x5043_0003 on 17 spares of the release
2.0 database in the metal and via layers alone (run record r19).

Release 2.0
-----------

Release 2.0 is commit 70eed3c, an all-layer revision with the saturation
status in the RTL and spare cells, at the pins and outline of release 1.2
(run records r17 and r18). It closed the saturation status in the RTL with
660 spare cells (run record r17). It is rebuilt at its commit by ``make
signoff SIGNOFF_ARGS=--release``, then ``make views``.

Release 1.2
-----------

Release 1.2 is commit 51ddadb, an ECO revision on the release 1.1 layout
(run records r15 and r16). The hand-off views come from the ECO database. It
is rebuilt at its commit by ``make signoff SIGNOFF_ARGS=--release``, then
``make views``.

Release 1.1
-----------

Release 1.1 is commit ea2c09c, the layout of commit cecf25a (run records r13
and r14). It closed the clock switch test on the routed netlist, with the mux
enables cleared on falling edges (run record r12), and the two mutants that
survive the sign-off draw, answered by proofs (``make mutant-proofs``). It is
rebuilt at its commit by ``make signoff SIGNOFF_ARGS=--release``, then ``make
views``.

Release 1.0
-----------

Release 1.0 is commit d7fc678. It left one own check open, a short clock
phase as a core reset was asserted, which the clock mux change of run record
r12 removed. It is rebuilt at its commit by ``make signoff`` and ``signoff
run signoff/deutzia_pcc.toml --release``.

RTL freeze
----------

The RTL is frozen as of commit 1d0e51d, with the outline below. A later RTL
change needs a reason from a report, a review or a failing test. The clock
mux clears its enables on falling edges (commit a38e485), because the clock
switch test failed on the routed netlist (run record r12). The saturation
status of release 1.2, reviewed as a functional change (design review,
section ECO revision), moved from the ECO's patches into the RTL, the model
and the testbench for release 2.0, and SAT_HOLD of release 2.1 likewise for
release 3.0. The clock gates of release 3.0 come from the power breakdown of
run record r21 and were read by a second reviewer first (design review,
section Release 3.0).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,340 x 2,700 um (aspect 1.24)
   * - Core
     - 3,300 x 2,660 um, 20 um inside the die
   * - Utilization at the start of placement
     - 56.4%
