r27: record and release runs of release 4.0
===========================================

Record run
----------

Commit 9367b91 holds the RTL, flow and checks of release 4.0. It was cloned
into an empty folder and built with ``make signoff SIGNOFF_ARGS=--record`` on
8 threads, in 64 minutes, while CI ran beside it. Its final DEF (MD5
3275fce4) equals that of the layout of run record r26. The run wrote
``runs/signoff.csv``::

   SIGNOFF PASS deutzia_pcc: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed beside it but one::

   signoff: clock-duty passed
   signoff: clock-switch-netlist passed
   signoff: gate-equivalence passed
   signoff: memory-faults passed
   signoff: memory-corners passed
   signoff: release-lockstep passed
   signoff: release-equivalence failed, see .../build/verif/release-equivalence.log

The release comparison ended with no answer, as in run record r25, so ``make
signoff`` exits with 1. The sign-off command itself passed.

Release run
-----------

Commit d0af6e5, which adds to commit 9367b91 the record, run records and
changes to documents alone, was cloned into an empty folder and built
with ``make signoff SIGNOFF_ARGS=--release`` on 8 threads, in 54 minutes, with
the machine otherwise quiet. Its final DEF equals the record run's (MD5
3275fce4), and it gave::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deutzia_pcc: 31 passed; not applicable: rebuilt, levels, faults

The own checks gave the same results as in the record run: every one passed
but ``release-equivalence``. The bench's twelve runs took 29.7 s together.

Release 3.0 rebuilt
-------------------

Commit 29d0132 was cloned into an empty folder and built with ``make signoff
SIGNOFF_ARGS=--release`` in 51 minutes, after release 4.0's runs::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deutzia_pcc: 31 passed; not applicable: rebuilt, levels, faults

All 18 own checks of that commit and its clock report passed beside it, so
release 3.0 still rebuilds at its commit with the tools installed now.

Extra DRC rules
---------------

The kit's whole deck ran once on the layout of commit 6b861da, whose final
DEF equals the release's, outside ``make signoff``, with ``signoff run
signoff/deutzia_pcc.toml -D decks=full --only drc`` and an output folder of
its own, in 58 minutes::

   PASS  drc          3 of 3 items passed, 3466 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

It ran 862 rules with no marker. An earlier run of the same deck on the
layout of r24 (final DEF ab8a803f) also passed, in 3,590 s.

Views
-----

``make views`` and ``make check-views`` ran on the same layout::

   view abstract: deutzia_pcc, 3340.0 x 2700.0 um, 173 signal pins
   view model slow: 173 pins, 0 differences from the LEF
   view timing: func_A slow setup 0.000 without latches 1.533 hold 0.306
   view timing: func_B slow setup 0.000 without latches 3.945 hold 0.306
   view timing: shift  fast setup 0.000 without latches 18.468 hold 0.039

Mode B power
------------

``make power-mode-b`` measured the two clk_b legs of the mode_b run (410 to
790 us and 900 to 1280 us, still steady at about 368 tap accesses every 10 us
by ``make power-window POWER_TEST=mode_b``) on the same layout::

   rows add up to 8.3716 mW, sign-off power_mw 8.3716 mW (0.0000 % apart)
   rows add up to 8.4344 mW, sign-off power_mw 8.4344 mW (0.0000 % apart)

Release 3.0 drew 8.31 and 8.35 mW there (run record r22).

Results
-------

.. list-table:: Recorded figures
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 3.0 (run record r23)
   * - power_mw (steady window)
     - 23.569
     - 23.248
   * - cell_area_um2
     - 825,813
     - 768,745
   * - synth_cells
     - 36,495
     - 33,298
   * - hold_slack_ns
     - 0.039 (shift, fast)
     - 0.032 (shift, fast)
   * - wire_length_um
     - 3,773,960
     - 
   * - bench_cycles_per_sample, bench_latency_cycles, bench_overruns
     - 34, 3, 0
     - 34, 3, 0

The bench's twelve runs took 40.5 s together in the record run, with CI
sharing the machine, 29.7 s in the release run and 28.0 s in CI, against the
sign-off's 40 s guide. Coverage reached 98.5% of lines and 97.9% of branches, and 28 of 30
and 19 of 20 mutants were caught.

CI
--

``.ci/run`` on a clean clone of commit b2fd6d3, with an empty HOME, passed 14
of 14 steps in 37.6 minutes, while the record run shared the machine::

   ci: 14 passed, 0 failed

On a clean clone of commit ab87643, with an empty HOME and the machine
otherwise quiet, it passed 14 of 14 steps in 34.8 minutes. Release 3.0's CI
took 33 minutes. The three new steps (the bench on the kit's SRAM models, the
start-edge cases and the lockstep simulation) add about 2.5 minutes.
