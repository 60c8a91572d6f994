DEUTZIA-PCC specification
=========================

DEUTZIA-PCC removes the terminal's own carrier from the received signal. The
terminal transmits and receives on one transponder frequency, so the received
samples carry an echo of the transmitted symbols after the satellite round
trip. The block keeps the transmitted symbols in a queue for the round-trip
delay, maps them to constellation points, interpolates them to the receive
sample instants with an adaptive 32-branch polyphase filter, rotates the result
by the transponder frequency offset and subtracts it from each received sample.
An LMS updater adapts the filter taps from the residual, and a timing tracker
keeps the filter branch and the symbol pointer aligned with the echo.

The block is one flat level, ``deutzia_pcc``, in the IHP SG13G2 process. It
holds ten SRAM macros and about 31,000 placed instances, and runs at 85 MHz
(mode A) or 38.4 MHz (mode B) on one layout, with full scan.

The interface as seen at the ports and registers is specified in
:doc:`interface`. This document is the design: units, schedule, number formats,
memories, clocks, floorplan, clock tree, power grid and scan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Module
     - Clock
     - Function
   * - ``deutzia_pcc``
     - all
     - Top level: ports, clock and reset structure, unit wiring
   * - ``pcc_clock_mux``
     - clk_a, clk_b
     - Glitch-free select of clk_a or clk_b, then the scan clock muxes that
       give core_clk and the AHB clock
   * - ``pcc_reset_sync``
     - each
     - Asynchronous assertion, synchronous release, scan bypass
   * - ``pcc_ahb_slave``
     - hclk
     - AHB-Lite slave, register file, interrupt
   * - ``pcc_config_cdc``
     - hclk, core_clk
     - Request and acknowledge transfer of the configuration bank, the status
       bank and host tap requests
   * - ``pcc_writer``
     - core_clk
     - Packs 16 symbols to a 64-bit word, writes the frame table
   * - ``pcc_frame_table``
     - core_clk
     - 64 entries in flip-flops: start symbol index (18 bits), MODCOD (5 bits)
       and a lost flag
   * - ``pcc_queue``
     - core_clk
     - Eight 2048x64 single-port macros, write priority, read capture
       register, 8:1 word select
   * - ``pcc_reader``
     - core_clk
     - Symbol pointer, prefetch, frame tracking, symbol window
   * - ``pcc_mapper``
     - core_clk
     - Constellation tables
   * - ``pcc_tracker``
     - core_clk
     - Timing detector, PI loop filter, phase accumulator, NCO phase
   * - ``pcc_estimator``
     - core_clk
     - Filter sequencer, MAC lanes, lane sum, rotator, estimate register
   * - ``pcc_mac_lane``
     - core_clk
     - One complex multiply-accumulate, tap 16+16 bits by symbol 10+10 bits
   * - ``pcc_canceller``
     - core_clk
     - Received-sample register, subtraction, saturation, cancelled-sample
       register, overrun and saturation detection
   * - ``pcc_updater``
     - core_clk
     - Residual back-rotation, 6-bit error, LMS lanes, tap clear
   * - ``pcc_tap_memory``
     - core_clk
     - Tap macros and the arbitration of their ports
   * - ``pcc_sram_*``, ``pcc_clock_gate``, ``pcc_sync``
     -
     - Wrappers for the macros, the clock-gate cell and two-flop synchronizers

``LANES`` in ``pcc_pkg`` sets the number of MAC lanes in the estimator and the
updater, 2 as planned or 1. Both values synthesize and pass the testbench at
their own sample spacing. The layout is built at one value, chosen at the first
synthesis (see `Size`_).

Number formats
--------------

All values are two's complement. A complex value has an I and a Q part of the
same width.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Scale
   * - Received sample ``rx``, cancelled sample ``out``
     - 12 + 12
     - full scale 2047
   * - Mapped symbol ``s``
     - 10 + 10
     - unit radius 256
   * - Tap ``w``
     - 16 + 16
     - a gain of one is 8192
   * - Filter sum ``F``
     - 14 + 14
     -
   * - Estimate ``est``
     - 12 + 12
     - as ``rx``
   * - Cosine and sine ``C``, ``S``
     - 12 each
     - 2047
   * - Error ``e6``
     - 6 + 6
     -
   * - Phase fraction, step
     - 24
     - one symbol is 2\ :sup:`24`
   * - NCO phase, frequency
     - 16
     - one turn is 2\ :sup:`16`

The following operators are used below. ``x >>> k`` is an arithmetic shift
right, which rounds toward minus infinity. ``rnd(x, k)`` is ``(x + 2^(k-1)) >>>
k`` for k > 0 and ``x`` for k = 0, which rounds to nearest with ties up.
``satN(x)`` limits x to the range of an N-bit signed value.

Sample processing
-----------------

Samples are numbered n = 0, 1, 2 ... from the last restart of the sample
pipeline (see `Restart and activation`_). Each accepted sample n has a phase,
made of an 18-bit symbol pointer ``p(n)`` and a 24-bit fraction ``f(n)``, and
an NCO phase ``theta(n)``. Its branch is ``b(n) = f(n)[23:19]``.

Estimate
~~~~~~~~

The estimate of sample n is computed before the sample arrives::

    A     = sum over k = 0..31 of  w[b(n)][k] * s[p(n) - k]        (complex)
    F     = sat14(A >>> 13)
    C, S  = COS[theta(n)[15:7]], SIN[theta(n)[15:7]]
    est_i = sat12((F_i*C - F_q*S) >>> 11)
    est_q = sat12((F_i*S + F_q*C) >>> 11)

``s[i]`` is the mapped symbol with queue index i, and ``w[b][k]`` is tap k of
branch b. ``COS[j] = round(2047 cos(2 pi j / 512))`` and ``SIN[j] = round(2047
sin(2 pi j / 512))`` for j = 0 to 511, rounded half away from zero. The table
is ``rtl/pcc_sine_table.sv``, which ``scripts/gen_sine_table.tcl`` writes. The
estimate is zero while the pipeline is not active.

Cancellation
~~~~~~~~~~~~

::

    out(n) = sat12(rx(n) - est(n))

The residual ``r(n)`` is ``out(n)``.

A cancelled sample in which ``sat12`` clips either component is a
saturation. The canceller stores the difference ``rx - est`` in 13 bits on the
edge after the one that samples ``rx_valid``, and flags a saturation from that
register while it holds a new difference (out of range exactly when its two
top bits differ). The status bank sets the sticky ``SATURATED`` status and
counts the saturation in ``SATURATIONS`` on the next edge, two core cycles
after the sampling edge, as it sets and counts an overrun. Overrun samples are
cancelled samples and count as well. A sample cancelled with a zero estimate
cannot clip.

Update
~~~~~~

When the pipeline is active, ``ADAPT`` is set, none of the symbols
``s[p(n) - 31]`` to ``s[p(n)]`` carries a freeze flag, and either ``SAT_HOLD``
(the copy applied in the slot of sample n) is clear or sample n did not clip
(release 2.1, section Revisions), sample n updates the 32 taps of branch
``b(n)``::

    C, S   = COS[theta(n)[15:7]], SIN[theta(n)[15:7]]
    u_i    = (r_i*C + r_q*S) >>> 11
    u_q    = (r_q*C - r_i*S) >>> 11
    e6     = sat6(rnd(u, ERR_SHIFT))                   (each part)
    for k = 0..31, with x = s[p(n) - k]:
        g_i = x_i*e6_i + x_q*e6_q
        g_q = x_i*e6_q - x_q*e6_i
        w[b(n)][k] = sat16(w[b(n)][k] + rnd(g, MU_SHIFT))   (each part)

The step is a rounding shift, because a truncating shift biases every tap by
half an LSB per update and stops deep cancellation.

Order of estimate and update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate of sample n+1 is computed after the update of sample n-1 and
before the update of sample n. As a sequential model, each accepted sample n
does in order: output ``out(n)``; compute ``est(n+1)``; update with sample n;
advance the tracker to ``p(n+2)``, ``f(n+2)``, ``theta(n+2)``.

Tracker
~~~~~~~

The detector is the Gardner form applied to the echo::

    d        = est(n+1) - est(n-1)                    (13 + 13 bits)
    e(n+1)   = r_i(n)*d_i + r_q(n)*d_q                (26 bits)
    I(n+1)   = sat32(I(n) + (e(n+1) >>> KI_SHIFT))
    c(n+1)   = (e(n+1) >>> KP_SHIFT) + (I(n+1) >>> 8)
    inc(n+1) = min(max(STEP + c(n+1), 0), 2^24 - 1)
    {carry, f(n+2)} = f(n+1) + inc(n+1)
    p(n+2)   = p(n+1) + carry
    theta(n+2) = theta(n+1) + NCO_FREQ                (mod 2^16)

The detector output of sample n+1 first moves the phase of sample n+2, one
sample later than it could in a sequential design, so that the phase of sample
n+1 is known when sample n arrives. ``e(n+1)`` is zero, and ``I`` holds, while
``TRACK`` is clear and unless sample n-1 is active (``est(n-1)`` is then a real
estimate). The increment is clamped so that the pointer advances by at most
one symbol for each sample.

Restart and activation
~~~~~~~~~~~~~~~~~~~~~~

The sample pipeline restarts when the first configuration bank after a core
reset arrives, and whenever a bank arrives whose ``DELAY`` differs from the one
in use. At a restart:

- ``p(0) = W - DELAY`` (mod 2\ :sup:`18`), where W is the number of symbols
  accepted since the core reset (mod 2\ :sup:`18`), counted over the rising
  edges up to and including the edge of the restart;
- ``f(0) = 0``, ``theta(0) = 0``, ``I = 0``, and the estimate history is zero;
- ``p(1) = p(0)``, ``f(1) = STEP``, ``theta(1) = NCO_FREQ``;
- the symbol window is reloaded, which takes at most 68 core cycles.

The restart happens at the first rising edge at which no slot is in progress,
after the bank has arrived. After a slot this is the edge ``SLOT`` edges after
the one that sampled the slot's sample, and a sample sampled on it is sample 0.
The sample accepted first after the restart is sample 0.

Sample n is active when all of the following hold, and every later sample is
active until the next restart:

- n is at least 3, so the window reload has finished before the slot of
  sample n-1 starts;
- the tap clear after the core reset has finished before the slot of sample
  n-1 starts (it ends at most 520 core cycles after the reset's release, 1,032
  with one lane);
- every symbol ``s[p(n) - 33]`` to ``s[p(n)]`` was written since the core
  reset. This holds once 2\ :sup:`18` symbols have been written since the
  reset, and before that when ``p(n) - 33`` is not below zero, with p counted
  without wrapping from the first symbol after the reset.

The estimate of sample n is computed in the slot of sample n-1, so these
conditions are judged when that slot starts. The first active sample is
called a. Samples before it give ``out(n) = rx(n)``, update nothing, and
advance the phase by ``STEP`` and the NCO by ``NCO_FREQ``. This keeps queue
words that were never written out of the filter, the taps and the tracker.
Samples offered before the first restart after a core reset are cancelled
with a zero estimate and are not numbered.

Overrun
~~~~~~~

The pipeline takes one sample for each slot of ``SLOT`` core cycles (34 with
two lanes, 66 with one). A sample whose ``rx_valid`` is sampled fewer than
``SLOT`` rising edges after that of the last accepted sample is an overrun. It
is cancelled with the estimate register as it stands at that edge (``est(n)``
or ``est(n+1)`` of the slot in progress), it updates nothing, it is not
numbered, and it sets the sticky ``OVERRUN`` status and counts in
``OVERRUNS``.

Symbols and frames
------------------

Writer and queue
~~~~~~~~~~~~~~~~

Each symbol accepted at the North port gets the next 18-bit queue index i,
starting from 0 at the core reset. The writer packs 16 symbols into a 64-bit
word, symbol ``i[3:0]`` in bits ``4*i[3:0] + 3`` down to ``4*i[3:0]``, and
writes the word to bank ``i[17:15]`` at address ``i[14:4]`` when its sixteenth
symbol arrives. The queue holds 262,144 symbols, which is 291 ms at 900 ksym/s.
A write has priority over a read of the same bank in the same cycle, and the
read is repeated in the next cycle.

A symbol index i is read as the symbol last written at that position. The
pointer must stay at least 48 symbols behind the writer, which ``DELAY`` of 64
or more gives when the symbol and sample rates match the step.

Frame table
~~~~~~~~~~~

A symbol with ``tx_sof`` set starts a frame. The writer stores the frame's
start index and MODCOD in the next entry of a 64-entry table. The reader maps
each symbol with the newest stored entry whose start is at or before it in
writer order. Entries from the frame of the newest symbol in the window up to
the newest stored entry are in use. Before the first restart after a core
reset, and while the window is older than every entry in order, every stored
entry is in use. The table covers at most 63 frames beyond the one being
read, so at the full delay frames must be at least 4,161 symbols long.

A start of frame that finds 64 entries in use is an overflow. The new entry is
not stored, the newest stored entry is marked lost, and the sticky
``FRAME_OVERFLOW`` status and its interrupt are set. Every symbol from the start
of the lost-marked entry up to the next stored start then maps to zero with
its freeze flag set. This keeps a frame from being mapped with another frame's
constellation. The lost frame freezes the updater for each update whose window
holds one of its symbols, and contributes nothing to the estimates.

At a restart the reader searches the table backwards from the newest entry,
four entries a cycle, for the frame of ``p(0) - 33``. An entry is in order
while it is valid and its age (W minus its start, modulo 2\ :sup:`18`) grows
along the search. Symbols older than every entry in order map to zero with
the freeze flag set. The search takes at most 20 cycles, and the reload then
maps one symbol a cycle, so the whole reload takes 43 to 57 cycles at the
normal sample spacing, within the 68 that activation allows. During a reload
the entries in use count from the frame of the oldest reloaded symbol.

Mapping
~~~~~~~

Symbols before the first start of frame after a core reset, symbols of frames
with a reserved MODCOD (0 and 24 to 31) and symbols of lost frames map to zero
and carry the freeze flag. Otherwise, with pos the symbol's position in its
frame (from 0) and v its 4-bit value:

.. list-table::
   :header-rows: 1

   * - Symbols
     - Constellation
     - Point
   * - pos < 90
     - pi/2-BPSK header
     - ``(1 - 2 v[0]) * (181, 181)`` for even pos, ``(1 - 2 v[0]) * (-181,
       181)`` for odd pos
   * - MODCOD 1 to 11
     - QPSK
     - ``(181 (1 - 2 v[1]), 181 (1 - 2 v[0]))``
   * - MODCOD 12 to 17
     - 8PSK
     - ``(R8[m], R8[(m + 6) mod 8])`` with m the angle index below
   * - MODCOD 18 to 23
     - 16APSK
     - outer ring or inner ring, below

8PSK: v[2:0] is the Gray code of the angle index m, so m is the value whose
``m ^ (m >> 1)`` equals v[2:0]. The point is at angle ``m * 45`` degrees with
radius 256: I and Q take the values of ``R8 = (256, 181, 0, -181, -256, -181,
0, 181)``.

16APSK: labels with ``v[3:2] = 3`` are on the inner ring at ``(+-a, +-a)``, with
the sign of I set by v[1] and of Q by v[0] (1 is negative), and a from the
MODCOD:

.. list-table::
   :header-rows: 1

   * - MODCOD
     - 18
     - 19
     - 20
     - 21
     - 22
     - 23
   * - Ring ratio
     - 3.15
     - 2.85
     - 2.75
     - 2.70
     - 2.60
     - 2.57
   * - a
     - 57
     - 64
     - 66
     - 67
     - 70
     - 70

a is ``round(256 / ratio * 0.7071)``. Labels 0 to 11 are on the outer ring of
radius 256, at angle ``(2 j + 1) * 15`` degrees for ring position j, with the
labels in ring order 0, 1, 3, 2, 6, 7, 5, 4, 8, 9, 11, 10 (label 0 at j = 0,
label 1 at j = 1, label 3 at j = 2 and so on), so that most neighbours differ
in one bit. I and Q are ``round(256 cos)`` and ``round(256 sin)`` of the angle,
which gives the magnitudes 247, 181 and 66.

Schedule
--------

Slot
~~~~

A slot starts at the rising edge that samples an accepted ``rx_valid``, cycle
0. With two lanes each tap macro holds the taps k with ``k mod 2`` equal to its
lane number, at address ``b * 16 + k / 2``. With one lane one 1024x32 macro
holds tap k at ``b * 32 + k``. Port A carries all tap reads and port B all tap
writes. A tap word is I in bits 15:0 and Q in bits 31:16.

.. list-table:: Slot with two lanes (one lane in brackets)
   :header-rows: 1

   * - Cycles
     - Port A
     - Port B
     - Other work
   * - 0
     - free
     -
     - sample n accepted or counted as an overrun
   * - 1 to 16 (1 to 32)
     - filter reads of branch b(n+1), word j in cycle j + 1
     -
     - subtract, saturate and output register in cycles 1 to 3
   * - 17 to 32 (33 to 64)
     - update reads of branch b(n), word j in cycle 17 + j
     -
     - back-rotation from cycle 3, 6-bit error from cycle 5
   * - 20 to 35 (36 to 67)
     -
     - update write-back of word j in cycle 20 + j
     -
   * - 23 (39)
     -
     -
     - estimate of sample n+1 registered
   * - 24 to 27
     -
     -
     - detector difference, product, integrator, increment
   * - 32 (64)
     -
     -
     - phase of sample n+2 committed, pointer advance
   * - 33 (65)
     - free
     -
     - slot idle, a configuration bank may be applied

Port B is free outside the write-back cycles, and port A in cycles 0 and 33
(0 and 65). In cycle 33 (65) port B writes back word 13 (29) of the branch
that the slot updates, and in cycle 0 word 14 (30) of the branch that the
slot before updated. A host read of that word in that cycle takes the
write-back data in place of a port A read. An overrun sample sampled in cycle k of a slot is cancelled with
``est(n)`` for k below 23 (39) and with ``est(n+1)`` from cycle 23 (39) on.

Throughput
~~~~~~~~~~

With two lanes port A is busy for 32 cycles of each slot, and two cycles are
left for turnaround and host reads, so the slot is 34 cycles and the block takes
one sample every 34 core cycles (2.5 Msample/s, 1.25 Msym/s at 2 samples per
symbol, against the 900 ksym/s of mode A). With one lane the slot is 66 cycles,
which gives 640 ksym/s at 85 MHz and 290 ksym/s at 38.4 MHz.

Sample latency
~~~~~~~~~~~~~~

The estimate of sample n is in its register before sample n arrives, so the
sample path is the port register, the difference register, the saturation
register and the output register. ``cancel_valid`` rises three core cycles after the edge that
samples ``rx_valid``, against a budget of five.

Tap read after write
~~~~~~~~~~~~~~~~~~~~

At full rate the filter of sample n+2 reads branch b(n+2) in the next slot,
and b(n+2) can equal b(n). The update reads word j in cycle 17 + j and the next
filter reads it in cycle 34 + 1 + j, so the read-modify-write may take at most
35 + j - (17 + j) - 1 = 17 cycles from read to write (33 with one lane, where
the update reads in cycle 33 + j and the next filter in cycle 67 + j). The
write-back comes three cycles after the read, which leaves 14 cycles of
margin. The tap memory holds an assertion that no filter or update read
addresses a word whose write-back is pending, and one that write-backs keep
their order.

Tracker look-ahead
~~~~~~~~~~~~~~~~~~

``est(n+1)`` is registered in cycle 23 of slot n, and the phase of sample n+2
must be committed by cycle 32, before the filter of slot n+1 starts reading
branch b(n+2). That leaves nine cycles for the detector difference and
product, the integrator, the increment and the accumulator, which take four
pipeline stages (cycles 24 to 27). The look-ahead margin is therefore five
cycles.

Host tap access
~~~~~~~~~~~~~~~

Host tap reads use free port A cycles and host tap writes free port B cycles.
A host write is held while the filter or the updater is reading the same word
or its write-back is pending, so it lands wholly before or after an update.
A host read is held only while port A is busy. A read of a word whose
write-back is still to come returns the word as it was before the update,
which is an access wholly before it. Where port B writes the word back in the
cycle of the read, the read takes the write-back data and leaves port A idle,
which is an access wholly after the update. At full rate this is word 13 (29
with one lane) in cycle 33 (65) and word 14 (30) in cycle 0. Every
word can therefore be read in both free port A cycles of a slot. The tap
memory asserts that ports A and B never address one word in the same cycle.

After every core reset the updater writes zero to every tap word through port
B, which takes 512 cycles (1,024 with one lane). Host tap accesses wait until
the clear has finished.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_queue.u_bank[0..7]``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - Symbol queue, 16 symbols a word
   * - ``u_taps.u_lane[0..1]``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Taps, two lanes
   * - ``u_taps.u_lane[0]``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - Taps, one lane

BIST inputs are tied inactive, ``A_DLY`` and ``B_DLY`` are tied to 1 as the
macro documentation requires, and write masks are all ones. Every macro output
is captured in a register at the macro's pin edge before any logic, because
the 2048x64 read takes 9.0 ns of the 11.76 ns period at the slow corner and
the 512x32 reads take 6.6 ns on either port. Data inputs need about 1.05 ns of
hold at the slow corner, which hold buffers provide.

Memory test
-----------

The memory test of :doc:`interface` (section Memory test) runs in
``pcc_memory_test`` on core_clk. It drives each macro through its
functional ports and compares at the functional capture registers, so it
covers the drive registers, their wires and hold buffers, the macros'
functional input receivers, the array and the output path. The BIST pins of
the macros stay tied as in release 3.0.

Test access
~~~~~~~~~~~

A test select sits on the D side of the drive registers at each macro's pin
edge. It is the STARTED flag, a register that C0 sets and only the core
reset clears, so from C0 + 1 on no functional access reaches a macro.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers behind the select
     - Test operation
   * - ``u_queue``
     - per bank: enable, write, read, address; shared write data
     - enable with write or read of the bank under test, the address, and
       the two-bit pattern repeated 32 times
   * - ``u_taps``
     - port A read enables and read address; port B write enables, write
       address and write data
     - a read on port A or a write on port B of the lane under test, never
       both in one cycle, and the pattern repeated 16 times

The register-to-pin paths are unchanged. The select and the operation are
timed with the datapath's paths into the drive registers, one cycle from
the sequencer's registers.

Sequencer
~~~~~~~~~

The sequencer holds the macro number, the pass, the element, the address
and the operation within an address, and steps them once a cycle while
RUNNING. Each operation leaves it as a macro number, read and write flags,
an address and a two-bit pattern: ``00`` or ``11`` on the solid background,
``10`` or ``01`` on the checkerboard, chosen by the element and the address's
lowest bit. The pattern is repeated to the word width at the macros, so no
second wide bus crosses the die.

The sequencer delays each read's macro number, address and pattern by the
access: the drive registers take the read on edge E, the macro on E + 1,
the capture register on E + 2.

Compare
~~~~~~~

Each macro's compare sits beside its capture register. On E + 3 it
registers the XOR of the capture register and the expected word, reduced
to a fail bit and the lowest failing bit index (6 bits for the queue, 5 for
the taps), when the delayed macro number names it. Only those bits return
to the sequencer, which on E + 4 sets FAILED and, on the test's first
failing read, MEMORY_FAILURE with the read's address from its own delay
line.

Clocking, scan and power
~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer's registers and the compare registers sit behind clock gates
that are enabled only while RUNNING, or while a read of their macro is in
the compare, so the function does not clock them. STARTED, RUNNING and DONE
are on the free clock. Every new register is a scan flip-flop in the eight
chains, and each gate's test enable is ``scan_en``.

One macro at a time is tested. A 2048x64 access takes about 155 pJ at the
typical corner (its Liberty), so a queue macro accessed in every cycle draws
about 13 mW at 85 MHz, against over 100 mW for eight at once. The
integration notes give the measured test power.

Crossings
~~~~~~~~~

The start crosses from hclk with the configuration bank transfer, as the
W1C clears do: the bank's held words gain a start flag and the mask, and
the core takes them on the edge that captures the bank. The result crosses
back as members of the status bank, which is sent whenever it changes. No
new synchronizer is added. The hclk side keeps a flag, set by a START write
and cleared by either reset, that makes host tap accesses answer ERROR until
the status that carries STARTED arrives.

Clocks and resets
-----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Use
   * - clk_a
     - port
     - 11.764
     - mode A core clock, 85 MHz
   * - clk_b
     - port
     - 26.041
     - mode B core clock, 38.4 MHz from the TCXO
   * - core_clk
     - clock mux output
     - as the selected clock
     - datapath, SRAMs
   * - hclk
     - port
     - 20.0
     - AHB slave and register file
   * - scan_clk
     - port
     - 40.0
     - shift, onto both trees

clk_a, clk_b and hclk are asynchronous to each other.

Clock mux
~~~~~~~~~

The select is ``CLOCK_SELECT.SELECT`` in the hclk domain. Each side of the mux
has two flip-flops on the falling edge of its own clock. The A side enables
when the select asks for clk_a and the B side's second flip-flop is clear, and
the B side likewise, so one side is disabled before the other is enabled. Each
side's clock is gated by its enable in a NAND2 cell, the two gated clocks are
joined in a third, and the scan select is two more NAND2 stages, so core_clk
leaves the mux through four NAND2 cells of one kind. The enables change only
while their clock is low. Each enable passes a latch that is open while its
clock is low, so the gate never sees its enable change during a high phase.
A core reset clears each side's first flip-flop at once, but the enable itself
only at the first falling edge of its own clock after that, so an enable never
falls while its latch closes on a rising edge. An enable cleared asynchronously within the
latch's own delay before a rising edge (about 0.13 ns at the slow corner)
would pass the start of that phase and then cut it. clk_a may be stopped when
the reset comes, so the A side's enable is also cleared asynchronously by a
copy of the B side's reset taken through two flip-flops on the rising edge of
clk_b. That copy falls at least one clk_b cycle (26.04 ns) after the reset is
asserted, when a running clk_a has already cleared the enable, and rises two
clk_b edges after the B side's reset is released, when the A side's first
flip-flop is still clear, because the select reads clk_b until the B side has
started. clk_a must be stopped low for this, since the A latch holds its
enable while clk_a is high. A switch takes two falling edges of the old clock and
then two of the new one: at most 2 x 26.04 + 2 x 11.76 = 75.6 ns, within the
104 ns of four clk_b cycles. Only whole phases of either clock reach core_clk.

The phases of clk_a are 5.882 ns, which leaves 2 ps for the duty-cycle
distortion of the mux against the 5.88 ns rule. Every edge passes the four
NAND2 stages alternately rising and falling, so their rise and fall delays
cancel only where the stages see matched slews and loads. The floorplan script
therefore places the mux as one locked group in the rows above the clk_a and
clk_b pins, with the trunk's lead buffer and the core_clk_out buffer beside
the last stage as its only loads (see `Floorplan`_). The flip-flops of each
side hang behind one side buffer, so that each clock pin drives only its gate,
its latch and that buffer. Once the clock tree is built, a flow step times
every stage at the slow, typical and fast corners and picks each stage's size
(nand2_1 or nand2_2) and input pin order, and the sizes of the lead and side
buffers, for the smallest difference of falling and rising delay from clk_a
and from clk_b, with a bound of 2 ps. After routing the block is extracted and
the choice is made again on the extracted wires, and the nets of any changed
cell are routed again, for up to three rounds.

The phase is measured at the mux output, pin Y of
``u_clock_mux.u_core_select.u_cell``, which is the root of the core tree. The
clock edge starts at the input of the sg13g2_buf_2 driver that the port model
places at clk_a and clk_b, so the driver's own difference of rise and fall
delay is counted. The clock switch test checks the phases there on the final
netlist, with delays annotated from the extracted layout at each corner, and
the duty report gives the falling minus rising delay by static timing.
core_clk_out passes the buffers of the forwarded clock after the mux, and is
held to a duty cycle of 49.5 to 50.5 % instead (phases of at least 5.823 ns
in mode A).

The shortest phase at the mux output at the slow corner is 5.880 ns in the
clock switch test, which equals the rule, so the margin must be read from the
measurement itself. The test prints phases rounded to 1 ps and passes them at
5.880 or more. Static timing of the same netlist and SPEF, which rounds
nothing, gives a falling minus rising delay of 1.36 ps from clk_a and so a
phase of 5.8806 ns, 0.6 ps above the rule. The simulator runs at 10 fs, but
the SDF file holds each arc to 0.1 ps, and the eight arcs that one phase
passes can move it by up to 0.4 ps. Both figures rest on the flow's own
extraction of the mux nets and on the Liberty tables of the NAND2 cells, whose
error is larger than 0.6 ps. The rule is therefore met on the models, with
less margin than their accuracy, and no measurement here can show it for
silicon. The ECO revision changes none of this: it adds no cell to the mux
group, routes none of its nets again and loads none of its outputs, and the
figures on its layout equal those of release 1.1.

``BUSY`` is set by a select write that changes the select, and cleared when
the new side's second flip-flop has been synchronized to hclk. A select write
while ``BUSY`` is set gets an error response, because a reversal during a
switch could enable both sides. ``SELECT`` and ``BUSY`` are reset by
core_rst_n only, synchronized to hclk: ``SELECT`` to clk_b, because the TCXO
always runs, and ``BUSY`` to 1, cleared when the B side's second flip-flop
has been synchronized, so a select write just after a core reset cannot meet a
B side that is still starting. A reset of hclk alone leaves the select, busy
and core_clk untouched. The old clock must run until the switch has
completed. After core_rst_n falls, each side is disabled at the first falling
edge of its clock after the reset has cleared the side's first flip-flop (one
or two falling edges), so core_clk stops low after a whole phase, and it starts
again on clk_b two falling edges after the B side's reset synchronizer
releases. With clk_a stopped low in mode A, the A side is disabled one to two
clk_b cycles after core_rst_n falls, and the block then starts on clk_b as
after any core reset. core_rst_n must stay low for at least two clk_b cycles
(52.1 ns).

In shift mode ``scan_mode`` selects scan_clk in two muxes after the
glitch-free mux, one for core_clk and one for the AHB clock. The flip-flops of
the glitch-free mux are left out of the scan chains: they are clocked by the
falling edges of clk_a and clk_b, which are not scan clocks, and they only
select a clock that shift does not use.

``core_clk_out`` forwards core_clk, taken at the root of the core tree
through one buffer, so that the West and North neighbours launch and capture
the sample and symbol ports with the clock that the block uses, also across a
clock switch or a core reset.

Resets
~~~~~~

core_rst_n resets the core_clk domain and both sides of the clock mux, each
through its own synchronizer. hresetn resets the hclk domain. Both are active
low, asserted asynchronously and released synchronously after two rising edges
of their clock. In scan mode the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core_rst_n alone
     - Writer, queue index, frame table, reader, tracker, estimator, updater,
       canceller and status cleared; taps cleared through port B; clock select
       to clk_b, busy set; the configuration bank is sent again from the
       registers, which keep their values
   * - hresetn alone
     - Register file to its reset values, AHB slave idle, and the reset values
       sent to the core as a new bank (a restart if ``DELAY`` changes); the
       clock select and core_clk are untouched
   * - both
     - as both rows

While a domain is in reset its ports accept nothing: ``rx_valid`` and
``tx_valid`` are ignored, ``cancel_valid`` is low, and AHB transfers are
ignored with ``hreadyout`` high and an OKAY response. Core-state registers
answer with an error response while the core is in reset and until the core
has acknowledged the first bank after either reset (see :doc:`interface`).

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

``CONTROL``, ``DELAY``, ``STEP``, ``NCO_FREQ`` and ``GAINS`` form one bank. A
write to any of them marks the bank for sending. The bank crosses to core_clk
by a four-phase request and acknowledge handshake with two-flop synchronizers,
holding the data stable while the request is up. The core applies a bank at
the first rising edge at which no slot is in progress, so a slot never mixes
two banks. After either reset the hclk side sends the bank again once both
domains are out of reset. The status bank crosses the other way in the same
manner, sent whenever it changes.

Clock gating
~~~~~~~~~~~~

A register group that loads in only one cycle of a slot, or only on a bus
write or a transfer, runs on its own gated clock. Each gate is an
``sg13g2_slgcp_1`` behind ``pcc_clock_gate``, whose enable is exactly the
condition under which the group loads, and whose test enable is ``scan_en``,
so every gated register still shifts. A group keeps its reset, and its valid
or pulse flags stay on the free clock. The frame table, the queue and the
reader have had gates since release 1.0. Release 3.0 adds the gates below,
because their registers drew most of the clock power of release 2.1 while
loading once a slot or less (run record r21).

.. list-table::
   :header-rows: 1
   :widths: 16 14 46 24

   * - Unit
     - Clock
     - Groups (enable)
     - Registers
   * - ``u_cdc``
     - hclk
     - held bank and clears (bank transfer starts), status copy (status
       request synchronized), tap request words (tap command), tap result
       (tap read completes)
     - 194
   * - ``u_cdc``
     - core_clk
     - held bank (bank captured), applied bank (bank applied between
       slots), overrun and saturation counts (event while below all ones),
       status words (status transfer starts), tap read data (tap read done)
     - 257
   * - ``u_ahb``
     - hclk
     - register file (data phase of a write)
     - 124
   * - ``u_tracker``
     - core_clk
     - history, difference, detector, loop filter (also on restart),
       increment, phase (also on restart), each in its own slot cycle
     - 228
   * - ``u_estimator``
     - core_clk
     - filter sum, angle, rotator, estimate (also on restart), each in its
       own slot cycle
     - 106
   * - ``u_canceller``
     - core_clk
     - difference, saturated, output and residual words, each on its
       stage's valid flag
     - 98

The gates add to the core and AHB trees as sinks, and the tree builder
balances the registers behind them with the rest.

Floorplan
---------

Outline
~~~~~~~

The outline comes from the instance area at a starting utilization of 56%.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm\ :sup:`2`)
   * - Eight 2048x64 macros, 784.48 x 626.7 um
     - 3.933
   * - Two 512x32 two-port macros, 685.49 x 219.77 um
     - 0.301
   * - Standard cells, estimate: 5,500 scan flip-flops at 63.5 um\ :sup:`2`
       and 25,500 other cells at 12 um\ :sup:`2`
     - 0.655
   * - Total instance area
     - 4.889
   * - Core at 56%
     - 8.73

The core is 3,300 x 2,660 um (8.78 mm\ :sup:`2`, aspect 1.24), and the die
adds a margin of 20 um on each side for the power ring. The outline is fixed
at RTL freeze, from the first synthesis with scan.

Placement
~~~~~~~~~

The queue forms two strips of four macros along the north and south edges.
All pins of a 2048x64 macro are on one long edge (Metal2), so the north strip
is placed R0 with its pins facing down and the south strip MX with its pins
facing up, and both pin edges face the channel of about 1,400 um between
them. Each strip keeps a band of at least 100 um along its pin edge for the
capture and drive registers, and a gap of about 80 um near its middle for the
North symbol ports and the South ports. The tap macros sit at the west end of
the channel with their pin edges facing the lane band between them. The
estimator, updater and canceller are placed in that band, next to the West
ports. The reader and the queue select lie at the centre of the channel, the
writer and frame table below the north gap, and the AHB slave and clock mux
above the south gap.

The clock mux is placed by script as one locked group in the six lowest rows
of the south gap, centred on the clk_a and clk_b pins. The first row holds the
five NAND2 stages in signal order, each in a slot as wide as a nand2_2, then
the slot of the trunk's lead buffer, the core_clk_out buffer and the scan
NAND2. The rows above hold each side's latch, side buffer and inverter, and its
flip-flops (four on clk_a, six on clk_b with the two that take the B side's
reset to the A side, which lie in the sixth row because the fifth holds the
trunk's root buffer), with clk_a's cells to the west and clk_b's to the east.
Every stage of the mux therefore drives the same wires and loads in every
layout. A blockage keeps the rest of the lead buffer's slot free until the
balance on the routed block, so that a larger lead buffer always fits.

Signals route on Metal2 to Metal5. Over the macros only Metal5 is free.

Clock tree
----------

One tree is rooted at the core_clk root pin, the output of the scan clock mux.
The mux sits at the south of the channel centre, so that clk_a and clk_b reach
it over equal wires from adjacent South pins. Insertion from either clock port
through the mux to every register and macro clock pin is at most 3.0 ns and
skew at most 0.6 ns, in both functional modes. Macro clock pins are balanced
with the registers, with no planned lead. Leaf clusters hold at most 8 sinks
because of the library's fanout limit.

The farthest sinks, the capture registers of the corner north macros, lie
about 3.6 mm of Manhattan distance from the clock pins, which a stock tree
covers in about 3.5 ns. The clock-tree script therefore builds a trunk: strong
buffers about 700 um apart on Metal4 up through the south gap and on Metal5
along the channel, ending at tap points, and the tree builder works only below
the taps.

.. list-table:: Insertion budget, slow corner
   :header-rows: 1

   * - Segment
     - Delay (ns)
   * - Clock pin to mux input, about 25 um
     - 0.15
   * - Glitch-free mux and scan mux
     - 0.35
   * - Trunk, four segments of about 700 um
     - 0.90
   * - Tree below a tap, three levels
     - 0.80
   * - Margin
     - 0.80
   * - Total
     - 3.00

Sizes and margins on the final layout
-------------------------------------

The main sizes and margins of this specification are derived in the sections
above. The table sets each beside the figure measured on the final database
of release 2.0 (commit 628a66c, run record r17: the sign-off run, the clock
report at the slow corner in mode A, and the floorplan check).

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Item
     - Derivation
     - Final layout
   * - Outline
     - 4.889 mm\ :sup:`2` of instances at 56% gives 8.73 mm\ :sup:`2`; core
       3,300 x 2,660 um
     - 56.6% at the start of placement with the spares, 722,559 um\ :sup:`2`
       of cells and 4,234,369 um\ :sup:`2` of macros
   * - Channel between the queue strips
     - core height less two 626.7 um strips, about 1,400 um
     - 1,399.4 um
   * - Lane band between the tap macros
     - 360 um, centred on the channel
     - 362.4 um
   * - Port gaps in the strips
     - 80 um, 60 um free inside the 10 um halos
     - 80 um
   * - Clock pin to mux output
     - 0.15 + 0.35 ns
     - 0.33 ns
   * - Trunk to the taps
     - 0.90 ns
     - 0.84 to 1.36 ns, the later taps with delay buffers
   * - Trees below the taps
     - 0.80 ns
     - 0.7 to 1.2 ns (the mean register arrival less each tap's arrival)
   * - Insertion and its margin
     - 3.0 ns with 0.80 ns of margin
     - 2.24 to 2.44 ns, 0.56 ns left
   * - Skew
     - 0.6 ns
     - 0.20 ns (0.09 ns at fast)
   * - Received to cancelled latency
     - 3 registers after the sampling edge, budget 5 cycles
     - 3 cycles in every testbench run
   * - Tap read to write-back
     - at most 17 cycles for the update to land before the next filter read
       (68 cycles between reads of one branch at two samples' distance)
     - 3 cycles, held by the tap memory's assertion in every run
   * - Static IR drop
     - 3% per rail for block and chip together
     - 0.044% (VDD) and 0.048% (VSS) in the block

Power grid
----------

The grid has Metal1 rails along the rows, horizontal Metal5 stripes that cross
the macros' Metal4 supply pins (VDD!, VDDARRAY! and VSS!), and vertical
TopMetal1 straps, which are the block's supply pins. TopMetal2 stays empty for
the chip. Static IR drop is at most 3% on each rail.

Scan
----

Full scan with eight chains: chains 0 to 6 hold core_clk registers and chain 7
the hclk registers, so no chain mixes trees and no lockup latch is needed.
Flip-flops are replaced by scan flip-flops after the floorplan and stitched by
location after global placement. No chain ends on a synchronizer's first
stage. Clock gates are sg13g2_slgcp_1 behind ``pcc_clock_gate``, with
``scan_en`` on the test enable. ``scan_en`` gets a buffer tree.

Spare cells
-----------

Release 2.0 carries spare cells, so that a later fix can be made in the metal
and via layers alone, with every base layer kept. Such a change can only
rewire cells that are already placed: it can neither add a cell nor resize
one. The spares are therefore planned here, placed in clusters before the
main placement, clocked and reset like the logic around them, and listed in
a spare map for the change to read.

Mix
~~~

The mix follows the cells that the ECO of release 1.2 (run record r15) added,
counted by function, and the fixes that a metal-only change is expected to
make: a decode term, a polarity, a reset value and one more register bit.
That ECO was larger than such a fix, since it added a 16-bit count and its
copy.

.. list-table:: Cells of the release 1.2 ECO by function
   :header-rows: 1

   * - Function
     - Cells
     - Count
   * - AND-OR and OR-AND
     - a22oi, a221oi, a21oi, o21ai, a21o
     - 125
   * - Inverters
     - inv
     - 55
   * - NAND and NOR
     - nand2 to nand4, nor2 to nor4, with inverted inputs
     - 83
   * - XOR and XNOR
     - xor2, xnor2
     - 33
   * - AND and OR
     - and2, and4, or2
     - 10
   * - Buffers (fanout and tree leaves)
     - buf_2, buf_4, buf_8
     - 48
   * - Scan flip-flops
     - sdfrbpq_1
     - 54

A decode term takes a NAND, a NOR or an AND-OR gate, a polarity an inverter or
an XOR, and one more register bit a flip-flop with a load mux and a term in
the read mux. An OR-AND term is made of a NOR and a NAND. Because a
metal-only change can size nothing, every function comes in two drive
strengths where the library has two, with buffers beside them for a longer
detour. The library has xor2 and a22oi in one strength only.

.. list-table:: One cluster
   :header-rows: 1
   :widths: 30 10 60

   * - Cells
     - Count
     - Use
   * - inv_1, inv_4
     - 2
     - polarity, a reset value of one, drive
   * - buf_2, buf_4
     - 2
     - a longer detour or more loads
   * - nand2_1, nand2_2, nor2_1, nor2_2
     - 4
     - decode terms, OR-AND terms
   * - a21oi_1, a21oi_2
     - 2
     - a decode term with an enable
   * - mux2_1, mux2_2
     - 2
     - the load mux of a new register bit, a select
   * - xor2_1
     - 1
     - a polarity under control, one bit of a compare
   * - a22oi_1
     - 1
     - a term of a read mux
   * - tielo
     - 4
     - holds every data input low, at most eight loads each
   * - scan flip-flops
     - 2
     - new register bits, on the clocks and resets below

A cluster holds 20 cells, about 320 um\ :sup:`2`. Its two flip-flops follow
the registers near it:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Cluster
     - Flip-flops
   * - The two of the crossing (``u_cdc``)
     - one sdfrbpq_1 on core_clk and one on hclk, the first on the reset of
       the bank side (``u_cdc.bank_send``), the second on the reset of the
       handshake (``u_cdc.bank_request``)
   * - Both trees with registers within 400 um
     - one sdfrbpq_1 on core_clk and one on hclk with the bus reset, as
       ``u_ahb.irq_enable``
   * - Only hclk registers within 400 um
     - sdfrbpq_1 and sdfrbpq_2 on hclk with the bus reset
   * - Elsewhere
     - sdfrbpq_1 and sdfrbpq_2 on core_clk with the core reset

A reset value of one is made from a reset-to-zero flip-flop with an inverter
on its D and one on its Q, which takes both inverters of a cluster. The
library's sdfbbp_1 has a set pin as well, but a second reset net would then
have to reach it. No spare can serve the clock mux: its group, its nets and
their loads are held equal for the duty bound (section Clock mux), so a fix
there needs a change of the base layers.

A new bit of the configuration bank needs more than a cluster holds. Its bus
register runs on hclk with the bus reset, its held copy on hclk with the
bank-side reset and its two core copies on core_clk with the core reset, and
each of the four takes a load mux. The first cluster of the bus slave and the
first of the crossing therefore hold a bank-bit kit besides the mix:

.. list-table:: Bank-bit kit
   :header-rows: 1
   :widths: 44 10 46

   * - Cells
     - Count
     - Use
   * - sdfrbpq_1 on hclk, bus reset (as ``u_ahb.irq_enable``)
     - 1
     - the bus register
   * - sdfrbpq_1 on hclk, bank-side reset (as ``u_cdc.bank_send``)
     - 2
     - the held copy, and one more
   * - sdfrbpq_1 on hclk, handshake reset (as ``u_cdc.bank_request``)
     - 2
     - a change to the handshake
   * - sdfrbpq_1 on core_clk, core reset
     - 2
     - the two core copies
   * - mux2_1
     - 4
     - the load muxes
   * - tielo
     - 3
     - hold the 19 data inputs of the kit low

Each kit thus holds the four flip-flops of a bank bit on its three resets
and at least two hclk flip-flops each on the bank-side and the handshake
reset. A kit is 14 cells, about 540 um\ :sup:`2`. Its cells are named
``spare_<cluster>_kit_...``, so that the usual mix of its cluster can still be
counted apart.

Reach
~~~~~

A fix that puts a spare gate into a path adds the detour to the spare and
back. Distance *d* is measured in 40 um steps from bin to bin that go round
the macros and their halos, since wires over a macro only have Metal5. With
the spare at *d* from the path, routed on Metal2 and Metal3 (0.17 fF and 2.5
ohm per um), the delay added at the slow corner is at most

::

   Delta(d) = 0.04 + 3.96e-3 d ns

with *d* in um, for d from 200 to 500 um. It is fitted to the Liberty tables
of the worst common driver, an o21ai_1 (10.8 ps/fF on its rising output, so
1.84 ps/um of added wire), which drives the spare's input with a slew of up
to 1.4 ns. The spare is a nand2_2 (3.7 ps/fF), which drives the wire back to
the sink. The fit holds the wire's own RC both ways and the sink's delay from
the slower slew. At 440 um it gives 1.78 ns. A nand2_1 driver gives 1.52 ns
at 500 um.

The reach comes from the margin of the likeliest paths. The tightest known
figure is the haddr path into ``u_ahb.read_phase`` in func_B, which arrived
at 18.65 ns at slow in run record r15, +2.35 ns of slack with the ECO's
gates unsized. The reach *R* is set to 440 um, where the detour takes
Delta(440) = 1.78 ns, and the remaining 0.57 ns is left to the fix's own logic
(two gate levels at slow). Every standard cell must lie within 440 um of a
cluster that holds the whole mix, measured on the routed layout. Every
register of the likeliest units (``u_ahb``, ``u_cdc``, ``u_canceller`` and
``u_tracker``) must also have setup slack at slow, in func_A and func_B, of
at least Delta of its distance to the nearest cluster, so that a fix behind
the weakest driver still fits there. The clusters are planned at 400 um on
the first global placement, a step less, because cells move and buffers are
added before routing.

A new wire of several hundred um on a gate input can break the antenna rule,
and a metal-only change can add no diode. Such a wire must climb to the
highest free metal next to the gate that it feeds, which the router's
antenna repair also does.

Count and places
~~~~~~~~~~~~~~~~

The clusters are placed by the stitch hook of the placement, on the first
global placement, before the scan stitch:

#. Each of ``u_ahb``, ``u_cdc``, ``u_canceller`` and ``u_tracker`` gets two
   clusters, at the centres of the two halves of its registers, split along
   the longer side. These are the bus slave, the crossing and status bank,
   the canceller and the tracker's loop controls, where a change is
   likeliest, so the clusters are densest there.
#. The rest of the core is covered one cluster at a time: each next cluster
   goes to the free point of a 40 um grid (and of the middle line of each
   port gap) that brings the most cells and free sites within 400 um, until
   no free point brings more. Free sites count as well as cells, because
   repair and the clock tree later add buffers where no cell stood.

A cluster's centre keeps 25 um from the macros with their halos, from the
capture bands of 110 um along each queue strip's pin edge, from the tap buses
along the tap macros' pin edges (60 um each) and from the clock mux group,
whose wires these areas keep. The lane band between the tap buses may hold
clusters, since the estimator, updater and canceller lie there. A cluster's
20 cells stand side by side in four rows of about 22 um, so that a cluster
fits a port gap, and are locked. A cluster with a kit keeps that width and
takes seven more rows for the kit, one flip-flop to a row with a mux or a tie
cell beside it. Its 34 cells then stand in eleven rows, 41.6 um high, which
still lie within the 25 um that the centre keeps from every keep-out area.
Run record r17 gives the clusters, the count and the share of the standard
cells, which is planned at 1 to 2%.

Spare gates and tie cells carry dont_touch, so that repair neither sizes nor
removes them, and their outputs stay unconnected. The spare flip-flops are
made as scan flip-flops before the stitch, on the clock, reset and scan-enable
nets of their reference register (table above). The stitch puts them on their
domain's chains, the reset and scan-enable trees take them in when they are
built, and the tree builder gives each a leaf of its own clock tree, so that
they are balanced, counted in skew and insertion and can be used without a
new clock buffer. dont_touch is left off the flip-flops, because the tree
builder refuses a sink that carries it. Their D pins are tied low.

Output keep-outs
~~~~~~~~~~~~~~~~

An unconnected output leaves the router free to run other nets over it, and a
metal-only change that routes with every other wire held may then find no way
onto the pin. When the stitch hook places a cluster, it therefore puts a
routing obstruction on Metal2 over every Metal1 shape of every spare gate
output. Each shape is grown by 0.145 um along the Metal2 track, half the long
side of a via1 pad, so that a via on any part of the pin lands inside. Nothing
is added across the track, because the inputs of the small cells lie on the
next tracks and must still reach their tie nets. Grown across by 0.05 um, the
keep-out leaves input A of nand2_2 no via1 pad that keeps the 0.21 um Metal2
spacing from it, and grown by 0.1 um it does the same to inputs of nand2_1 and
a22oi_1. The router keeps that spacing from a keep-out as well, so a via pad
on the pin has room on both sides.

Metal1 carries no routed wire, because the lowest routing layer is Metal2,
so Metal1 needs no keep-out. A flip-flop output carries its scan chain and a
tie output its tie net, and a change connects to those nets' own wires, so
neither has a keep-out. The keep-outs stay in the database to the final
stage. The stock final stage deletes every routing obstruction before it
writes the DEF, so the DEF is written again from the final database and holds
them as blockages. The GDS does not show them. A metal-only change must
delete the keep-out over each output that it uses before it routes that
output, and leaves the others in place.

Spare map
~~~~~~~~~

``make spare-map`` writes the table of every spare from the routed layout:
cluster, instance, cell, place, the net on each input (a tie net), and for a
flip-flop its clock leaf, its reset net with the root of that tree, and its
chain neighbours. It also checks the reach, the kits, the access to every
unconnected output and the slack rule above:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Passes when
   * - spare-reach
     - every standard cell lies within 440 um of a cluster
   * - spare-share
     - the spares are 1 to 2% of the standard cells
   * - spare-inputs
     - every data input is on a tie net and every gate output is unloaded
   * - spare-clock-leaves
     - every spare flip-flop hangs on a clock tree buffer
   * - spare-kits
     - exactly two clusters hold a kit, one of them a cluster of the bus slave
       and the other a cluster of the crossing, and each kit holds the cells
       of the table in section Mix
   * - spare-output-access
     - no other net's wire or via on Metal1 or Metal2 overlaps an unconnected
       spare output, taken as its Metal1 shapes grown by 0.145 um along
       Metal2, and every such output lies under a Metal2 keep-out or has a
       Metal2 track over it with no other net's Metal2 within 0.31 um (half
       the wire width and the spacing) along the pin
   * - spare-margin-func_A, spare-margin-func_B
     - every register of the likeliest units has at least the detour's delay
       of setup slack

For spare-kits the domain of a flip-flop is found by tracing its clock and
reset nets to their roots and comparing them with those of the reference
registers, and the clusters of a unit are those nearest to the centres of the
two halves of its registers. ``make spare-map-bad`` lays a Metal2 wire of a
nearby signal net over the first unconnected spare mux output in a copy of
the routed DEF, and passes only if spare-output-access fails on that output
alone. The floorplan check counts the clusters, the cells of each against the
mix, the kits (spare-kits, as above), the share of the standard cells and the
keep-out areas.

After release 2.1
~~~~~~~~~~~~~~~~~

Release 2.1 used 17 spares in clusters 0, 2, 3 and 7 (section Revisions).
``make spare-map CHECK=eco`` on its layout finds exactly those untied and
loaded, and measures the reach of each kind that is left from the clusters
that still hold one:

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Kind
     - Left
     - Reach
   * - each gate of the mix
     - 29 to 33
     - every standard cell within 440 um
   * - flip-flop on core_clk, core reset
     - 56
     - every standard cell within 440 um
   * - flip-flop on hclk, bus reset
     - 4
     - clusters 1, 6, 7 and 20
   * - flip-flop on hclk, handshake reset
     - 1
     - cluster 3
   * - flip-flop on hclk, bank-side reset
     - 0
     - none

The table left two gaps (design review R21-10 and R21-11). A new bank bit
takes four flip-flops on three resets and four load muxes, not one flip-flop
and one mux as the mix assumed, and no hclk flip-flop on the bank-side reset
was left. The router had also run other wires over three of the six mux
outputs in clusters 1 and 2, which the change could then not reach with every
other wire held, and the reach above still counts those three muxes.

Release 3.0 closes both. The first cluster of the bus slave and the first of
the crossing each hold a bank-bit kit (section Mix), and every unconnected
spare output lies under a Metal2 keep-out (section Output keep-outs). The
spare map checks both on the routed layout (spare-kits and
spare-output-access).

Size
----

The instance count at the first synthesis, with scan flip-flops and clock
gates, sets ``LANES``: the value within 1 to 2 that comes nearest about 31,000
placed instances. The runs record both counts.

RTL freeze
----------

The RTL is frozen with two lanes, at the outline below. A later change to it
needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,340 x 2,700 um
   * - Core
     - 3,300 x 2,660 um, 20 um inside the die
   * - Instances after placement
     - 43,351 at the first placement
   * - Utilization at the start of placement
     - 56.2%

Revisions
---------

Release 1.2 added the saturation status to the routed database of release 1.1
(the layout of commit cecf25a) by an ECO, not by a new layout. The build
applied the RTL and testbench changes as patches to a copy of the sources in
the build folder and synthesized them as the release was. A logic patch script
compared the two netlists and gave 54 registers and 306 gates, which an ECO
stage placed and routed on the routed database with every start cell locked
and the clock mux group untouched. A second sign-off configuration held the
layout to a frozen table of the pins, their order, the outline, every start
cell's place and the clock tree. These scripts have left main, and run records
r15 and r16 describe the ECO and its sign-off. Release 2.0 has the saturation
status in the RTL and is laid out afresh at the die, core, pins and pin order
of release 1.2.

Release 2.1: SAT_HOLD
~~~~~~~~~~~~~~~~~~~~~

Release 2.1 adds ``SAT_HOLD``, bit 2 of ``CONTROL`` (DEUTZIA-PCC interface,
sections Registers and Configuration bank), and reads ID 0x5043_0003. A
residual that clipped is not the true error, so the taps that it updates are
biased towards the clip. With ``SAT_HOLD`` set, an accepted sample whose own
cancelled output clips updates no tap. The change is made on the routed
database of release 2.0 in the metal and via layers alone, with its spare
cells (section Spare cells). At its commit the RTL, model and testbench
changes were patches applied to a copy of release 2.0's sources, and the
patched RTL, written as an all-layer design would be, was the reference for
the equivalence check. From release 3.0 on they are merged into the RTL, the
model and the testbench themselves, and release 2.1 is rebuilt at its commit
(README, table Releases).

Timing. ``SAT_HOLD`` is one more bit of the configuration bank: the bus
register ``u_ahb.control[2]`` (hclk, bus reset), the held copy
``u_cdc.bank_send[77]`` (hclk, bank-side reset), and the core copies
``u_cdc.bank_hold[77]`` and ``u_cdc.bank_applied[77]`` (core_clk, core
reset). It crosses and is applied with the rest of the bank, between slots
(section Configuration transfer), so it never changes inside a slot.

The clip is taken in cycle 1 of the slot of accepted sample n, from the
difference register, exactly as the saturation status takes it (section
Cancellation): the register ``u_canceller.accepted_clipped`` loads on the edge
that ends cycle 1 when the sample in the difference register is the accepted
one, and holds otherwise, so an overrun sample neither sets it nor clears it.
The update is decided in cycle 16 of the slot (32 with one lane), on the edge
that starts the update reads (section Slot): the update of sample n starts
only if ``~(SAT_HOLD & accepted_clipped)`` besides the conditions of section
Update. The next accepted sample reaches the difference register in cycle 1
of the next slot at the earliest, so the flag that the decision reads is
always sample n's own. A withheld update leaves every tap of branch ``b(n)``
as it was. In that slot the error, the tracker and the outputs are computed
as with ``SAT_HOLD`` clear; later slots use the taps that were not updated.

Patch plan
^^^^^^^^^^

The functions of the change, each on a spare of the release 2.0 spare map.
The clusters are those of run record r17: 0 beside the bus slave's read mux,
3 beside the crossing's core registers, 2 between the crossing and the tap
updater, and 7 on the way from the canceller to cluster 2.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Cluster
     - Spare
     - Function and connections
   * - 0
     - spare_0_ahb_flop_1
     - ``u_ahb.control[2]``, hclk, bus reset (as ``u_ahb.control[1]``); D
       from spare_0_mux2_1
   * - 0
     - spare_0_mux2_1
     - load mux: A0 ``u_ahb.control[2]``, A1 hwdata[2] after the bus
       slave's fanout buffer, S the CONTROL write enable of bits 1:0
   * - 0
     - spare_0_nor2_1, spare_0_inv_1
     - ID bit 0: the old hrdata[0] term OR the ID read select (read phase
       and read index 0), into the hrdata[0] port buffer
   * - 0
     - spare_0_nand2_1, spare_0_nor2_2
     - CONTROL read select: read index 1 (low bits 01, bit 2 low) and the
       read phase with bit 3 low
   * - 0
     - spare_0_mux2_2
     - hrdata[2]: the old term, or ``u_ahb.control[2]`` while CONTROL is
       read, into the hrdata[2] port buffer
   * - 2
     - spare_2_ahb_core_flop_1
     - ``u_cdc.bank_send[77]``, hclk, bank-side reset (as
       ``u_cdc.bank_send[76]``); D from spare_2_mux2_1
   * - 2
     - spare_2_mux2_1
     - load mux: A0 ``u_cdc.bank_send[77]``, A1 ``u_ahb.control[2]``, S the
       bank start of ``u_cdc.bank_send[76]``
   * - 3
     - spare_3_core_flop_0
     - ``u_cdc.bank_hold[77]``, core_clk, core reset; D from spare_3_mux2_1
   * - 3
     - spare_3_mux2_1
     - load mux: A0 ``u_cdc.bank_send[77]``, A1 ``u_cdc.bank_hold[77]``, S
       the hold select of ``u_cdc.bank_hold[76]`` (1 holds)
   * - 2
     - spare_2_core_flop_0
     - ``u_cdc.bank_applied[77]``, core_clk, core reset; D from
       spare_7_mux2_2
   * - 7
     - spare_7_mux2_2
     - load mux: A0 ``u_cdc.bank_hold[77]``, A1 ``u_cdc.bank_applied[77]``,
       S the hold select of ``u_cdc.bank_applied[75]`` (1 holds)
   * - 7
     - spare_7_core_flop_0
     - ``u_canceller.accepted_clipped``, core_clk, core reset; D from
       spare_7_mux2_1
   * - 7
     - spare_7_mux2_1
     - load mux: A0 ``u_canceller.accepted_clipped``, A1 the saturation
       event after its buffer, S ``u_canceller.difference_accepted``
   * - 2
     - spare_2_inv_1, spare_2_a21oi_1
     - ADAPT & ~(SAT_HOLD & clipped): the inverter takes ADAPT
       (``u_cdc.bank_applied[75]``), the a21oi takes ``u_cdc.bank_applied[77]``
       and ``u_canceller.accepted_clipped`` on A1 and A2 and the inverted
       ADAPT on B1, and drives the ADAPT input of the update-start gate in
       place of ADAPT itself

Five flip-flops and twelve gates: 17 of the 660 spares, in four clusters.
The flip-flops are on their clock's leaves already, and on the reset tree of
the reference register named in the table, which the ECO stage checks by
tracing each reset net to its root. Their D pins leave their tie nets; their
scan inputs and outputs stay on the chains, so the chains keep their
lengths. The ADAPT gate is placed at cluster 2 because ADAPT, the update-start
gate and the flip-flops that feed it lie within 400 um of it.

The release 2.0 router ran other nets over spare outputs, which were
unconnected. The output of spare_1_mux2_1 lies under a scan-enable tree
wire, and those of spare_1_mux2_2 and spare_2_mux2_2 under signal wires, so
the applied copy takes its load mux from cluster 7 and the clip flag its
flip-flop and mux from there, though clusters 1 and 2 are nearer (run record
r19). The CONTROL read decode takes bit 2 of the read index from the copy
that the read mux already buffers, because the router found no clean way
into one load of the first copy with its neighbour's wire held. Every bus tap
is taken on the bus slave's side of the port buffers: hwdata[2] from the
fanout buffer beside the slave, not from the input buffer, which stands in
the clock mux group at the foot of the south gap, and hrdata[0] and hrdata[2]
at the inputs of their port buffers.

Tie nets freed: every input of the 17 cells leaves its tie net, so the tie
nets 0 to 3 of clusters 0 and 2 and the tie nets 2 and 3 of clusters 3 and 7
lose loads; each tie cell keeps its other loads.

Nets that the patch adds or changes:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Kind
     - Count
     - Nets
   * - New, driven by a used spare gate
     - 12
     - the five load-mux outputs, the ID and CONTROL read terms (four),
       the two hrdata outputs and the inverted and gated ADAPT
   * - Flip-flop outputs, renamed after their register and loaded
     - 5
     - ``u_ahb.control[2]``, ``u_cdc.bank_send[77]``,
       ``u_cdc.bank_hold[77]``, ``u_cdc.bank_applied[77]``,
       ``u_canceller.accepted_clipped``
   * - Old nets that gain or lose a load
     - 14
     - hwdata[2] after its fanout buffer, the CONTROL write enable, the ID read
       select, three read-index decodes, the two old hrdata terms, the bank
       start, the two hold selects, ADAPT, the buffered saturation event and
       ``u_canceller.difference_accepted``
   * - Tie nets that lose loads
     - 12
     - four of cluster 0, four of cluster 2, two of cluster 3, two of
       cluster 7
   * - Old names of the renamed outputs
     - 5
     - the scan-chain nets of the five flip-flops under their spare names,
       which leave the layout when the nets take their registers' names
   * - Total
     - 48
     - the bound of the ECO configuration's nets_rerouted goal

Every other net keeps its wiring: the ECO stage routes the 43 nets of the
patch alone, with the rest held as fixed shapes (design review R21-01). The
frozen check compares nets by name, so it counts a renamed net once under
each name.

Release 3.0: power
~~~~~~~~~~~~~~~~~~

The terminal cancels its own carrier whenever it transmits, so the block runs
its slot schedule continuously and its power is a steady load. Release 3.0 is
an all-layer revision with the function of release 2.1, unchanged at the
ports cycle for cycle, at the die, core, pins and pin order of release 2.0,
and with steady power at the sign-off workload of at most 90% of release
2.1's, measured the same way.

Power is taken over the steady part of the workload run, from 160 us to
470 us, when every tap macro takes 32 reads and 16 writes in every slot.
Release 2.1 draws 26.717 mW there (21.437 mW over the whole run), so the
goal is 24.045 mW. The breakdown of that figure (run record r21) put half of
it in the clock: the clock pins of about 2,700 ungated registers and the tree
that drives them, while most of those registers load once a slot or less.
The tap macros follow their accesses already and an idle clock edge costs
them nothing, so the accesses stay as the architecture has them.

The change is clock gating of those register groups (section Clock gating),
with the ports, registers, slot schedule, latencies, clock mux group, scan
chains and crossings as they were. The merged RTL of release 2.1 is the
reference: the synthesized netlist of release 3.0 is proved equal to it at
every output (``make release-equivalence``), and each gated unit is compared
with it register by register (``make gate-equivalence``).

The spare cells close the gaps of release 2.1 (section Spare cells): a
one-bank-bit kit in a cluster of the bus slave and one of the crossing, and a
keep-out over every spare output.
