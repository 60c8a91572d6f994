r29: record and release runs of release 4.1
============================================

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
860bd9f, beside the project's lock, with an empty build folder and 8 threads.
It rebuilt the layout of run record r28 (final DEF MD5 65d2ce30) and took
112 minutes, while CI and other runs shared the machine::

   PASS  bench        18 of 18 items passed, 4731 s
           note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 4810 s
   PASS  drc          3 of 3 items passed, 5205 s
   PASS  gatesim      24 of 24 items passed, 5504 s
   PASS  mutants      2 of 2 items passed, 6099 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS deutzia_pcc: 30 passed; not applicable: rebuilt, levels, faults, record

Beside it 22 of the 23 own checks and the clock report passed. As in release
4.0, ``release-equivalence`` ended with no answer against release 3.0's RTL
after its two repairs::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

so ``make signoff`` exited 1. The lockstep simulation against the same
reference passed all eight seeds, ``gate-equivalence`` found the seven units
equal, and ``lanes1-throughput`` ran both new tests with one lane.

Coverage reached 98.6% of lines and 98.0% of branches. The mutants caught
were 28 of 30 and 19 of 20, as in release 4.0, and the two survivors are
those of ``make mutant-proofs``, which passed with the forwarded host read in
its model. The static IR drop was 0.535 mV on VDD (0.045%) and 0.414 mV on
VSS (0.035%).

The new tests
-------------

Each new test was run with the simulator on release 4.0's RTL and on this
RTL, with the present testbench. With two lanes on release 4.0::

   ERROR 13971700 ns: DELAY written with 0x00040000: read 0x00000040, expected 0x0003ffc0
   ERROR 416831700 ns: tap read at full rate 28 (branch 0, tap 28, data phase in slot cycle 27) still pending 1300.0 ns after its command, bound 1291.8 ns

and with one lane::

   ERROR 508271700 ns: tap read at full rate 30 (branch 0, tap 30, data phase in slot cycle 13) still pending 2140.0 ns after its command, bound 2125.2 ns

On this RTL both pass in both configurations. The tap reads at full rate
took at most 1,100 ns against 1,291.8 ns with two lanes, and 940 ns against
1,025.8 ns with one lane in mode A. ``tests/lanes1_throughput.sh`` failed on
a copy of the tree with release 4.0's RTL at ``delay_clamp``, as it must.

A first version of ``tap_full_rate`` also wrote 32 taps one slot apart with
the update steps of the reads. A write that lands just before an update and
one that lands just after leave values about one LSB apart, which no output
tells apart, so the model's timelines passed the bench's bound of 256, after
which it kept the first and later samples differed. It failed so on release
4.0 and on this RTL alike. The committed test (commit 860bd9f, whose message
names only the reads) writes those taps with MU_SHIFT 15, which rounds every
update step to zero while the updater still writes each word back, and reads
each one back. Writes while taps change are left to ``host_taps``. The
read-back was seen to catch a planted tap memory that no longer holds a
write for a pending write-back, and the read check a planted inversion of the
forwarded data.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit
4e0f0bd with an empty build folder and 8 threads, beside the run of the
kit's extra rules, and took 110 minutes. It rebuilt the same final DEF
(65d2ce30) and judged it under the release bars against the record::

   PASS  mutants      2 of 2 items passed, 6112 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deutzia_pcc: 31 passed; not applicable: rebuilt, levels, faults

Beside it the same 22 own checks and the clock report passed, and
``release-equivalence`` again ended with no answer. The bench's twelve runs
took 60 s together, against the sign-off's 40 s guide, on a loaded machine.

Power and views
---------------

On the layout of run record r28, whose DEF equals the record run's, ``make
power-mode-b`` gave 8.54 and 8.60 mW on the two clk_b legs of the mode_b run
(release 4.0: 8.37 and 8.43 mW). The memory test power configuration
(``signoff/memory_test_power.toml``, ``--only power,ir``) gave 28.12 mW with
queue macro 0 under test in mode A, 9.43 mW of it in that macro, and a static
IR drop of 0.535 mV on VDD (0.04%) and 0.554 mV on VSS (0.05%). ``make views``
and ``make check-views`` on that layout read every mode and corner back::

   view timing: func_A slow setup 0.000 without latches 1.549 hold 0.327
   view timing: func_B slow setup 0.000 without latches 4.277 hold 0.327
   view timing: shift  fast setup 0.000 without latches 18.479 hold 0.049

CI
--

``.ci/run`` on a clean checkout of commit 860bd9f with an empty HOME passed
14 of 14 steps in 74 minutes, while the record run shared the machine.

Extra DRC rules
---------------

The sign-off's DRC with the kit's extra rules, ``signoff run
signoff/deutzia_pcc.toml -D decks=full --only drc``, ran on the same layout
beside the release run in 7,544 s::

   PASS  drc          3 of 3 items passed, 7544 s
           note: density was not checked

The deck ran 862 rules with no marker.
