r01: first synthesis and the lane count
=======================================

The whole RTL was synthesized at 11.76 ns against the slow library, with scan
flip-flops left to the floorplan stage and the instantiated clock gates kept,
once with two MAC lanes and once with one.

.. list-table::
   :header-rows: 1

   * - Item
     - LANES = 2
     - LANES = 1
   * - Cells at synthesis
     - 35,752
     - 28,914
   * - Registers
     - 5,481
     - 5,199
   * - Clock gates
     - 76
     - 76
   * - Buffers
     - 2,679
     - 1,734
   * - SRAM macros
     - 10
     - 9
   * - Instances after placement
     - 43,351
     - 36,301
   * - Slack by the synthesis estimate (ns)
     - +0.06
     - +0.02
   * - Samples per slot (core cycles)
     - 34
     - 66

The sizing rule picks the lane count whose placed instance count comes nearest
31,000, which is one lane (36,301). One lane gives a 66-cycle slot, which
misses the specification's goal of a cancelled sample every 34 core cycles and
cannot carry the 1.8 Msample/s of mode A or the 768 ksample/s of mode B. The
block is therefore built with two lanes, and it is 40% over the planned
instance count. Neither function nor padding was changed to move the count.

Most of the gap is in the sample engine (about 23,500 cells at synthesis, of
which the estimator has 10,400 and the updater 7,200) and in the 7,600 buffers
that placement adds for slew, capacitance and the fanout limit of 8, about
1,500 of them on the core reset and scan enable nets.
