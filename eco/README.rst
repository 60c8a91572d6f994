ECO scripts of earlier releases
===============================

Releases 1.2 and 2.1 were changes of a routed database, and the layouts of
later releases come from the RTL and need neither change. Their scripts and
patches are kept here as they stood, under the paths that they had in the
project, and only a checkout of their own commit runs them:

.. list-table::
   :header-rows: 1

   * - Folder
     - Release
     - Commit
     - Change
   * - ``release_1_2``
     - 1.2
     - 51ddadb
     - saturation status by ECO on the release 1.1 database
   * - ``release_2_1``
     - 2.1
     - e8c909b
     - SAT_HOLD on 17 spare cells, metal and via layers only

The build, CI and ``make signoff`` never read this folder. DEUTZIA-PCC
releases gives how each release is rebuilt at its commit.
