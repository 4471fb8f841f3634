Mulhouse-CFE interface
======================

Mulhouse-CFE has three valid/ready streams on its north edge, in the
canceller's pin order, and its clock, reset, scan and SRAM test pins on the
south edge. Every port is synchronous to ``clk`` except ``rst_n``.

Cycle ``t`` is the clock period that ends with rising edge ``t``. An input
given in cycle ``t`` is sampled at that edge, and an output in cycle ``t`` is
its value just before it. A transfer takes place in a cycle in which both valid
and ready are high. Once a sender has raised valid, it must hold valid and the
data until the transfer. The block does the same on the result stream, except
when ``rst_n`` or ``bist_en`` resets the functional logic and drops the waiting
result.

Ports
-----

North edge, west to east (the least significant bit of each bus first):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``smp_data``
     - in
     - 64
     - four samples, sample 0 (earliest) in bits 15:0, I in the low byte and Q in the high byte, 8-bit two's complement
   * - ``smp_valid``
     - in
     - 1
     - ``smp_data`` holds a word
   * - ``smp_ready``
     - out
     - 1
     - high whenever the block is out of reset and out of SRAM test
   * - ``cmd_data``
     - in
     - 32
     - packet word
   * - ``cmd_last``
     - in
     - 1
     - marks a packet's last word
   * - ``cmd_valid``
     - in
     - 1
     - ``cmd_data`` and ``cmd_last`` hold a word
   * - ``cmd_ready``
     - out
     - 1
     - the block takes the word
   * - ``res_data``
     - out
     - 64
     - result beat
   * - ``res_valid``
     - out
     - 1
     - ``res_data`` holds a result
   * - ``res_ready``
     - in
     - 1
     - the canceller takes the result

South edge:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - 122.88 MHz, in the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous assertion
   * - ``scan_mode``
     - in
     - 1
     - test mode: bypasses the reset synchronizer; 0 in use
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable; 0 in use
   * - ``scan_in_0`` .. ``scan_in_7``
     - in
     - 1 each
     - scan chain inputs (added by the scan insertion step)
   * - ``scan_out_0`` .. ``scan_out_7``
     - out
     - 1 each
     - scan chain outputs (added by the scan insertion step)
   * - ``bist_en``
     - in
     - 1
     - SRAM test mode, kept through ``rst_n`` while high (*SRAM test*)
   * - ``bist_sel``
     - in
     - 3
     - macro 0 to 6, or 7 for all
   * - ``bist_addr``
     - in
     - 9
     - word address
   * - ``bist_data``
     - in
     - 8
     - byte pattern, written or expected, replicated across the word
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - memory enable, write, read
   * - ``bist_fail``
     - out
     - 7
     - sticky compare failure, one bit per macro

``smp_valid``, ``smp_data``, ``cmd_*``, ``res_valid``, ``res_data``,
``smp_ready``, ``cmd_ready`` and the ``bist_`` ports are registered next to their
pins. ``res_ready`` drives the output queue's pop directly.

The sample port never applies back-pressure while the block is running:
``smp_ready`` is low only in reset and in SRAM test.

Command packets
---------------

Configuration and descriptors share the command stream. Every packet starts
with a header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - marker, ``0xA5``
   * - 23:20
     - type: 1 descriptor, 2 configuration write
   * - 19:16
     - register address (configuration write), ignored for a descriptor
   * - 15:8
     - ignored
   * - 7:0
     - tag, returned in the result

A descriptor is exactly four words:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:0
     - header, type 1
   * - 1
     - 23:0
     - ``S``, the sample index of hypothesis 0's first on-time sample (bits 31:24 ignored)
   * - 2
     - 15:0
     - coarse frequency, a signed phase increment per 64-chip partial, 2^16 to a turn (bits 31:16 ignored)
   * - 3
     - 31:0
     - code seed, bits 22:0 used

A configuration write is exactly two words, the header (type 2, with the
register address) and the value.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - reset
     - description
   * - 0
     - ``BIN_STEP``
     - 15:0
     - ``0x0100``
     - phase increment between neighbouring bins, unsigned
   * - 1
     - ``SAMPLE_INDEX``
     - 23:0
     - 0
     - index of the next sample word; bits 1:0 are taken as 0

A packet whose header lacks the marker, has an unknown type or register
address, or whose length is wrong is dropped and answered with one
``BAD_PACKET`` result whose tag is bits 7:0 of its first word. A packet's length
is counted up to the word with ``cmd_last``.

Flow control on the command port
--------------------------------

The port takes the fourth word of a packet with a descriptor header only in a
cycle in which the descriptor could be accepted (*Control* in the specification).
In that cycle the order queue has room and either the window check gives an
error or the reads can start at once. The window check takes four cycles, so
the fourth word is taken at the earliest four cycles after the word holding
``S``, whatever the check's outcome. The port takes the second word of a packet
with a configuration header only when every earlier packet has been handled.
Other words are taken one per cycle, except that the port pauses while the
result order queue is full and for two cycles after every word with
``cmd_last``, including one that ends words dropped after a reset.

The window check of a descriptor counts every sample word that the sample port
took at least four cycles before the command port takes the descriptor's last
word, and none taken later.

A descriptor is accepted, and a configuration write applied, in the cycle that
the port takes its last word. The latency of a descriptor is counted from that
cycle.

Result beat
-----------

One beat per descriptor or bad packet, in the order in which they were taken.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - tag
   * - 10:8
     - status
   * - 11
     - delay edge: the peak lies at delay 0 or 7 and the delay offset is 0
   * - 12
     - frequency edge: the peak lies at bin 0 or 31 and the frequency offset is 0
   * - 15:13
     - sequence number: beats delivered since the functional logic last left reset, modulo 8 (0 in release 1.3)
   * - 25:16
     - delay, unsigned, half-chips after hypothesis 0 with six fraction bits
   * - 47:26
     - frequency, signed, phase increment per partial with six fraction bits
   * - 63:48
     - amplitude, unsigned

.. list-table::
   :header-rows: 1

   * - status
     - name
     - meaning
   * - 0
     - ``OK``
     - estimate valid
   * - 1
     - ``OVERRUN``
     - a row of the span was overwritten before it was read, or the sample index was loaded during the reads
   * - 2
     - ``EXPIRED``
     - the span ends in a complete row, and its first row lies ``V`` or more rows back from the row being gathered, ``V`` being the valid row count (*Spans and window checks* in the specification)
   * - 3
     - ``EARLY``
     - the span ends more than 512 samples beyond the last complete row
   * - 4
     - ``BAD_PACKET``
     - the packet was malformed

With a status other than ``OK``, bits 63:16 and 12:11 are 0. Bits 15:13 carry
the sequence number whatever the status.

The output queue holds two results. ``res_valid`` and ``res_data`` come from its
head register, and ``res_ready`` pops it in the same cycle. A taken result is
never presented again.

A beat is delivered in a cycle with ``res_valid`` and ``res_ready`` both high.
The sequence number of a beat is the number of beats delivered before it since
the functional logic last left reset, modulo 8, so the first beat after a reset
carries 0 and the ninth carries 0 again. The number advances only on a
delivery: a beat held by back-pressure keeps its number for as long as it is
held. Bits 15:13 follow the count in every cycle, so with ``res_valid`` low they
show the number that the next beat will carry, and they are 0 in reset and in
SRAM test. After its clock-domain crossing the demodulator top can compare each
beat's number with its own count of received beats to see a lost or repeated
beat. Release 1.4 adds the number, and release 1.3 gives 0 in bits 15:13.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - configuration write and descriptors in flight
     - the write applies only to descriptors whose last word is taken after the write's last word; descriptors in flight keep the values sampled at their acceptance
   * - ``SAMPLE_INDEX`` write and the sample stream
     - sample words taken in a later cycle than the write's last word get the new numbering; earlier ones the old
   * - ``SAMPLE_INDEX`` write and a descriptor in its reads
     - A descriptor whose last row read comes in a later cycle than the one in which the write's last word is taken completes with ``OVERRUN``. One whose last read comes in that cycle or earlier is not affected. Reads issue in the unstalled cycles from two cycles after acceptance.
   * - row write and a row read in the same cycle
     - the write wins, and the read is issued in the next unstalled cycle (global stall)
   * - row write and the span being read
     - ``OVERRUN`` if the written row is the oldest unread row of the span, otherwise no effect
   * - stall and an SRAM
     - no read is issued in a stalled cycle; the capture register holds; a row write goes in with ``A_REN`` low
   * - power-grid write and peak read
     - never in the same cycle: the peak reads fall in the first 32 cycles of the next lane phase, before its first write
   * - result pop and push in one cycle
     - both take place
   * - error result and estimate result ready together
     - the one from the earlier descriptor leaves first
   * - ``bist_en`` and functional traffic
     - With ``bist_en`` given high in cycle ``t``, transfers on all three streams in cycles ``t`` and ``t + 1`` still take place, and the functional logic is in reset from cycle ``t + 2``. Descriptors in flight are dropped without results. The functional logic stays in reset through ``rst_n`` until a reset with ``bist_en`` low (*SRAM test*).
   * - reset and traffic
     - everything in flight is dropped without results; see *Reset*
   * - reset or ``bist_en`` and the sequence number
     - the count returns to 0 with the rest of the result unit, and the first beat delivered after the functional logic leaves reset carries 0

Reset
-----

While ``rst_n`` is low, and for the two cycles the synchronizer takes after it
rises, ``smp_ready``, ``cmd_ready`` and ``res_valid`` are low and ``bist_fail``
is 0. With ``bist_en`` low, and with the cycle in which ``rst_n`` rises counted
as cycle 1, ``smp_ready`` and ``cmd_ready`` rise in cycle 4 (in cycle 2 with
``scan_mode`` high), and that cycle may carry a transfer. The result sequence
number is 0 from reset until the first delivery. After reset the parser drops
words up to and including the next ``cmd_last`` unless the first word it sees
is a header with the marker. Dropped words get no result.

SRAM test
---------

Macros are numbered 0 to 3 for ``u_win0`` to ``u_win3`` (512 x 64), 4 and 5 for
``u_part0`` and ``u_part1``, and 6 for ``u_grid`` (256 x 32). The ``bist_``
inputs are registered at the pins, and the collar drives the selected macros'
BIST ports from those registers.

1. With ``rst_n`` high and the reset released, and with ``scan_mode`` and
   ``scan_en`` low, raise ``bist_en`` with ``bist_men`` low. The functional logic is reset as at an entry in
   mid-traffic (*Requests that meet*).
2. Wait 8 cycles. The functional logic is now held in reset and the collar has
   switched the macros to their BIST ports.
3. Give one access per cycle: ``bist_men`` high with ``bist_wen`` (write the
   pattern) or ``bist_ren`` (read and compare). A write of ``bist_data`` goes to
   every bit of the word (the byte repeated). With ``bist_sel`` at 7 all macros
   are accessed. Addresses above 255 leave the 256-word macros idle and
   uncompared, whatever ``bist_sel`` is.
4. A read given at the pins in cycle ``t`` sets ``bist_fail[k]`` from cycle
   ``t + 4`` on if any bit of macro ``k``'s word differs from the pattern.
   ``bist_fail`` is cleared only by ``rst_n``.
5. Hold ``bist_men`` low for 2 cycles, then drop ``bist_en``. The collar returns
   the macros to their functional ports after a quiet cycle. Pulse ``rst_n`` to
   leave SRAM test.

Accesses given in the cycle in which ``bist_en`` falls, and in the cycles after
it while ``bist_men`` stays high, are still performed and compared: the collar
switches the macros back only after the first cycle with ``bist_men`` low. The
first access may be given in the ninth cycle after the one in which ``bist_en``
rises.

While ``bist_en`` is high, the block stays in SRAM test through ``rst_n``,
which may be asserted at any time. The reset clears ``bist_fail`` and the
collar's pin registers at once. The functional logic stays in reset,
``smp_ready``, ``cmd_ready`` and ``res_valid`` stay low, and the macros stay on
their BIST ports. An access given in cycle 3 or later, counted as in *Reset*,
is made and compared as in step 4. A test program can therefore clear
``bist_fail`` with ``rst_n`` between passes.

The accesses given from the cycle before the one in which ``rst_n`` falls up
to cycle 2 are not made. The clear reaches the macros' inputs asynchronously,
close to the clock edge that would take the first or the second of them, so
the words those two address may be left undefined. A test program that reads
such a word after the reset gives a cycle with ``bist_men`` low before
``rst_n`` falls.

The block leaves SRAM test only at a reset with ``bist_en`` low. The test's
hold on the functional logic is cleared at a clock edge at which the
synchronized reset is still asserted and ``bist_en`` was low in the cycle
before. The synchronizer holds the reset for two edges after ``rst_n`` rises,
so it is enough to drop ``bist_en`` before ``rst_n`` rises or in the cycle in
which it rises, and ``rst_n`` needs no minimum width. If ``bist_en`` falls
later, the functional logic stays in reset until the next reset, and the
collar returns the macros to their functional ports after the first cycle
without an access. The clock must run across the release, because the
collar's mode registers have no asynchronous reset. At power-up they are set
by the same edges, with ``bist_en`` low.
