r09: crosstalk on the reset trees
==================================

The router's repair step warns when a net that leads to set or reset pins
could be switched by its neighbours. On the layout of commit ea0dac3 it
warned at placement, after the clock tree and after global routing::

   [WARNING RSZ-9971] Switching neighbours could flip 3 net(s) ahead of set or reset pins:
   control_tree_net_1574 may move by 0.65 of the supply.
   [WARNING RSZ-9971] Switching neighbours could flip 1 net(s) ahead of set or reset pins:
   control_tree_net_1574 may move by 0.62 of the supply.

No check judged it. A glitch of that size on an upper net of a reset tree
passes its buffers to the asynchronous reset pins of several hundred
flip-flops, so it was treated as a fault.

Cause
-----

``control_tree_net_1574`` is an upper net of the core reset tree in the east
half of the channel: one sg13g2_buf_8 at (1909, 1644) um drives seven
sg13g2_buf_8, two of them 1.1 and 1.4 mm away at the north edge of the
channel. The tree script split the loads into groups of eight by count alone,
so a group of eight far-apart buffers became one long net. The extracted
coupling (``scripts/coupling_report.py`` on the routed SPEF) shows what ran
beside it; the run length is the coupling divided by 0.035 fF/um, two wires
at minimum spacing.

.. list-table:: control_tree_net_1574, commit ea0dac3
   :header-rows: 1

   * - Neighbour
     - Coupling (fF)
     - Run (um, estimate)
   * - control_tree_net_791 (scan-enable tree)
     - 13.3
     - 380
   * - u_queue.u_bank[3].capture_data[57]
     - 6.5
     - 186
   * - u_queue.u_bank[3].capture_data[34]
     - 6.1
     - 174
   * - whole net: ground 99.3 fF, coupling 120.4 fF
     -
     -

On the first layout with the new clock mux group the warning moved to
``control_tree_net_1562`` (the same kind of net, 1.35 mm from north to south
across the channel) and, on a second layout, to a leaf net whose sg13g2_buf_4
reached one flip-flop 510 um away beside two other nets for about 400 um.

Fix
---

The tree script now keeps every group below the top level within 400 um,
splitting a group of eight or fewer when it spans more, and puts a chain of
sg13g2_buf_16 repeaters, one for each 400 um of the way, on every tree net
whose load lies farther than that from its driver. The repeaters are led up
or down the gap first and then along the channel, where no macro stands. The
core reset tree now has 908 buffers in 7 levels and 96 repeaters, against
795 buffers in 5 levels at commit ea0dac3.

.. list-table::
   :header-rows: 1

   * - Layout
     - Warnings at placement, tree, global route
   * - ea0dac3
     - 3, 6 and 1 nets (0.65, 0.68, 0.62 of the supply)
   * - groups split by count only, new mux group
     - 10, 6 and 3 nets (up to 0.71)
   * - groups within 600 um, repeaters
     - none on one layout; 1 net (0.66) on the second
   * - groups within 400 um, repeaters (this flow)
     - none on either layout

The coupling of every tree net on the final layout is listed by ``make
coupling-report``. Coupling is more than half of the capacitance of most
nets on this process, so the share alone is no measure of noise, and the
report judges nothing: the router's warning, which weighs the driver and the
neighbours' edges, is the measure used here. No check of the sign-off command
covers crosstalk, and no noise analysis was run.
