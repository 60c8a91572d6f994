r21: power baseline of release 2.1
==================================

Release 3.0 must draw at most 90% of release 2.1's steady power at the
sign-off workload, with release 2.1's function at the ports. This record
gives the starting point: the merge of release 2.1 into the RTL, the power
window, the baseline measured on release 2.1's database and its breakdown.

Merge
-----

Commit 648f6a5 merges the patches of release 2.1 into the RTL, the model and
the testbench. Its ``rtl/``, ``tb/`` and ``model/`` equal the patched copy
that the release run of commit 9ee0332 built (run record r20) file for file,
and ``signoff lock`` passes on them. Synthesized on its own, the merged RTL
gives a netlist equal to release 2.1's synthesized netlist byte for byte
(md5 5a0702fd9eb216e5d0cd916921d8abe9 for both), and the equivalence check
of that netlist against release 2.1's patched RTL passed, with registers
free, scan_en held at 0 and the ten macros compared at their pins
(tools/README.rst gives the checker's terms).

Window
------

The workload run brings the block up, configures it and starts traffic, and
the pipeline becomes active after about 150 us, with no tap access before
that. ``make power-window`` runs the workload on the RTL with a monitor on
the two tap macros and counts their accesses in 10 us bins::

   tap bin deutzia_pcc_tb.dut.u_taps.u_lane[0].u_sram.u_tap_monitor 140 us reads 16 writes 0
   tap bin deutzia_pcc_tb.dut.u_taps.u_lane[0].u_sram.u_tap_monitor 150 us reads 793 writes 390
   tap bin deutzia_pcc_tb.dut.u_taps.u_lane[0].u_sram.u_tap_monitor 160 us reads 800 writes 400
   ...
   tap bin deutzia_pcc_tb.dut.u_taps.u_lane[0].u_sram.u_tap_monitor 470 us reads 38 writes 25
   tap steady from 160000 ns to 470000 ns, 31 bins of 1200 accesses

From 160 us to 470 us every macro takes 32 reads and 16 writes in every
34-cycle slot, so the block configuration sets ``[power] from_ns = 160000``
and ``to_ns = 470000``. The run is cycle-exact at the ports, so the window
holds for release 3.0. The monitor fails when the testbench fails, when
either monitor is missing or when no steady run of bins is found (seen with
a test name that the testbench does not know).

Baseline
--------

The release 2.1 checkout of run record r20, with the same power section
added to its configuration, was measured with ``signoff run ... --only
power`` and an output folder of its own:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Whole run, 0 to 471.5 us (run record r20)
     - Window, 160 to 470 us
   * - power_mw
     - 21.437
     - 26.717
   * - clock_power_mw
     - 5.326
     - 5.328
   * - sequential_power_mw
     - 9.691
     - 10.052
   * - combinational_power_mw
     - 2.992
     - 4.161
   * - macro_power_mw
     - 3.428
     - 7.175
   * - leakage_power_mw
     - 0.024
     - 0.024

The goal of release 3.0 is therefore at most 0.9 x 26.717 = 24.045 mW, and
the configuration holds ``power_mw`` to that.

Breakdown
---------

``make power-breakdown`` splits the sign-off figure by the command's own
per-instance table, the annotated activity and the Liberty files. Its rows
add up to ``power_mw`` within 0.1%, and it fails on a missing file, an
unread line or a sum that misses (``make power-breakdown-bad`` cuts the
instance table short and sees it fail). Leakage is one row and is taken out
of the others. Mode B is the sign-off power check on the two clk_b legs of
the mode_b run (410 to 790 us and 900 to 1,280 us, read from the same
monitor), through ``make power-mode-b``, with the two legs averaged.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Mode A, whole run
     - Mode A, window
     - Mode B, clk_b legs
   * - Tap macros, port A (reads), both
     - 2.525
     - 5.439
     - 1.142
   * - Tap macros, port B (writes), both
     - 0.887
     - 1.721
     - 0.376
   * - Queue macros
     - 0.003
     - 0.003
     - 0.001
   * - Clock, ports to gates
     - 5.197
     - 5.203
     - 2.582
   * - Clock, gates to sinks
     - 0.128
     - 0.124
     - 0.055
   * - Register clock pins
     - 8.151
     - 8.145
     - 4.126
   * - Register data
     - 1.536
     - 1.903
     - 0.713
   * - Logic, u_estimator
     - 2.068
     - 2.980
     - 0.958
   * - Logic, u_updater
     - 0.405
     - 0.548
     - 0.177
   * - Logic, u_taps
     - 0.180
     - 0.262
     - 0.085
   * - Logic, other units
     - 0.196
     - 0.209
     - 0.084
   * - Hold buffers
     - 0.109
     - 0.128
     - 0.051
   * - Port buffers
     - 0.028
     - 0.028
     - 0.013
   * - Leakage
     - 0.024
     - 0.024
     - 0.024
   * - Total
     - 21.437
     - 26.717
     - 10.389

Only 2,933 of the 5,603 registers sat behind the 76 clock gates of the frame
table, the queue and the reader. The 2,303 ungated core registers took
7.34 mW of the 8.15 mW at their clock pins in the window, about 3.65 uW each
at 85 MHz, and the 360 registers on hclk took 0.77 mW, about 2.15 uW each,
although the bus is idle in the workload. The tree from the ports to the
gates, 5.20 mW, drives mostly those ungated leaves. Per sample, mode B costs
13.5 nJ against 10.7 nJ in mode A, because the ungated registers see 50
clocks a sample instead of 34.

Causes, ranked
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 32

   * - Rank
     - Cause
     - Window (mW)
     - Figure that a change could save
   * - 1
     - Clock pins of registers that load in one cycle of a slot or less
       (the configuration and status banks, the tap request words, the
       tracker's loop, the estimator's filter, angle, rotator and estimate,
       the canceller's data stages, the register file, the reader's
       compare words)
     - 8.15 of all register clock pins
     - about 4 mW if those 1,300 or so registers were gated (3.65 uW a
       core register, 2.15 uW an hclk register)
   * - 2
     - Tap macros
     - 7.16
     - none: the read-modify-write accesses belong to the architecture
   * - 3
     - Clock tree from the ports to the gates, driving ungated leaves
     - 5.20
     - part of the leaf buffers behind new gates, about 0.5 to 1 mW
   * - 4
     - Estimator logic (the MAC lanes)
     - 2.98
     - little from operand isolation: the products load in 16 of 34
       cycles from registers that hold between loads, so their inputs
       hardly toggle outside them; estimated below 0.3 mW
   * - 5
     - Register data
     - 1.90
     - none directly
   * - 6
     - Updater logic, tap logic, hold buffers
     - 0.94
     - at most 0.13 mW from the hold buffers

Tap macros against the Liberty
------------------------------

By the typical Liberty of the 512x32 two-port macro a read costs 36.0 pJ and
a write 42.3 pJ, both on the rising clock edge. At 32 reads and 16 writes in
every 34-cycle slot of 11.764 ns the two macros draw 9.15 mW while the
pipeline runs. Sign-off gives 7.16 mW in the window, 22% less. The power
calculation evaluates each ``when`` condition of the macro's clock pin with
the duties of its pins as independent probabilities, while ``A_MEN`` and
``A_REN`` are one net in the netlist, as are ``B_MEN`` and ``B_WEN``. A read
of duty 32/34 is counted at 0.9412 squared (5.9% low), and a write of duty
16/34 at 0.4706 squared (52.9% low). The breakdown's own model of the macro
reproduces the sign-off figure to four digits, and with the enables taken as
one signal it gives 4.574 mW a macro, the slot count's figure. Sign-off's
total is thus low by 2.1 mW in the window (about 28.8 mW in all), 3.0 mW
over the whole run and 1.3 mW in mode B. The cells are not affected, and the
goal compares two figures measured the same way. The Liberty figure rests on
the typical corner alone, so it is an estimate.

What was not checked
--------------------

- The per-unit rows of the logic rest on a majority rule (a cell goes to the
  unit whose registers its output reaches first), with no second method to
  check them.
- Activity comes from a run without cell delays, so glitch power is not
  counted in any figure.
- The register clock-pin tables are read at a slew of 0.05 ns. At 0.1 ns the
  row moves by about 0.15 mW towards register data, and nothing else changes.
- Mode B was first asked for as ``workload = "test=mode_b"``, which sign-off
  refused because the testbench's run of that name also holds ``sat_hold``;
  the plusargs ``+test=mode_b`` run the test alone, as the monitor did.
