r06: surviving mutants
======================

The sign-off mutants check at fc7ac75 caught 29 of the 30 mutants drawn over
all modules and 19 of the 20 drawn in control logic, and left one survivor in
each draw. Both were repeated by building the testbench on the check's
mutated netlist, with the build command that the check keeps beside its
bench, and running all twelve runs with ``+signoff_mutant=5`` or ``91``
added: every run passes with either mutant, as it did in the check.

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 30 16

   * - Mutant
     - Change
     - Before
     - Case
     - After
   * - 5 (all)
     - ``u_frame_table.u_entry[16].valid`` is never reset
     - survived
     - none that can kill it; a core reset with 24 entries valid and restarts
       with 14 to 19 frames stored after it passed with the mutant
     - survived
   * - 91 (control)
     - ``u_taps.capture[0]`` stuck at 1 as the load condition of lane 0 of
       ``read_data``
     - survived
     - none that can kill it; host tap reads back to back at every slot phase
       and during updates of the same word are run by ``host_taps``
     - survived

Mutant 5 keeps the valid bit of entry 16 through a core reset. The reader
looks at the table in two ways, and neither reaches entry 16 before it has
been written again. The search after a restart walks back from the newest
entry and stops at the first entry that is not valid. After a core reset the
entries are filled again from entry 0, so until the 17th frame rewrites entry
16 a search starts below it and stops at entry 63, which the reset has
cleared, before it could wrap round to entry 16. The check of
the next entry compares its index with the write pointer, so entry 16 is read
only after the write pointer has passed it. The case suggested for it, a core
reset with frames in flight followed by traffic that reaches the entry, was
run as a scratch test on the mutated netlist (24 entries valid at the reset,
then a DELAY write at each of 14 to 19 frames stored) and passed.

Mutant 91 reloads lane 0 of the tap read register from the macro output in
every cycle. The macro output changes only on a read, and every read of lane
0 sets ``capture[0]`` for the next edge, so after the first read of lane 0
that follows a reset the register holds the same value in every cycle as in
the design. Before that read the design holds zero and the mutant the macro's
old output, but nothing uses the register then: the filter, the updater and
the host completion each take read data in the third cycle after their own
read. A host write completes without a read, and its copy of the register
never reaches TAP_READ_DATA.

Neither mutant was proved equivalent. The mutated RTL was synthesized and
compared with the original RTL by the flow's equivalence step, with the
settings of the flow, where registers need not pair one to one:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Settings
     - Result
   * - 5
     - as the flow's step
     - no answer (exit 2) after 670 s; the check found no pairing of the
       registers that proves the ports equal, and its own runs showed the
       registers differing but no port
   * - 5
     - the same with both resets given to the check
     - no answer (exit 2) after 932 s; its runs found no case in which the
       ports differ, and it proposed to let registers without a reset start
       from any value after the reset, which would prove less
   * - 91
     - as the flow's step
     - no answer (exit 2) after 547 s; one register found no partner, 32
       compared points rest on such registers, and its runs showed the
       registers differing but no port

The mutants check was run again with the crossing checks of
:doc:`r05_crossing_bounds`. A first version of the OVERRUNS check read the
count at the status bound in place of the read three slots after two
overruns, which moved the overruns against the status handshake so that
mutant 103 (``~status_acknowledge_core`` stuck at 1 in ``status_start``)
survived. The later read is kept beside the new one, and 103 is caught again
by ``handshakes``. The second run gave 29 of 30 and 19 of 20, with mutants 5
and 91 the only survivors.

Mutants 5 and 91 therefore stay as survivors, each with the argument above for
why no port can show it. A proof of either needs an invariant that spans
several registers (the write pointer, the reader's search and the entry's
valid bit, or the capture register and the three-cycle read schedule), which
the register pairing of the equivalence check does not find. The draws still
pass their bars with one survivor each.
