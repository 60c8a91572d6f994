r08: hand-off views
===================

The block is handed to chip integration as a set of views written by
``make views`` from the final routed database, and ``make check-views`` reads
every one of them back in a fresh session. Both were run on a copy of a routed
run with a placement density of 0.64 (``BUILD=build/views_dev``, results of
the final stage copied once it had ended). The views target no longer depends
on the flow's stages: it checks that ``6_final.odb``, ``final.def`` and
``final.gds`` are present and never starts the flow, so a copy of a routed run
serves as a build folder.

Views
-----

Every file is written to ``$(BUILD)/views``. The timing models and parasitics
are written one corner a session, the constraints one mode a session.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - View
     - How it is made
     - Read back by
   * - ``deutzia_pcc.gds``
     - copy of ``final.gds``
     - byte compare with ``final.gds``; KLayout reads one top cell,
       ``deutzia_pcc``, of 3,340 x 2,700 um
   * - ``deutzia_pcc.lef``
     - the router's ``write_abstract_lef -bloat_occupied_layers``, with the
       blockage on TopMetal1 taken out
     - ``scripts/check_lef_view.tcl`` in ``make views``; the router with the
       tech LEF
   * - ``deutzia_pcc.{slow,typ,fast}.lib``
     - the router's ``write_timing_model`` in mode func_A, on the corner's
       libraries and view SPEF, clock ports undriven
     - the router, pins compared with the LEF
   * - ``deutzia_pcc.v``
     - ``write_verilog`` without fill and decap cells
     - the timer, nine sessions
   * - ``deutzia_pcc.{slow,typ,fast}.spef``
     - OpenROAD's extraction from ``final.def`` with the platform's
       ``rcx_patterns.rules``; ``adjust_rc`` scales capacitance by 1.12 (slow)
       and 0.88 (fast), typ is nominal
     - the timer, nine sessions
   * - ``deutzia_pcc.{func_A,func_B,shift}.sdc``
     - ``write_sdc`` after ``read_sdc constraints/MODE.sdc`` on the typical
       corner, each exception preceded by its reason
     - ``scripts/check_sdc_view.tcl`` in ``make views``; the timer

The libraries are those that sign-off reads: the cells and the 1P macros from
the platform's ``lib`` folder, the 2P macros from the kit. The script read the
kit for all of them before.

The abstract blocks Metal1 to Metal5 over the whole die. The router also
blocks TopMetal1, where the only metal is the VDD and VSS straps that form the
supply pins, so the session first checks that no other net has a shape on a
top metal and then removes that blockage. TopMetal2 holds nothing.

The first line of each SPEF is a comment that gives the rule file and the
capacitance factor, for example::

    // estimate: capacitance of the nominal rules (rcx_patterns.rules) times 1.12, resistance as extracted

The view SPEF holds the parasitics that sign-off extracts from the same DEF.
At the typical corner the files differ only in that line and the date. At the
slow and fast corners sign-off scales through ``*C_UNIT`` and the view scales
each value, and the capacitances agree to within 0.001%.

Each written SDC is standalone: numbers and reference pins are resolved, no
file is sourced, and each exception (false paths, max delays, case analysis,
and the generated clock on the mux's output pin) has the comment block that
stands above it in ``constraints/`` copied right above it. The session watches
every exception command while the constraints are read, keeps the comment of
the line that made each call, and matches each written exception to those
calls. An exception that no call explains stops the session. func_A and func_B
have 18 exceptions each, shift has 13.

The driving cells stay in the SDC views, as sign-off reads them. For the
timing models ``constraints/ports.tcl`` leaves the clock ports undriven when
``::undriven_clock_ports`` is set, since a timing model can count a clock
port's driving cell into every arc. The router's models came out identical
with and without the driving cells, so on this tool the guard changes nothing.

Timing read back against sign-off
---------------------------------

The timer read, for each mode and corner, the view netlist, that corner's
view SPEF, the mode's view SDC and the cell libraries. Sign-off was run on the
same copy (``--only timing``). Setup is zero in every mode and corner because
the enable latches of the clock mux borrow up to zero slack, in both, so the
worst setup slack of all other ends is given too. Sign-off's figure of that
comes from its list of endpoint slacks.

.. list-table:: Worst slack (ns), views / sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Setup without latches
     - Hold
   * - func_A
     - slow
     - 0.000 / 0.000
     - 1.386 / 1.386
     - 0.319 / 0.319
   * - func_A
     - typ
     - 0.000 / 0.000
     - 3.633 / 3.633
     - 0.178 / 0.178
   * - func_A
     - fast
     - 0.000 / 0.000
     - 4.070 / 4.074
     - 0.081 / 0.081
   * - func_B
     - slow
     - 0.000 / 0.000
     - 3.865 / 3.865
     - 0.319 / 0.319
   * - func_B
     - typ
     - 0.000 / 0.000
     - 4.307 / 4.307
     - 0.178 / 0.178
   * - func_B
     - fast
     - 0.000 / 0.000
     - 4.556 / 4.556
     - 0.081 / 0.081
   * - shift
     - slow
     - 0.000 / 0.000
     - 17.099 / 17.099
     - 0.218 / 0.218
   * - shift
     - typ
     - 0.000 / 0.000
     - 18.145 / 18.145
     - 0.118 / 0.118
   * - shift
     - fast
     - 0.000 / 0.000
     - 18.570 / 18.570
     - 0.061 / 0.061

The one difference is func_A at the fast corner, 4 ps on the input paths of
``tx_symbol`` and ``tx_modcod``. The port delays count from a register near
the mean clock arrival, which the view SDC names as picked at the typical
corner (``u_canceller.difference_q[2]``), while sign-off picks one at each
corner (``u_frame_table.u_entry[44]`` at the fast corner). A single SDC for
all corners can't follow that.

On the final database of commit 76e01a2 the views were written again and
read back (``make views`` and ``make check-views``). The abstract and the
three models load with 173 signal pins and no difference from the LEF, and the
worst setup and hold slack from the views equal those of the sign-off run of
that commit (run record r10) in every mode and corner. The setup of the ends
other than the latches is from the views alone:

.. list-table:: Worst slack (ns) from the views, commit 76e01a2
   :header-rows: 1

   * - Mode
     - Setup, slow / typ / fast
     - Without latches
     - Hold
   * - func_A
     - 0.000 / 0.000 / 0.000
     - 1.497 / 3.479 / 3.990
     - 0.268 / 0.148 / 0.077
   * - func_B
     - 0.000 / 0.000 / 0.000
     - 3.999 / 4.387 / 4.607
     - 0.268 / 0.148 / 0.077
   * - shift
     - 0.000 / 0.000 / 0.000
     - 16.871 / 18.003 / 18.531
     - 0.217 / 0.118 / 0.061

The first views took their SPEF from the router's own extraction. Its
capacitance was within 1% of sign-off's, but its resistance on the clock trunk
was about half (224 against 496 ohms summed over ``clock_tap_1_south_net``),
so the trunk was faster at the fast corner and hold looked better than it is:

.. list-table:: Worst hold slack (ns) with each extraction
   :header-rows: 1

   * - Mode, corner
     - Router's extraction
     - OpenROAD's extraction
     - Sign-off
   * - func_A and func_B, fast
     - 0.104
     - 0.081
     - 0.081
   * - func_A and func_B, typ
     - 0.185
     - 0.178
     - 0.178
   * - shift, fast
     - 0.062
     - 0.061
     - 0.061
   * - shift, slow
     - 0.220
     - 0.218
     - 0.218

The router has no ``adjust_rc`` either, so the parasitics are now extracted by
OpenROAD from ``final.def``.

The abstract and models
-----------------------

In the router, the tech LEF and the abstract read as one block of 3,340 x
2,700 um with 173 signal pins, and each of the three models gives one cell
whose 173 pins match the LEF in name and direction::

    view abstract: deutzia_pcc, 3340.0 x 2700.0 um, 173 signal pins
    view model slow: 173 pins, 0 differences from the LEF
    view model typ: 173 pins, 0 differences from the LEF
    view model fast: 173 pins, 0 differences from the LEF

The LEF check found every signal pin on the layer and at the box that the
routed DEF gives it, touching the die's edge, on Metal3 at the west and east
edges and on Metal2 or Metal4 at the north and south edges, VDD and VSS on
TopMetal1 alone, blockages on Metal1 to Metal5 alone and no shape on TopMetal2.

``make views`` took 2 minutes on four threads and ``make check-views``
2.5 minutes, one thread a session.

How the checks were seen to fail
--------------------------------

- LEF check: on the router's abstract as written it failed with ``blockages
  are on {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}``, and ``make views``
  stopped there when a copy of the script kept that blockage. With a TopMetal2
  rectangle added it failed with ``a shape on TopMetal2 (100 100 200 200)``;
  with a pin moved 5 um inside, a pin removed and VSS put on Metal5 it gave
  four problems.
- SDC check: on the SDC as the router writes it, 18 exceptions without a
  reason; with one reason removed, ``set_false_path without a reason right
  above it``; with ``source /opt/signoff/sdc.tcl`` at the top, two problems;
  with an ``expr`` in an input delay, ``not plain SDC``.
- Unknown exceptions: with an uncommented ``set_false_path -from [get_ports
  hsel]`` after a blank line in a copy of ``func_A.sdc``, the constraints
  session stopped with ``exceptions without a known reason``. It stopped too
  with an uncommented ``set_false_path -hold -from [get_clocks clk_b] -to
  [get_clocks core_clk_out]``, which the written SDC merges into the commented
  false path from clk_b, because each written exception must be reached in
  all its objects by calls that have a reason.
- Read-back: with a LEF that lacks ``hsel``, the router session reported
  ``hsel missing from the LEF`` for each model and exited 1; with no view
  netlist the timer session exited 1.

Open points
-----------

- The timing models leave out exceptions with ``-to`` (the crossing bounds),
  as the router warns, so they can be tighter than the block on crossing
  paths. They were checked for loading and pins only, not timed at a top.
- Each exception carries the comment of the line that makes it. In shift the
  reset bound of 20 ns therefore carries the comment in
  ``constraints/crossings.tcl``, which speaks of the synchronizers, and not
  the note in ``shift.sdc`` that scan mode bypasses them.
- The 64 unused ``B_DOUT`` outputs of the two 2P macros have no wires and no
  parasitics, as in sign-off.
- The view netlist keeps the 14 antenna cells, which ``final.v`` leaves out.
- The sign-off run of the same copy failed ``electrical`` on one item,
  ``port_buffers: scan_clk``, which concerns that layout run and not the
  views.
