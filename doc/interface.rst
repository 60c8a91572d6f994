DEUTZIA-PCC interface
=====================

This document specifies what is seen at the ports and registers of
``deutzia_pcc``, fully enough to verify the block from. The arithmetic and the
schedule behind it are in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - clk_a
     - in
     - 1
     -
     - Mode A clock, 85 MHz
   * - clk_b
     - in
     - 1
     -
     - Mode B clock, 38.4 MHz, always running
   * - hclk
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - scan_clk
     - in
     - 1
     -
     - Shift clock, 25 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - hresetn
     - in
     - 1
     - async
     - AHB reset, active low
   * - core_clk_out
     - out
     - 1
     -
     - Forwarded core clock for the West and North neighbours
   * - rx_i, rx_q
     - in
     - 12, 12
     - core_clk
     - Received sample, signed
   * - rx_valid
     - in
     - 1
     - core_clk
     - Received sample strobe, one cycle
   * - cancel_i, cancel_q
     - out
     - 12, 12
     - core_clk
     - Cancelled sample, signed, held between strobes
   * - cancel_valid
     - out
     - 1
     - core_clk
     - Cancelled sample strobe, one cycle
   * - tx_symbol
     - in
     - 4
     - core_clk
     - Transmitted symbol value
   * - tx_sof
     - in
     - 1
     - core_clk
     - First symbol of a frame
   * - tx_modcod
     - in
     - 5
     - core_clk
     - MODCOD of the frame, read with tx_sof
   * - tx_valid
     - in
     - 1
     - core_clk
     - Symbol strobe, one cycle
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - hrdata, hreadyout, hresp
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite slave outputs
   * - irq
     - out
     - 1
     - hclk
     - Interrupt, a registered level
   * - scan_mode
     - in
     - 1
     - static
     - 1 in shift and capture, 0 in function
   * - scan_en
     - in
     - 1
     - scan_clk
     - Shift enable
   * - scan_in
     - in
     - 8
     - scan_clk
     - Chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - Chain outputs

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's registers. Inputs are
driven by sg13g2_buf_2 and outputs carry 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode A
     - Mode B
   * - rx_i, rx_q, rx_valid (input delay)
     - 4.7 ns
     - 10.4 ns
   * - cancel_i, cancel_q, cancel_valid (output delay)
     - 5.3 ns
     - 11.7 ns
   * - tx_symbol, tx_sof, tx_modcod, tx_valid (input delay)
     - 6.5 ns
     - 14.3 ns
   * - AHB inputs (input delay)
     - 9.0 ns
     - 9.0 ns
   * - hrdata, hreadyout, hresp, irq (output delay)
     - 10.0 ns
     - 10.0 ns

``core_clk_out`` leaves the block through one buffer after the root of the
core tree, so it leads the mean arrival at the registers by the insertion
below the root. The neighbours launch ``rx`` and ``tx`` and capture
``cancel`` on ``core_clk_out`` and close their side of the budgets with that
lead.

Sample ports
------------

A received sample is offered by holding ``rx_i`` and ``rx_q`` with
``rx_valid`` high for one rising edge of core_clk. Samples may come at any
spacing. A sample whose spacing from the last accepted sample is at least the
slot (34 cycles with two lanes, 66 with one) is accepted. A closer one is an
overrun: it is still cancelled, with the estimate register as it stands, and
counted (see :doc:`plan`, Overrun).

Each sample offered while the core is out of reset gives exactly one
cancelled sample. Samples offered before the first configuration bank after a
core reset are cancelled with a zero estimate, start no slot and count no
overrun. ``cancel_valid`` is high for one cycle, three rising edges
after the edge that sampled ``rx_valid``, and ``cancel_i`` and ``cancel_q``
hold their value until the next strobe. Samples keep their order.

A cancelled sample in which ``sat12`` of the cancellation (see :doc:`plan`,
Cancellation) clips the I or the Q component, or both, is a *saturation*.
Saturations let the demodulator's firmware see when the output clips, as it
does when the echo estimate diverges or the receive gain is set too high.
Every cancelled sample that clips sets the sticky SATURATED status and counts
in SATURATIONS, an overrun sample as much as a sample that starts a slot, so
the bit and the count follow one rule. A sample cancelled with a zero estimate
cannot clip. A saturation reaches the sticky bit and the count two core cycles
after the edge that samples its ``rx_valid``, as an overrun does.

A symbol is offered by holding ``tx_symbol``, ``tx_sof``, ``tx_modcod`` with
``tx_valid`` high for one rising edge. Symbols must be at least 94 core cycles
apart in mode A and 100 in mode B; the writer itself accepts one on every
edge. ``tx_modcod`` is read only with ``tx_sof``.

While the core is in reset, and on the first two rising edges after
core_rst_n rises, ``rx_valid`` and ``tx_valid`` are ignored and
``cancel_valid`` is low. A sample or symbol sampled on the third rising edge
after core_rst_n rises is accepted.

AHB-Lite slave
--------------

The slave accepts 32-bit transfers (``hsize`` = 2) to word addresses. Writes
complete with no wait state. Reads complete with no wait state and return the
register's value after the clock edge that ends the address phase, so a read
right after a write to the same register returns the written value. Every other access gets the
two-cycle ERROR response and has no effect:

- an address with no register (0x048 up to the end of the block's space), or
  ``haddr[1:0]`` not zero;
- ``hsize`` other than 2;
- a write to a read-only register;
- an access to a core-state register (marked core in the table) while the
  core is in reset, or before the core has acknowledged the first
  configuration bank after either reset;
- a write to ``CLOCK_SELECT`` while ``BUSY`` is set;
- a write to ``TAP_COMMAND`` while ``PENDING`` is set;
- an access to ``TAP_COMMAND`` or ``TAP_READ_DATA`` once a memory test has
  been started (see `Memory test`_).

A write to CLOCK_SELECT or TAP_COMMAND counts as made while BUSY or PENDING
when the flag was set in its address phase, or is being set by a write still
in its data phase. Core-state registers stay in error after a reset until the
core has acknowledged the first bank and its first status has arrived.

IDLE and BUSY transfers get a zero-wait OKAY. While hresetn is low, and on
the first two rising edges of hclk after it rises, transfers are ignored:
``hreadyout`` is high, ``hresp`` OKAY and ``hrdata`` zero. The slave never
inserts wait states, so ``hreadyout`` is low only in the first cycle of an
ERROR response.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 8 14 46

   * - Offset
     - Name
     - Access
     - Side
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - hclk
     - 0x5043_0004
     - Block identifier: the revision of the register map (0x5043_0002 in
       release 1.2 and 2.0, 0x5043_0003 in release 2.1 and 3.0,
       0x5043_0004 from release 4.0 on)
   * - 0x004
     - CONTROL
     - RW
     - hclk
     - 0
     - [0] ADAPT, taps update. [1] TRACK, tracker loop closed. [2]
       SAT_HOLD, a sample whose own output clips updates no tap (release
       2.1, see below)
   * - 0x008
     - DELAY
     - RW
     - hclk
     - 2048
     - [17:0] round-trip delay in symbols. A write whose 32-bit value is
       below 64 stores 64, and one above 262,080 stores 262,080
   * - 0x00C
     - STEP
     - RW
     - hclk
     - 0x80_0000
     - [23:0] phase step per sample, in 2\ :sup:`-24` symbol
   * - 0x010
     - NCO_FREQ
     - RW
     - hclk
     - 0
     - [15:0] NCO step per sample, signed, in 2\ :sup:`-16` turn
   * - 0x014
     - GAINS
     - RW
     - hclk
     - 0x001C_144C
     - [3:0] MU_SHIFT, [6:4] ERR_SHIFT, [12:8] KP_SHIFT, [20:16] KI_SHIFT
       (reset 12, 4, 20, 28)
   * - 0x018
     - CLOCK_SELECT
     - RW
     - hclk
     - 0x2 (core_rst_n)
     - [0] SELECT, 1 for clk_a. [1] BUSY, read-only
   * - 0x01C
     - STATUS
     - RO, W1C
     - core
     - 0
     - [0] OVERRUN, sticky. [1] FRAME_OVERFLOW, sticky. [2] ACTIVE, 1 from
       the slot of the first active sample until the next restart. [3]
       TAPS_CLEARED. [4] SATURATED, sticky, set by every saturation. A one
       written to bit 0, 1 or 4 clears that bit
   * - 0x020
     - IRQ_ENABLE
     - RW
     - hclk
     - 0
     - [0] OVERRUN, [1] FRAME_OVERFLOW, [2] SATURATED
   * - 0x024
     - OVERRUNS
     - RO
     - core
     - 0
     - [15:0] overrun samples since the core reset, saturating
   * - 0x028
     - TAP_COMMAND
     - RW
     - core
     - 0
     - [9:0] tap index ``b * 32 + k``. [16] WRITE. [31] PENDING, read-only
   * - 0x02C
     - TAP_WRITE_DATA
     - RW
     - hclk
     - 0
     - [15:0] I, [31:16] Q
   * - 0x030
     - TAP_READ_DATA
     - RO
     - core
     - 0
     - [15:0] I, [31:16] Q of the last tap read
   * - 0x034
     - SATURATIONS
     - RO
     - core
     - 0
     - [15:0] saturations since the core reset, saturating at 0xFFFF
   * - 0x038
     - MEMORY_TEST
     - RW
     - core
     - 0x3FF
     - [9:0] MASK, the macros to test (bit m for macro m). [16] START,
       write 1 to start a test; reads 0
   * - 0x03C
     - MEMORY_STATUS
     - RO
     - core
     - 0
     - [9:0] TESTED, the macros of the test last started. [25:16] FAILED, bit
       m set when macro m gave a failing read in that test. [28] STARTED,
       the sample pipeline is stopped for a test. [29] RUNNING. [30] DONE.
       [31] FAIL, the OR of FAILED
   * - 0x040
     - MEMORY_FAILURE
     - RO
     - core
     - 0
     - The first failing read of the last test: [5:0] BIT, its lowest
       failing bit. [18:8] ADDRESS. [27:24] MACRO. [31] VALID
   * - 0x044
     - MEMORY_CYCLES
     - RO
     - core
     - 0
     - [19:0] length of the last test in core cycles, once DONE is set;
       zero before

The fields of GAINS are unsigned shift counts. Unused bits read as zero and
ignore writes.

``irq`` is ``|(STATUS[1:0] & IRQ_ENABLE[1:0]) | (STATUS[4] &
IRQ_ENABLE[2])`` registered in hclk, with STATUS as last transferred to hclk.

Configuration bank
~~~~~~~~~~~~~~~~~~

CONTROL, DELAY, STEP, NCO_FREQ and GAINS form the configuration bank. Reads
return the hclk copy at once. The core uses a new bank for every slot that
starts later than the bound in `Crossing latencies`_ after the write's data
phase, and for none that starts before the data phase. Two writes closer
than one transfer are sent together, so the core may never see the first
alone. After either reset the bank is sent again once both domains are
released, and the slot in progress finishes with the old bank. A bank whose
DELAY differs from the one in use restarts the sample pipeline.

SAT_HOLD (CONTROL[2]) is a member of the bank: it crosses and takes effect
with the rest of it, so a slot uses the SAT_HOLD of the bank that it uses.
While the core's applied copy is 1, an accepted sample whose own cancelled
output ``cancel_i`` or ``cancel_q`` clips withholds the tap update that its
residual drives (the taps of its branch in its slot stay as they are). Only
the accepted sample's own clip counts: an overrun sample that clips sets
SATURATED and counts in SATURATIONS as before, but withholds no update, and
an overrun sample that does not clip lets the update of a clipping accepted
sample stay withheld. ADAPT still gates every update. In the slot of a
withheld update the error, the tracker, the estimate, the outputs and the
status are computed as with SAT_HOLD at 0. Later slots differ, because the
taps that they use differ.

Status bank
~~~~~~~~~~~

STATUS, OVERRUNS, SATURATIONS, MEMORY_STATUS, MEMORY_FAILURE and
MEMORY_CYCLES are read from an hclk copy of the core's status, which is sent whenever it changes, and once after the core takes each
bank, so that the copy is filled again after either reset. A W1C write is sent
to the core with the next bank transfer and clears the sticky bit when the
core takes that bank. Clearing one sticky bit leaves the others as they are.
A status event in the same core cycle wins over the clear. For SATURATED, with
C the core edge that takes the bank, a saturation sampled at C - 2 reaches the
bit at C and leaves it set, one sampled earlier is cleared, and one sampled
later sets it again. A read that follows a W1C write by less than the bound in
`Crossing latencies`_ may still show the bit.

OVERRUNS and SATURATIONS are cleared only by a core reset, and once at 0xFFFF
each stays there. A core reset also clears the sticky bits in the core. Either
reset clears the hclk copy of the whole status bank once it reaches hclk, so
``irq`` falls on the first rising hclk edge after the reset is asserted (an
edge at the very instant of the assertion may go either way) and STATUS,
OVERRUNS and SATURATIONS answer
ERROR until the status sent after the first bank arrives. An AHB reset clears
IRQ_ENABLE and leaves the core's sticky bits and counts as they are, and the
status sent after the bank that follows the reset brings them back to hclk. A
W1C of bit 4 whose bank request no core edge has taken when hresetn falls is
lost, because the reset drops the request. Once a core edge has taken the
request the bank is on its way, and the core still takes it and clears the
bit. The request is asynchronous to the core clock, so within a core cycle of
its rise either outcome can occur. The request of a W1C rises on the first
hclk edge after its data phase, or behind a transfer in flight on the hclk
edge after that transfer's handshake is back at idle (`Crossing
latencies`_).

Clock select
~~~~~~~~~~~~

A write of SELECT equal to its current value does nothing. A different value
while BUSY is clear starts a switch and sets BUSY. BUSY clears when the new
side of the clock mux is running, at most four clk_b cycles plus three hclk
cycles after the write. A write while BUSY is set is an error and leaves
SELECT unchanged.

Tap access
~~~~~~~~~~

A write to TAP_COMMAND sets PENDING and sends a tap request with the index,
the WRITE bit and TAP_WRITE_DATA, as they stand when the write's data phase
ends, so a later TAP_WRITE_DATA write does not change the request. The core
performs it in a free cycle of the tap macro's port. A write is held while the
filter or the updater reads the same word or its write-back is pending. A read
is held only while the filter or the updater holds the read port. It returns
the word as it was before an update whose write-back is still to come, and the
write-back data where the write-back falls in the cycle of the read. Either
access therefore lands wholly before or wholly after an update of the word.
Whether it lands before or after the update in progress is free. PENDING
clears when the result has come back, and a read then has its data in
TAP_READ_DATA. Requests wait while the taps are being cleared after a core
reset. A core reset drops a pending request: PENDING clears and TAP_READ_DATA
is not changed. An AHB reset clears PENDING and TAP_READ_DATA, and a request
that the core has already taken is still performed, but a read's result is not
kept: TAP_READ_DATA reads zero until the next read completes.

Memory test
~~~~~~~~~~~

The memory test checks every cell, decoder, sense amplifier and functional
input of the ten SRAM macros through the same ports, drive registers and
capture registers that the function uses. It is started and read through
the slave. The macros are numbered as below, and MASK selects them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Words x bits
   * - 0 to 7
     - ``u_queue.u_bank[0..7]``
     - 2,048 x 64
   * - 8, 9
     - ``u_taps.u_lane[0..1]``
     - 512 x 32
   * - 8 (one lane)
     - ``u_taps.u_lane[0]``
     - 1,024 x 32

With one lane there is no macro 9. MASK[9] is stored but tests nothing, and
TESTED[9] reads 0.

**Start.** A write to MEMORY_TEST stores MASK. MASK is held in hclk and
reset to 0x3FF by hresetn alone, so a core reset leaves it as written. With START set, it also sends
a start to the core together with the next configuration bank transfer, in the way that a W1C clear is sent (`Status bank`_). The core
takes the start on the core_clk edge that captures that bank, called C0
below, at most 6 hclk and 7 core cycles after the write's data phase. A
start taken while RUNNING is set is ignored: the test in progress goes on
with its own mask and result. A start taken while RUNNING is clear begins a
new test and clears the result of the last one. The start carries MASK as
it stands when that bank transfer begins, so two START writes that go with
one bank transfer give one start, with the later MASK, and a MASK write
that comes after the transfer has begun is not sent with it.

**Sequence.** The selected macros are tested one after another in
ascending number, with no cycle between them. Each macro of N words is
tested with March C- twice, first on a solid background and then on a
checkerboard, and then cleared. One operation takes one core cycle, so a
macro takes 21 N cycles:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations at each address
   * - E0
     - up
     - write D0
   * - E1
     - up
     - read D0, write D1
   * - E2
     - up
     - read D1, write D0
   * - E3
     - down
     - read D0, write D1
   * - E4
     - down
     - read D1, write D0
   * - E5
     - up
     - read D0
   * - F (once, after both passes)
     - up
     - write zero

E0 to E5 run for the solid background, then again for the checkerboard,
then F. Up is address 0 to N - 1, down N - 1 to 0. D1(a) is the complement
of D0(a). On the solid background D0(a) is zero. On the checkerboard D0(a)
has every odd bit set (0xAAAA_AAAA...) for an even address a and every even
bit set (0x5555_5555...) for an odd one. The tap macros are written through
port B and read through port A. Write masks stay all ones, and the masks
themselves are not tested.

A read whose word differs from the expected word is a failing read. It sets
FAILED[m] of its macro, and the first failing read of a test sets
MEMORY_FAILURE: VALID, MACRO, ADDRESS and BIT, the lowest bit index in
which the word differs. A test does not stop at a failure.

The backgrounds are two-bit patterns, so two bits of one word whose indices
have equal parity always hold equal values. A short or coupling between two
such bits of one word is therefore not detected.

**Timing.** With T = 21 times the sum of N over the selected macros, the
drive registers take operation k (k = 1 to T) on edge C0 + k. A failing
read taken on edge E reaches FAILED and MEMORY_FAILURE on edge E + 4. On
edge C0 + T + 1, RUNNING clears, DONE sets and MEMORY_CYCLES reads T + 1.
With every macro selected, T = 8 x 43,008 + 2 x 10,752 = 365,568, so
MEMORY_CYCLES reads 365,569: 4.301 ms in mode A and 9.520 ms in mode B.
With one lane the count is the same, 8 x 43,008 + 21,504.
With an empty MASK, DONE sets on edge C0 + 1 and MEMORY_CYCLES reads 1.
Edge C0 sets STARTED and RUNNING, clears DONE, FAILED, MEMORY_FAILURE and
MEMORY_CYCLES, and sets TESTED to the mask.

MEMORY_STATUS, MEMORY_FAILURE and MEMORY_CYCLES belong to the status bank:
the hclk copy follows a change within the status change bound of `Crossing
latencies`_. DONE therefore reads 1 from C0 + T + 1 plus that bound on.

**Effect on the function.** From C0 until the next core reset, STARTED is
set and the sample pipeline is stopped:

- every access that the drive registers take on edge C0 + 1 or later is the
  test's, and after DONE no macro is accessed. An access taken on C0 or
  earlier still reaches its macro one edge later. The macros end the test
  holding zero in every word of the tested macros;
- a sample whose ``rx_valid`` is sampled on C0 or later starts no slot, is
  not numbered and counts no overrun; it is cancelled with a zero estimate,
  so ``cancel_i`` and ``cancel_q`` equal ``rx_i`` and ``rx_q`` three edges
  later, and it cannot saturate;
- a symbol whose ``tx_valid`` is sampled on C0 or later is ignored;
- configuration banks are still taken, so W1C clears act and the status is
  sent, but none is applied: no restart and no slot follow;
- a host tap request whose macro access the drive registers have not taken
  by C0, pending then or arriving later, is never performed; PENDING stays
  set until the core reset drops the request;
- the tap clear after a core reset, if still in progress at C0, counts to
  its end and sets TAPS_CLEARED, but its writes do not reach the macros;
- nothing sampled on C0 or later changes STATUS, OVERRUNS or SATURATIONS.
  A sample sampled before C0 can still count an overrun or a saturation,
  and W1C clears and TAPS_CLEARED still act as stated above.

In hclk, TAP_COMMAND and TAP_READ_DATA answer ERROR from the edge that ends
the data phase of a START write, and while STARTED reads 1, until the core
reset reaches hclk. TAP_WRITE_DATA stays accessible.

**Resets, clocks and the result.** The result is held in the core domain
and read through the hclk copy of the status bank.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect
   * - Core reset alone, in mid-test or after it
     - The test stops and its result is cleared. The block then runs
       exactly as after any core reset: the taps are cleared, the bank is
       sent again and the pipeline restarts on it. Only a core reset ends
       STARTED. The queue words are left as the test wrote them, except
       for the word that the test was writing when core_rst_n fell, which
       is unknown.
   * - Bus reset alone, in mid-test or after it
     - The test goes on, and its result is kept in the core. MASK returns
       to 0x3FF. The hclk copy of the status bank is cleared, and the
       status sent after the bank that follows the reset brings the result
       back. A start whose bank request no core edge has taken is lost.
   * - START while RUNNING
     - Ignored; the running test and its result are unchanged
   * - START after DONE, before the core reset
     - A new test with the new MASK; the last result is cleared on C0
   * - START with an empty MASK
     - STARTED set and the pipeline stopped as for any test; DONE on C0 + 1,
       no macro accessed
   * - Clock switch during a test
     - Done as at any time; the test goes on through the switch with no
       operation lost or repeated, and MEMORY_CYCLES counts core cycles of
       both clocks

The integration notes give the sequence for software: write MEMORY_TEST
with START, poll MEMORY_STATUS until DONE, read the result, then assert
core_rst_n.

Crossing latencies
~~~~~~~~~~~~~~~~~~

Every transfer between hclk and core_clk is a four-phase handshake through
two-flop synchronizers, so its latency is a number of cycles of each clock,
whatever their ratio. The table bounds each transfer in hclk cycles plus core
cycles, where a core cycle is a period of the selected core clock. A bound
counts from the rising hclk edge that ends the write's data phase, or for a
status change from the core_clk edge that samples the sample or start of
frame behind it, or that changes the memory test's status. An effect on a
register holds for every read whose address phase ends at or after the
bound, and ``irq`` follows STATUS one hclk cycle
later. A domain is released on the third rising edge of its clock after its
reset rises, the first edge on which it accepts traffic.

.. list-table::
   :header-rows: 1
   :widths: 26 38 18 18

   * - Transfer
     - Ends when
     - Worst case (hclk + core)
     - Bound (hclk + core)
   * - Configuration bank
     - a slot that starts then uses the new bank
     - 6 + 8
     - 7 + 9
   * - Bank after either reset, from the later release
     - the core holds the bank, which it applies after the slot in progress
     - 2 + 5
     - 3 + 6
   * - Status change
     - STATUS, OVERRUNS, SATURATIONS and the memory test registers read the
       new value
     - 7 + 8
     - 8 + 9
   * - Memory test start
     - the core takes the start (edge C0)
     - 6 + 7
     - 7 + 8
   * - W1C of a sticky bit
     - STATUS reads the bit clear, unless a later event has set it again
     - 13 + 13
     - 14 + 14
   * - Host tap command
     - the read or write is done in the tap macro
     - 1 + 9 + W
     - 2 + 10 + W
   * - Tap completion, from the access in the macro
     - PENDING is clear and TAP_READ_DATA holds a read's result
     - 3 + 2
     - 4 + 3

W is the wait of a tap request for a free cycle of the tap macro's port. It is
zero while no slot is in progress. While samples come at least one slot apart
it is at most the slot less two core cycles for every word, because the filter
and update reads take the first 32 cycles of a 34-cycle slot (64 of 66 with
one lane). After a core reset it lasts until the tap clear ends (see
:doc:`plan`). Samples closer than one slot restart the filter reads and can
hold a request for as long as they come.

When the status change is a saturation, SATURATED and SATURATIONS read the
new value or a later one from the bound on, because further saturations can
arrive within it.

The worst cases follow from the handshakes. A synchronizer takes two cycles
of the receiving clock, the first of which covers the phase between the
clocks, and a registered request or acknowledge is acted on one cycle after
it arrives. A bank write that just misses the start of a transfer waits for
that transfer to finish: 2 core cycles for the request, 2 hclk cycles for the
acknowledge and 1 to drop the request, and the same again on the way back to
idle, so the next request rises 6 hclk and 4 core cycles after the data
phase. The core synchronizes it in 2 core cycles, captures the bank in the
third and applies it at the end of the fourth if no slot is in progress. A
status change reaches the sticky bits and the counts 2 core cycles after the
sampling edge and then takes the same handshake in the other direction, 7
hclk and 6 core cycles when the previous status is still being sent. A W1C
clear acts when the core captures the bank, at worst 6 hclk and 7 core cycles
after the data phase, and returns as a status change 7 hclk and 6 core cycles
later. After a reset the hclk side sends the bank two hclk cycles after its
release, once the acknowledge synchronizer reads low, and 2 core cycles later
if an AHB reset met a transfer that the core still held. A
tap command raises its request one hclk cycle after the data phase, or up to
3 core cycles later while the acknowledge of the previous command is still
falling. The core takes 2 core cycles to synchronize the request, 2 to pass
it to the tap memory and 2 to do the access. The acknowledge rises 2 core
cycles after the access, returns through its synchronizer and clears PENDING
one hclk cycle later. Each
bound adds one cycle of each clock to the worst case as margin.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Queue write and read of one bank in one cycle
     - The write is done, the read repeats in the next cycle
   * - Host tap write and filter or update access to one word
     - The write waits, and lands wholly before or after the update; which
       one is free
   * - Host tap read and filter or update read in one cycle
     - The host read waits for a free cycle
   * - Host tap read and update write-back of one word in one cycle
     - The read takes the write-back data and leaves the read port idle
   * - Host tap write and read of one word by port A and port B
     - Never in one cycle
   * - Configuration write in mid-slot
     - The slot finishes with the old bank; the bank applies from a later
       slot as stated above
   * - CLOCK_SELECT write while BUSY
     - ERROR response, select unchanged
   * - TAP_COMMAND write while PENDING
     - ERROR response, request unchanged
   * - Core-state access during core reset or before the first bank is
       acknowledged
     - ERROR response, no effect
   * - AHB access during hresetn or on the first two hclk edges after it
     - Ignored, OKAY
   * - rx_valid or tx_valid during core reset or on the first two core edges
       after it
     - Ignored
   * - rx_valid closer than one slot to the last accepted sample
     - Overrun: cancelled with the current estimate register, counted
   * - Memory test START while RUNNING
     - Ignored; the running test goes on
   * - Memory test START with an empty MASK
     - Pipeline stopped, DONE one cycle after C0, no macro accessed
   * - Memory test and a core reset
     - The reset wins: the test stops, its result is cleared and a start not
       yet taken is lost
   * - Memory test and a bus reset
     - The test goes on and keeps its result; a start not yet taken by the
       core is lost
   * - Memory test and a clock switch
     - Both are done; the test continues on the new clock
   * - Memory test and a sample, symbol, bank or host tap request
     - The test has every macro: samples are passed with a zero estimate,
       symbols ignored, banks taken but not applied, and host tap accesses
       answer ERROR until the core reset
   * - Start of frame with 64 table entries in use
     - Frame overflow: not stored, newest entry marked lost, status and
       interrupt set

Revisions
---------

Release 1.1 reads ID 0x5043_0001 and has no SATURATED, IRQ_ENABLE[2] or
SATURATIONS, and an access to 0x034 gets the ERROR response there. Release 1.2
added them by an ECO on the release 1.1 layout. Release 2.0 has them in the
RTL, with the same register map and ID as release 1.2. Ports, modes, clocks,
the clock mux, every other register and every latency are the same in all
three.

Release 2.1 adds SAT_HOLD, CONTROL[2], and reads ID 0x5043_0003. It is a
metal-only change of the release 2.0 layout: its base layers, pins, outline
and clock tree are those of release 2.0, and with SAT_HOLD at 0 every output,
status bit and tap equals release 2.0's, cycle for cycle, except the ID and
CONTROL read data. On release 2.0 and earlier, CONTROL[2] reads zero and
ignores writes.

Release 3.0 is an all-layer revision of release 2.1 that draws less power.
Its register map, every field and its behaviour are those of release 2.1,
and every output equals release 2.1's, cycle for cycle, so it reads ID
0x5043_0003 too.

Release 4.0 adds the memory test and its registers MEMORY_TEST,
MEMORY_STATUS, MEMORY_FAILURE and MEMORY_CYCLES at 0x038 to 0x044, so the
ERROR range starts at 0x048, and it reads ID 0x5043_0004. While no test is
started every output equals release 3.0's, cycle for cycle, except the ID
read data and the response to the four new offsets. On release 3.0 and
earlier an access to 0x038 to 0x044 answers ERROR.

Release 4.1 is an all-layer revision of release 4.0 with two repairs, and its
register map and ID are those of release 4.0. On releases 3.0 and 4.0 a DELAY
write is clamped on bits 17:0 of its value alone, so a value of 2\ :sup:`18`
or more stores a clamp of its low bits. A host tap read there also waits while
its word's write-back is pending, so while samples come one slot apart a
read of the last word pair of the branch in use does not complete. While no test is started every
output of release 4.1 equals that of release 3.0 with these two repairs,
cycle for cycle, except the ID read data and the response to the four new
offsets.

ID names the revision of the register map, not of the layout: two releases
with the same register map and behaviour read the same ID. The low half of
ID is the revision, and a later revision keeps every register and field of
an earlier one. Software should compare it with
greater than or equal: a driver that requires ID 0x5043_0002 exactly, as the
text of release 2.0 could be read, rejects release 2.1 or leaves its
saturation interrupt off.

A driver written for release 1.1 that writes ones to the unused bits of
IRQ_ENABLE enables SATURATED on release 1.2 and later. A driver written for
release 2.0 or earlier that writes ones to the unused bits of CONTROL sets
SAT_HOLD on release 2.1. Software should write zero to unused bits, enable
IRQ_ENABLE[2] only where ID reads 0x5043_0002 or later, and set CONTROL[2]
only where ID reads 0x5043_0003 or later.
