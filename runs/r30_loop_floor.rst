r30: the loop integrator's floor in the testbench
=================================================

The tracker's loop integrator saturates at -2\ :sup:`31` (DEUTZIA-PCC plan,
section Tracker). A copy of the tracker whose floor branch keeps the old
value instead, the statement ``integrator <= INTEGRATOR_MIN[...]`` made
empty, passed every test of ``make ci``: no run showed the integrator at its
floor (the runs that track use KI_SHIFT 10 to 26).

The test
--------

Commit 4fca721 adds the testbench's ``loop_floor`` test to the run with
``registers`` (Loop floor, the note beside the test, gives the stimulus).
Run alone with the simulator on the RTL, it took 2.7 s and drove 2,023
samples::

   loop floor round 0: floor reached by sample 677 from 5009325 above it after 494 samples, held for 100
   loop floor round 0: back at -1070250756 after 234 samples
   loop floor round 1: floor reached by sample 1273 from 3181146 above it after 263 samples, held for 100
   loop floor round 1: back at -1070651777 after 241 samples
   loop floor round 2: floor reached by sample 1860 from 621413 above it after 247 samples, held for 100
   loop floor round 2: back at -1069704130 after 247 samples
   BENCH PASS

On the copy without the floor (``make loop-floor-bad``) it fails with 1,389
sample mismatches, the first 107 samples after the model's integrator
reached its floor::

   ERROR 353886748 ns: sample 784 (edge_number 30028, model sample 783): expected (2047, -2048), got (470, -1704)
   1389 errors, 1389 sample mismatches
   BENCH FAIL

The bench's own checks of the stimulus were each seen to fail on a copy of
the testbench: with the margin bar raised to 65,536,000 ("bench fault: the
integrator reached its floor from at most 5009325 above it"), with KI_SHIFT
8 and with the drive switched off ("the model's integrator was on its floor
for 0 of 1500 samples"), and with the upward drive made downward ("still at
-2147483648 after 1500 samples driven up").

The ceiling
-----------

A copy of the tracker whose ceiling branch keeps the old value (the
statement ``integrator <= INTEGRATOR_MAX[...]`` made empty) passed all
twelve runs of the testbench, ``loop_floor`` included, since the test
drives the integrator up only to -2\ :sup:`30`. No test covers the ceiling.

Sign-off and CI
---------------

The sign-off command on the sources of the working tree (``make
bench-signoff``) passed lock, design, bench, coverage and mutants. Lines
reached 98.69% and branches 98.11% (release 4.1: 98.6% and 98.0%); the
mutants caught were 28 of 30 and 19 of 20, with the survivors of release
4.1.

``make signoff`` from a clean checkout of commit 4fca721 with an empty
build folder rebuilt the final DEF of run record r28 (MD5 65d2ce30) in 75
minutes, beside CI::

   PASS  bench        18 of 18 items passed, 2557 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 3813 s
   PASS  mutants      2 of 2 items passed, 4160 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deutzia_pcc: 31 passed; not applicable: rebuilt, levels, faults

Power in the window was 23.926 mW, as in release 4.1. Beside it every own
check and the clock report passed, ``loop-floor-bad`` included, except
``release-equivalence``, which again ended with no answer, so ``make
signoff`` exited 1.

``.ci/run`` on a clean checkout of commit 4fca721 with an empty HOME passed
15 of 15 steps in 45 minutes, beside that sign-off run.

Weaknesses
----------

- The integrator's ceiling is untested, as above.
- The test shows a held integrator only where it stops at least about
  2\ :sup:`16` above the floor; the bench fails itself if no round reaches
  the floor from that far, and the three rounds here came from 621,413 to
  5,009,325 above it.
- The bench's error lines print the time in picoseconds with the unit ns,
  as in the line above (sample 784 came at about 353.9 us).
