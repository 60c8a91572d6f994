r23: record and release runs of release 3.0
===========================================

Record run
----------

Commit 8b00c42 holds the RTL, flow and checks of release 3.0. It was cloned
into an empty folder and built with ``make signoff SIGNOFF_ARGS=--record`` on
8 threads, in 58 minutes. Its final DEF and netlist equal those of the layout of
commit bfc4f3d (run record r22) byte for byte. The run wrote
``runs/signoff.csv``::

   SIGNOFF PASS deutzia_pcc: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed beside it, among them the mutant proofs, the
equivalence of the netlist with release 2.1's RTL and of each gated unit
with its release 2.1 version, the spare map and its copy with one output
under a wire, and the power window::

   signoff: mutant-proofs passed
   signoff: spare-map passed
   signoff: spare-map-bad passed
   signoff: release-equivalence passed
   signoff: gate-equivalence passed
   signoff: power-window passed

A first record run, on commit 2545a42 with the same layout, failed the
mutant proofs: the harness of the readers proof did not read the clock gate
that the tracker, canceller and estimator now instantiate (``unknown module
'pcc_clock_gate'``). Commit 8b00c42 gives the harness the gate's latch
model, and the run was stopped and made again on that commit.

.. list-table:: Recorded figures
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 2.1 (run record r19)
   * - power_mw (steady window; release 2.1 over the whole run)
     - 23.248
     - 21.437 (26.717 in the window, run record r21)
   * - cell_area_um2
     - 768,745
     - 771,053
   * - synth_cells
     - 33,298
     - 34,527
   * - wire_length_um
     - 3,367,270
     - 3,471,620
   * - hold_slack_ns
     - 0.0316
     - 0.0610
   * - setup_slack_ns (the mux latch)
     - 0
     - 0
   * - timed_endpoints, excepted_endpoints, exceptions
     - 52,796, 12,136, 14
     - 52,622, 12,102, 14
   * - bench cycles per sample, latency, overruns
     - 34, 3, 0
     - 34, 3, 0

The mutants check caught 28 of 30 and 19 of 20. Mutants 5 and 91 are the
survivors of earlier draws, answered by ``make mutant-proofs``. Mutant 6 is
new: the term ``slot_count == LOAD_CYCLE`` of the estimate gate's enable
held at one, so that the estimate register loads in every cycle, from the
rotator while the sample is active and zero otherwise. The testbench did not
catch it and the command's proof did not settle it within its time. In
steady running each extra load writes the value that the register already
holds. After a restart the rotator keeps the last sample's value, and the
mutant shows it in the first active slot before the load cycle, where only an
overrun sample would be cancelled with it; no run of the locked testbench
puts one there. ``make estimate-gate`` (tests/estimate_gate) drives the
estimator alone through that slot and fails on the mutant::

   estimate_gate: estimate 2047, -235 in cycle 1 before the load cycle
   RESULT estimate_gate FAIL

It passes on the RTL and runs in CI and in ``make signoff``; it came after
the record run, which it does not change. Coverage reached 98.3% of lines and 97.7% of branches.
Static IR drop is 0.049% on VDD and 0.046% on VSS.

Release run
-----------

Commit 29d0132 adds the estimate register test to commit 8b00c42, and
changes nothing that the layout is built from. It was cloned into an empty
folder and built with ``make signoff SIGNOFF_ARGS=--release`` on 8 threads,
in 63 minutes, beside CI on the same commit. Its final DEF equals the record
run's byte for byte, and no pending row was listed::

   SIGNOFF PASS deutzia_pcc: 31 passed; not applicable: rebuilt, levels, faults

The record check compared 18 figures with ``runs/signoff.csv`` of the record
run and passed. Every own check passed, the estimate register test among
them::

   signoff: mutant-proofs passed
   signoff: spare-map-bad passed
   signoff: release-equivalence passed
   signoff: gate-equivalence passed
   signoff: estimate-gate passed

CI (``.ci/run``) on a clean clone of the same commit with an empty HOME
passed 9 of 9 steps in 33 minutes, its bench step with coverage (98.3% of
lines, 97.7% of branches) and both mutant counts (28 of 30, 19 of 20).

Views
-----

``make views`` and ``make check-views`` wrote the hand-off views from the
release run's database, in its folder, and read them back, in 3.6 minutes
(the layout of commit bfc4f3d, whose DEF is the same, gave the same
figures)::

   view abstract: deutzia_pcc, 3340.0 x 2700.0 um, 173 signal pins
   view model slow: 173 pins, 0 differences from the LEF
   view timing: func_A slow setup 0.000 without latches 1.150 hold 0.288
   view timing: func_B slow setup 0.000 without latches 3.970 hold 0.288
   view timing: shift  fast setup 0.000 without latches 18.390 hold 0.032

.. list-table:: Register slack from the views (ns), release 3.0 against release 2.1
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - func_A
     - +1.150 / +3.288 / +3.844 (2.1: +1.252 / +3.362 / +3.893)
     - +0.288 / +0.154 / +0.081 (2.1: +0.326 / +0.180 / +0.084)
   * - func_B
     - +3.970 / +4.368 / +4.593 (2.1: +3.951 / +4.357 / +4.586)
     - +0.288 / +0.154 / +0.081 (2.1: as func_A)
   * - shift
     - +16.851 / +17.987 / +18.390 (2.1: +16.954 / +18.050 / +18.470)
     - +0.165 / +0.059 / +0.032 (2.1: +0.217 / +0.118 / +0.061)

Extra DRC rules
---------------

The kit's whole deck ran once on the layout of commit bfc4f3d, whose final
DEF equals the release's, outside ``make signoff``, with ``signoff run
signoff/deutzia_pcc.toml -D decks=full --only drc`` and an output folder of
its own, in 60 minutes::

   PASS  drc          3 of 3 items passed, 3596 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

It ran 862 rules with no marker.
