Runs
====

Each run that decided something has a record beside this table. Timing is at
the slow corner (1.08 V, 125 C) with 5% derates. Placed timing uses ideal
clocks and placement parasitics. Area is the standard-cell and macro area of
the placed design.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Instances
     - Area (mm\ :sup:`2`)
   * - :doc:`r01_synthesis`
     - 7006fd8
     - synthesis, LANES 2 and 1
     - +0.06, +0.02 (estimate)
     -
     -
     -
     -
     - 35,752 and 28,914
     - 4.79 and 4.68
   * - :doc:`r02_first_placement`
     - 7006fd8
     - global and detailed placement, LANES 2
     - 0.000
     - 0.000
     - -0.451
     - 0.098 (placement)
     - not run
     - 43,351
     - 4.88
