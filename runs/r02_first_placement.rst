r02: first placement on the designed floorplan
==============================================

The two-lane netlist was placed on the 3,300 x 2,660 um core of the
specification, with the queue strips along the north and south edges, the tap
macros at the west end of the channel and the pins by side. Scan flip-flops
were swapped in after the floorplan and stitched into eight chains after
global placement.

The first placement put the capture registers of the four corner banks a
median 650 to 750 um from their macro pins, because their loads pull them
toward the channel centre. The 2048x64 read takes 9.0 ns of the 11.76 ns
period, so those paths would have failed. The flow now holds each macro's
capture and drive registers at its pin edge during global placement and
releases them for detailed placement, which leaves them 24 to 40 um from the
pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - func_A
     - func_B
     - shift
   * - Setup WNS (ns)
     - 0.000
     - 0.000
     - 0.000
   * - Hold WNS (ns)
     - -0.451
     - -0.451
     - -0.451
   * - Utilization
     - 56.4%
     -
     -

The 0.000 slack is the enable latches of the clock mux borrowing time. The
worst register path is the rotator (``u_estimator.cosine`` to
``u_estimator.rotated_i``) at +0.649 ns, 50 cells and 9.87 ns of cell delay,
the multiply and add in one cycle. The next is the port B write-data select of
the tap memory at +0.87 ns, and the queue read to capture paths have about
+0.4 ns. The hold misses are at the tap macros' data inputs, which need about
1.05 ns of hold at the slow corner, as planned, and are left to hold repair
after the clock tree.

The core reset, with 5,400 loads, was buffered by repair into chains of 40 to
58 buffers (about 10 ns). Recovery still passes by 3.55 ns, but the reset needs
a designed buffer tree. The power grid left 32 Metal5 to TopMetal1 vias out on
VSS near x = 850 um (PDN-0110). Neither the clock tree nor routing was run.
