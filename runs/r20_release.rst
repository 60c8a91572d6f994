r20: release run of commit e8c909b (release 2.1)
================================================

Commit e8c909b holds the layouts of run record r19 with their record and
documents. It was cloned into an empty folder and built with ``make signoff
SIGNOFF_ARGS=--release`` on 8 threads, in 53 minutes. The run rebuilt
release 2.0 from the sources, built release 2.1 on its final database and
judged both, with the sign-off command and every own check side by side.
Both final DEFs equal those of run record r19 byte for byte.

Verdict
-------

::

   SIGNOFF PASS deutzia_pcc: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS deutzia_pcc_eco: 31 passed; not applicable: rebuilt, levels, faults

The record checks compared 18 figures of each configuration with
``runs/signoff.csv`` from run record r19 and passed. Every own check of both passed: for release
2.0 the set of run record r18, and for release 2.1 the clock switch test on
the patched RTL and on the ECO netlist at three corners, the mux duty, the
four-state reset, the floorplan check, scan shift through all eight chains,
the stricter antenna deck on the ECO GDS, the spare map of the used spares
and the same map with one of them left off, which failed as it must, and
both clock reports.

``make views CHECK=eco`` and ``make check-views CHECK=eco`` then wrote the
hand-off views of release 2.1 from its database in the same folder and read
them back::

   view abstract: deutzia_pcc, 3340.0 x 2700.0 um, 173 signal pins
   view model slow: 173 pins, 0 differences from the LEF
   view timing: func_A slow setup 0.000 without latches 1.252 hold 0.326
   view timing: func_B slow setup 0.000 without latches 3.951 hold 0.326
   view timing: shift  fast setup 0.000 without latches 18.470 hold 0.061

The typical and fast models and the other modes and corners read back as
well, with the figures of run record r19. The spare table of the views marks
the 17 used spares.

Extra DRC rules
---------------

The kit's whole deck ran once on the release 2.1 layout, outside ``make
signoff``, with ``signoff run signoff/deutzia_pcc_eco.toml -D decks=full
--only drc`` and an output folder of its own::

   PASS  drc          3 of 3 items passed, 3268 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

It ran 862 rules with no marker, as on release 2.0.

Repeated on commit 9ee0332
--------------------------

Commit 9ee0332 changes only documents since e8c909b. On a rebuilt machine
(sign-off command 1.6d) it was cloned into an empty folder and built with
``make signoff SIGNOFF_ARGS=--release`` on 8 threads, in 51 minutes, beside
a CI run::

   SIGNOFF PASS deutzia_pcc: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS deutzia_pcc_eco: 31 passed; not applicable: rebuilt, levels, faults

The record checks passed 18 of 18 for each configuration, and every own
check of both passed, the spare map with one used spare left off failing as
it must. ``.ci/run`` on another clean clone of the same commit gave ``ci: 9
passed, 0 failed`` in 31 minutes.

Not checked
-----------

- The kit's SRAMs are black boxes to the DRC deck, and its density rules
  were not run.
- The SPEF views are estimates from nominal extraction rules scaled for the
  corners.
- The non-default spacing of clock wires beside the new wires (design
  review R21-13).
