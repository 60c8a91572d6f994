r05: crossing latency bounds
============================

The interface left the latency of the hclk to core_clk transfers partly free,
so the testbench accepted a status change or a host tap access that arrived
microseconds late, and held a bank in mode A to the bound of mode B. The
bounds of each transfer
are now derived from the handshakes of the configuration transfer and the AHB
slave and stated once, under Crossing latencies in DEUTZIA-PCC interface, and
the testbench checks each of them against the selected core clock and hclk
as it sees them:

- a configuration bank must be in use by every slot that starts after its
  bound, or the model's readings reject the sample, and the mismatch names the
  bank that was due;
- the bank sent after either reset is held to its bound plus the slot in
  progress in the same way;
- the first overrun and the first frame overflow must raise ``irq`` within the
  status bound plus one hclk cycle, and OVERRUNS is read once the bound has
  passed after two overruns 2 to 25 cycles apart, which meets a status
  transfer in each of its phases, as well as three slots later as before;
- a W1C write must drop ``irq`` within its bound plus one hclk cycle;
- every host tap command issued through the testbench's tap access task must
  show PENDING clear in a read that starts before the sum of the command and
  completion bounds, and the model takes the access
  as landed once the command bound has passed, so a later landing shows in the
  samples or the read data.

The table gives the worst latency measured in the twelve runs on fc7ac75
with these checks, by a probe copy of the testbench that timed the handshake
signals inside the block (the capture of a bank, the hclk copy of the status,
the tap macro access and the fall of PENDING). The bound in nanoseconds is the one that applied to that
transfer, in mode A or B and with its port wait W.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Bound (hclk + core)
     - Transfers
     - Worst measured
     - Bound there
     - Run
   * - Configuration bank
     - 7 + 9
     - 186
     - 283.9 ns
     - 374.4 ns (mode B)
     - mode_b
   * - Bank after either reset
     - 3 + 6
     - 20
     - 115.1 ns
     - 216.2 ns (mode B)
     - ahb_reset
   * - Status change
     - 8 + 9
     - 65,704
     - 200.0 ns
     - 265.9 ns (mode A)
     - overrun
   * - W1C of a sticky bit
     - 14 + 14
     - 26
     - 220.0 ns
     - 444.7 ns (mode A)
     - handshakes
   * - Host tap command, less the port wait
     - 2 + 10
     - 250
     - 179.9 ns
     - 300.4 ns (mode B)
     - handshakes
   * - Host tap command, with W
     - 2 + 10 + W
     - 250
     - 5,658.2 ns
     - 5,922.0 ns (during the tap clear)
     - host_taps
   * - Command to completion
     - 6 + 13 + W
     - 250
     - 5,740.0 ns
     - 6,037.3 ns (during the tap clear)
     - host_taps

The largest shares are 0.76 for the two handshake paths and 0.95 for tap
requests issued during the tap clear, where the wait is taken from the latest
end of the clear that the model allows. At the ports the testbench itself saw
at most 106.7 ns of 285.9 ns from an overrun to ``irq``, 140.0 ns of 464.7 ns
from a W1C write to ``irq`` and, by polling every two hclk cycles, 340.0 ns of
672.9 ns from a tap command to a clear PENDING under traffic.

Each check was seen to fail on a copy of ``rtl/`` with one handshake
delayed. The copy was built with the command of the sign-off's
``bench/build.log.cmd``, each ``rtl/`` source taken from the copy, and every
run was started with the sign-off's arguments, for example::

   obj/bench +verilator+seed+1 +test=host_taps +period_ns=11.764

The delayed landing of a host tap access passed ``tap_request`` to the tap
memory through 16 more core_clk registers in ``deutzia_pcc.sv``:

.. code-block:: systemverilog

   always_ff @(posedge core_clk or negedge rst_n)
     if (!rst_n) tap_request_late <= '0;
     else tap_request_late <= {tap_request_late[14:0], tap_request};

It failed ``host_taps``, ``mapping``, ``registers`` and ``handshakes``; the
first failing line of ``host_taps`` was::

   ERROR 7191700 ns: tap read 474 still pending 300.0 ns after its command, bound 272.9 ns

The other probes gave these first failing lines:

.. list-table::
   :header-rows: 1

   * - Delay in the copy
     - Runs failed
     - First failing line
   * - Bank request, 16 more core_clk registers after its synchronizer
     - ahb_reset
     - ``sample 394 (edge_number 13579, model sample 3): expected (182, 179),
       got (165, 193); configuration bank 11 was due 1493.7 ns before``
   * - Status request, 12 more hclk registers after its synchronizer
     - registers, overrun, handshakes
     - ``overrun interrupt: irq still 0 286.0 ns after the event, bound
       285.9 ns`` and ``OVERRUNS at the status bound after two overruns 2
       cycles apart: read 0x00000001, expected 0x00000002``
   * - Sticky clear, 32 core_clk registers after the bank capture
     - overflow, registers, overrun, handshakes
     - ``overrun interrupt after the clear: irq still 1 465.0 ns after the
       event, bound 464.7 ns``

The delayed bank fails only after the AHB reset, where a slot starts within
the 16 extra cycles. After most configuration writes the testbench stops the
traffic, and in mode A a bank 16 core cycles late misses its bound by less
than one cycle, in which no slot of the other runs started. A late bank is
seen only when a slot starts between its bound and its landing. In the same
way the model's landing deadline for a tap access shows only when a slot uses
the word between the deadline and the late access. That deadline was not seen
to fail on its own, and a tap access late by more than the margin of the
completion bound fails that bound first.

The worst cases of the handshakes are not all reached: no run issues a tap
command while the acknowledge of the previous one is still falling, and none
resets the AHB side during a bank transfer. The tap wait W is bounded only
while samples come at least one slot apart, and the testbench counts a whole
slot for it whenever samples run. The ERROR lines print picoseconds with an
ns label.

With the checks the twelve runs took 21.7 s of simulation in the sign-off's
bench check, against 20.5 s in the sign-off run before them, within the 40 s
that the check allows. Coverage is unchanged at 98.3% of lines and 97.9% of
branches.
