r18: release run of commit 70eed3c (release 2.0)
=================================================

Commit 70eed3c holds the layout of run record r17 with its record and
documents. It was cloned into an empty folder and built with ``make signoff
SIGNOFF_ARGS=--release`` on 8 threads, in 35 minutes, with the sign-off
command and every own check side by side. The final DEF equals that of run
record r17 byte for byte. The GDS differs only in the dates of its
structures (2,670 bytes, all in date fields).

Verdict
-------

::

   SIGNOFF PASS deutzia_pcc: 31 passed; not applicable: rebuilt, levels, faults

The record check compared 18 figures with ``runs/signoff.csv`` from run
record r17 and passed. The frozen check found 0 changes in pins, pin order
and outline against the record of release 1.2. Every own check passed:
clock switch on the RTL and on the routed netlist at three corners, mux
duty, four-state reset, one-lane throughput, floorplan and spares, scan
shift, coupling, full-size overflow, step rounding, mutant proofs, stricter
antenna deck, spare map and the clock report.

.. list-table:: Worst slack of release 2.0 (ns), slow / typ / fast
   :header-rows: 1

   * - Mode
     - Setup, all paths
     - Setup, registers (views)
     - Hold, registers
     - Hold, clock gating at the mux
   * - func_A
     - 0.000 / 0.000 / 0.000
     - +1.252 / +3.362 / +3.893
     - +0.326 / +0.180 / +0.084
     -
   * - func_B
     - 0.000 / 0.000 / 0.000
     - +3.951 / +4.357 / +4.586
     - +0.326 / +0.180 / +0.084
     -
   * - shift
     - 0.000 / 0.000 / 0.000
     - +16.954 / +18.050 / +18.470
     - +0.326 / +0.159 / +0.082
     - +0.217 / +0.118 / +0.061

Setup over all paths is zero because the enable latches of the clock mux
borrow from their open phase. Register setup comes from the hand-off views
(``make views`` and ``make check-views`` on the same layout), whose hold
figures equal sign-off's.

func_B register setup at slow is +3.951 ns, against +2.348 ns with the
unsized gates of the release 1.2 ECO and +3.946 ns in release 1.1. The haddr
path into ``u_ahb.read_phase`` in func_B arrives at 15.42 ns at slow
(+5.73 ns), where it arrived at 18.65 ns in release 1.2.

Extra DRC rules
---------------

The kit's whole DRC deck ran once on the same layout, outside ``make
signoff``, with ``signoff run signoff/deutzia_pcc.toml -D decks=full --only
drc`` and an output folder of its own::

   PASS  drc          3 of 3 items passed, 4258 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

It ran 862 rules, as on the release 1.2 layout, with no marker. The density
rules were not run, since the block carries no fill (integration notes,
section Fill).

Not checked
-----------

- The kit's SRAMs are black boxes to the DRC deck.
- The SPEF views are estimates from nominal extraction rules scaled for the
  corners.
