Mulhouse-CFE specification
==========================

Mulhouse-CFE is the fine code-phase and frequency estimator of the satellite IoT
gateway demodulator. For each packet that the preamble detector reports, it
despreads the 2,048-chip preamble out of a sliding window of received samples at
eight half-chip delays, builds a zoomed spectrum of 32 frequency bins for each
delay, and returns the interpolated peak as a fine delay, a fine frequency and an
amplitude. The block is flat on IHP SG13G2, runs on one 122.88 MHz clock and
holds seven SRAM macros. Four copies sit in the demodulator, one per beam
channel.

The ports, packet formats and result beat are given in the interface document
(*Mulhouse-CFE interface*). This document gives the operation, the bit-exact
arithmetic, the timing budget, the floorplan and the clocking. The Python model
in ``model/``, with the patches of ``eco/beat_number`` and ``release/1_5``
applied as ``make source`` does, implements every numeric rule below and is the
reference for the testbench.

Operation
---------

Samples arrive at 1.92 Mcps, two samples per chip, so one sample every 32 clock
cycles and one 64-bit sample word (four samples) every 128 cycles. The block
numbers every sample with a 24-bit *sample index* and keeps the latest 8,192
samples in a window of 512 rows of 16 samples.

A *descriptor* names a packet: the sample index ``S`` of the first on-time
sample of delay hypothesis 0, the coarse frequency and the code seed. The block
answers each descriptor with exactly one result beat, in descriptor order.

For an accepted descriptor the estimate runs in three phases, each in its own
unit, so that up to three estimates are in flight:

1. *Reads.* The window sequencer reads the 257 or 258 rows that hold the
   descriptor's span, one row per cycle. Eight despreaders correlate the samples
   with the code replica and write 256 coherent partials (8 delays x 32 blocks
   of 64 chips) into one of the two partial buffers.
2. *Lanes.* ``LANES`` frequency lanes read the other partial buffer back in
   ``8 * 32 / LANES`` passes of 32 partials. Each lane derotates and
   accumulates the partials for one frequency bin. The power of each bin is
   written to the power grid (8 delays x 32 bins) while the running maximum is
   tracked.
3. *Peak.* The peak unit reads the four neighbours of the maximum, interpolates
   the delay and the frequency with parabolas and takes the square root of the
   peak power.

``LANES`` is a parameter with the legal values 4, 8 and 16. The design is built
with 8. Four lanes do not hold the throughput and latency targets.

Sample numbering and the window
-------------------------------

The sample counter ``N`` is the index of the next sample to arrive. It is 0
after reset and can be loaded by the ``SAMPLE_INDEX`` register. Its two low bits
are always 0, because samples arrive four to a word.

An accepted sample word takes the indices ``N`` to ``N + 3`` and ``N``
advances by 4. The word goes to position ``N[3:2]`` of the row being gathered.
The row number of a sample is its index divided by 16 (``idx[23:4]``), and the
physical row in the window SRAMs is ``idx[12:4]``. When the word at position 3
arrives, the whole row (256 bits) is written to the four window SRAMs in one
cycle. Window macro ``k`` holds positions ``k`` of every row, that is samples
``4k`` to ``4k + 3`` of the row. Each write takes the cycle of one row read (a
*write steal*).

The *valid row count* ``V`` counts the rows gathered completely since the last
reset or index load. It saturates at 512. A row whose first positions were
gathered before an index load is written but is not counted. The valid rows are
therefore the ``V`` rows just below the row being gathered, ``N[23:4]``.

Loading ``SAMPLE_INDEX`` sets ``N`` (low two bits cleared), sets ``V`` to 0,
discards the part of the row gathered so far, and ends every descriptor whose
last row read is still to come with status ``OVERRUN``. All of this happens
when the command port takes the write's last word, and the first sample word
taken at the sample port in a later cycle gets index ``N``.

Spans and window checks
-----------------------

A descriptor's span runs from ``S`` to ``S + 4101``: hypothesis 7's last chip
uses sample ``S + 7 + 2 * 2047``. Its rows run from ``S[23:4]`` to
``(S + 4101)[23:4]``, which is 257 rows when ``S[3:0] <= 10`` and 258 rows
otherwise. All arithmetic on indices is modulo 2^24 and on rows modulo 2^20.

The checks are made in the cycle that the descriptor is accepted (see *Control*)
from ``N`` and ``V`` as they stand in that cycle:

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
   * - ``A = S + 4102 - 16 * N[23:4]`` (24-bit, signed) is above 512
     - result ``EARLY``; no reads
   * - ``A`` is 1 to 512
     - the descriptor waits, and is not accepted yet
   * - ``A <= 0`` and ``N[23:4] - S[23:4]`` (20-bit, unsigned) is ``V`` or more
     - result ``EXPIRED``; no reads
   * - otherwise
     - reads start

``A`` is the number of samples by which the span ends beyond the last complete
row. ``N[23:4] - S[23:4]`` is the number of rows from the span's first row back
to the row being gathered, and the valid rows lie 1 to ``V`` rows back. The
third row keeps one row of margin at every ``V``, so that one comparison serves.
The margin is needed once ``V`` is 512, when the oldest valid row is the next
to be written. Just after a reset (``N`` and
``V`` at 0) every span with ``A <= 0`` is ``EXPIRED``, such as one at
``S = 0x7FFFF3``, whose ``A`` of ``0x800FF9`` is negative.

From acceptance until its last row has been read, every row write is compared
with the span's oldest unread row ``U``. If a row write for row ``R`` finds
``R - U`` (20-bit, unsigned) at 512 or more, the write has overwritten a row that
the span still needs, and the estimate completes with status ``OVERRUN``. This
happens only when result back-pressure holds the reads while samples keep
arriving, or after an index load.

Code replica
------------

The code is a 23-bit Fibonacci LFSR with the polynomial x^23 + x^18 + 1. The
state ``s`` is loaded with ``seed[22:0]`` (seed bits 31:23 are ignored). For
each chip ``j = 0, 1, 2, ...`` the chip bit is ``o = s[22]``, and the state then
shifts as ``s = {s[21:0], s[22] ^ s[17]}``. A chip bit of 0 is +1 and a chip bit
of 1 is -1. A seed of 0 gives a code of all +1, which is legal.

Despreading
-----------

Delay hypothesis ``d`` (0 to 7, in half-chips) takes sample ``S + d + 2j`` as
the on-time sample of chip ``j``. Partial ``(d, b)`` covers the 64 chips of block
``b`` (0 to 31):

``acc = sum over j = 64b .. 64b + 63 of c_j * x[S + d + 2j]``

computed separately for I and Q, with ``c_j`` = +1 or -1 and the 8-bit
two's-complement sample values. ``acc`` lies in -8,192 to 8,192 and is held in
15 bits. The partial is rounded half up and saturated to 10 bits:

``p = clamp((acc + 8) >> 4, -512, 511)``

where ``>>`` is an arithmetic shift (floor division by 16). With this code the
clamp never acts. In every one of the 2^23 states of the LFSR, no 64-chip block
holds more than 44 chips of -1, so ``acc`` stays within -8,192 to 8,172 and the
rounded value within -512 to 511. The despreaders therefore build no clamp, and
an assertion in each checks that the rounded value fits in 10 bits. The model
keeps the clamp of the definition, which gives the same numbers.

The eight despreaders process eight chips per row read: read ``m`` (0 to 255)
covers chips ``8m`` to ``8m + 7`` and uses samples ``S + 16m`` to
``S + 16m + 21``. The aligner shifts the raw rows by ``S[3:0]`` and presents
two aligned words, samples ``S + 16m`` to ``S + 16m + 31``.

Partials are stored at address ``d * 32 + b`` of the partial buffer, as a 32-bit
word with I in bits 9:0, Q in bits 19:10 and bits 31:20 zero.

Frequency lanes
---------------

Bins are numbered 0 to 31. Bin ``f`` has the phase increment per partial

``inc(f) = (coarse + (f - 16) * step) mod 2^16``

where ``coarse`` is the descriptor's signed 16-bit coarse frequency and ``step``
is the ``BIN_STEP`` register sampled when the descriptor was accepted. A full
turn is 2^16. The 32 bins span at most a turn when ``step`` is at most 2,048,
which is the useful range; larger values are computed by the same rules.

The lane phase runs over delays ``d = 0..7`` and, for each delay, passes
``p = 0 .. 32/LANES - 1``. In pass ``p`` the 32 partials of delay ``d`` are
broadcast in block order and lane ``i`` builds bin ``f = p * LANES + i``:

``theta_0 = 0``, ``theta_(k+1) = (theta_k + inc(f)) mod 2^16``

``X = sum over k = 0..31 of P_(d,k) * conj(w(theta_k))``

Twiddles are 8-bit. With ``a = theta[15:8]`` and the quarter-wave table
``T[r] = floor(127 * sin(2 * pi * r / 256) + 0.5)`` for ``r = 0..64``:

.. list-table::
   :header-rows: 1

   * - ``a[7:6]``
     - ``sin(a)``
   * - 0
     - ``T[a[5:0]]``
   * - 1
     - ``T[64 - a[5:0]]``
   * - 2
     - ``-T[a[5:0]]``
   * - 3
     - ``-T[64 - a[5:0]]``

and ``cos(a) = sin((a + 64) mod 256)``. With ``C = cos(a)`` and ``Sn = sin(a)``
the lane accumulates exactly

``X_i += P_i * C + P_q * Sn`` and ``X_q += P_q * C - P_i * Sn``

Each product is 18 bits. A partial's magnitude is at most 724 (512 in each of I
and Q) and a twiddle's at most 127.6, so each real part of ``X`` stays below
32 * 724.1 * 127.63, or 2,957,000, which is under 2^22. The lanes keep 23-bit
accumulators and present them sign-extended to 24 bits.

Power and maximum
-----------------

Each finished bin is rounded to 16 bits and squared:

``r = (X + 128) >> 8`` (arithmetic) for I and Q, ``P = r_i^2 + r_q^2``

``r`` lies within -11,552 to 11,552, so no saturation is needed, and ``P`` is a
32-bit unsigned number below 2^27. The square root therefore needs 14 steps. ``P`` is written to the power grid at address
``d * 32 + f``. The grid is written in address order, and the maximum is the
first address holding the largest power: a later bin replaces it only when its
power is strictly greater.

Peak interpolation
------------------

Let the maximum be ``P0`` at delay ``d*`` and bin ``f*``. For each axis, the
neighbours are ``Pm`` (``d* - 1`` or ``f* - 1``) and ``Pp`` (``d* + 1`` or
``f* + 1``). An axis whose peak lies on the grid's edge (``d*`` 0 or 7, ``f*`` 0
or 31) has the offset 0 and sets its edge flag. Otherwise:

``D = 2 * P0 - Pm - Pp``

``q = floor(32 * |Pp - Pm| / D)``, and the offset is ``+q`` if ``Pp > Pm``, else
``-q``

The offset is in units of 1/64 of a grid step (six fraction bits, truncated
toward zero). Because the lowest address wins a tie, ``Pm < P0`` and
``Pp <= P0``, so ``D >= 1`` and ``|Pp - Pm| <= D``. ``q`` therefore lies in 0 to
32, and 32 occurs only for ``Pp = P0``, so the offset lies in -31 to 32. The quotient is formed by a
digit-by-digit (restoring) divider.

The result fields are:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - delay
     - ``d* * 64 + offset_d``, in half-chips after hypothesis 0, six fraction bits, 0 to 448
   * - frequency
     - ``(coarse * 64 + ((f* - 16) * 64 + offset_f) * step) mod 2^22``, the phase increment per partial with six fraction bits, as a signed 22-bit number
   * - amplitude
     - ``floor(sqrt(P0))``, by a digit-by-digit integer square root, 16 bits

The frequency is returned as a phase increment rather than in bins, so a later
change of ``BIN_STEP`` cannot mislead the reader.

Results with a status other than ``OK`` carry zero in the delay, frequency,
amplitude and edge fields.

Sequence number
~~~~~~~~~~~~~~~

Every result beat carries a sequence number in bits 15:13: the number of
beats that the result port has delivered since the functional logic last left
reset, modulo 8. A beat is delivered in a cycle with ``res_valid`` and
``res_ready`` both high. The first beat after a reset carries 0. The count
moves only on a delivery, so a beat held by back-pressure keeps its number,
and a beat of any status carries one. ``rst_n`` and ``bist_en`` clear the
count with the rest of the result unit. The demodulator top passes the beats
through a clock-domain crossing and uses the number to see a lost or repeated
beat.

The count is a 3-bit register in the result unit, advanced by the delivery,
and the beat leaves as ``{head_beat[60:13], beat_number, head_beat[12:0]}``.
Because ``res_valid`` stays low for the two cycles after the reset's release,
no delivery can fall in the cycle of the release or the next. No clock gate of
the result unit is enabled in every delivery cycle (a lone ``BAD_PACKET`` beat
is delivered with every enable low), so the count runs on the free clock.

Release 1.4 added the number to release 1.3's layout as a metal-only change,
and release 1.5 synthesizes the counter with the rest of the result unit
(*Release 1.4 change*, under *Floorplan*). Release 1.3 and earlier give 0 in
bits 15:13.

Control
-------

Acceptance
~~~~~~~~~~

A descriptor is *accepted* in the cycle in which the command port takes its
last word. The port takes that word only when the estimate could start its reads
at once, so every estimate sees the same latency however the traffic is spaced,
up to the wait for the lanes when the estimate before it is still in its lane
phase (at most 15 cycles; 7 in the bench's back-to-back runs), and apart from
stalls (*Global stall*).
The conditions are:

- the result order queue has room, and
- the window check gives ``EARLY`` or ``EXPIRED``, in which case the result is
  queued at once, or
- the span is fully written, the window sequencer is idle, a partial buffer is
  free, and the *committed lane work* is at most 280 cycles.

The committed lane work is the number of unstalled cycles left in the lane phase
in progress, plus ``8192 / LANES`` for each estimate whose partials are being
written or are complete and waiting for the lanes. The threshold of 280 is the
read phase (258 reads, 5 cycles of read pipeline, 8 cycles to write the last
partials) plus a margin of 9 cycles, so an estimate's partials are complete just
before the lanes free up. Counting the partials still being written keeps a
second descriptor from starting its reads in the gap between one estimate's last
read and its lane phase, where it would then wait a whole lane phase.

Configuration packets are applied in the cycle that their last word is taken,
and the port takes that word only when no earlier packet is still held in the
command path. A configuration write therefore applies to every descriptor whose
last word is taken later, and to none before.

A ``SAMPLE_INDEX`` write applies to the first sample word accepted at the sample
port in a cycle after the one in which the command port took the packet's last
word. The sample stream must keep running until the write's last word is taken,
because a descriptor ahead of the write may be waiting for its span. The
canceller knows from the cycle of that transfer which sample word takes the new
index.

Global stall
~~~~~~~~~~~~

The global stall freezes every pipeline register from the window sequencer to
the peak unit. It is the OR of two registered conditions: a row write in this
cycle (the write takes the read slot), and a full result output queue. Each
placement region has its own copies of the source registers, so the stall is
decoded locally and reaches the clock gates of its register groups in the same
cycle.

A finished estimate never waits behind error results, so it needs no holding
register. Its own entry enters the order queue when its descriptor is accepted,
long before the peak unit starts on it, so at most three error entries are
ahead of it (the queue holds four). Error entries leave one per cycle whenever
the output queue has room, and every cycle in which the peak unit takes one of
its 14 steps is unstalled, so the output queue has room in it. By the time the
estimate is handed over, its entry is at the head. ``cfe_result`` asserts this
(``estimate_at_head``), and ``formal/result_held.sby`` proves it (*Formal
proofs* in the verification notes).

A row-completing sample word taken at the sample port in cycle ``t`` is
written to the window in cycle ``t + 2``, the cycle that its write stalls.

Nothing from the window sequencer to the peak unit does any work in a stalled
cycle: no window row is read, no partial is written to or read from a partial
buffer, and the lanes, the power unit and the peak unit take no step. A stalled
cycle therefore delays every estimate in flight by exactly one cycle, and an
estimate's latency is what it would be without stalls plus the stalled cycles
between the first cycle in which its reads can issue (two cycles after its
acceptance) and the cycle in which its estimate is handed to the result queue
(the cycle before ``res_valid`` rises for it). In particular, a descriptor
accepted with no other result outstanding, with ``res_ready`` high from the
cycle before its acceptance to its result, sees no result-queue stall, and its
latency is ``L + R + e``: ``L`` depends only on ``LANES`` (2,346, 1,326 and 822
cycles at four, eight and sixteen lanes), ``e`` is 1 for a span of 258 rows and
0 for 257, and ``R`` is the number of row-completing sample words taken from the
cycle of its acceptance to three cycles before its result.

In a stalled cycle no SRAM read is issued (``A_MEN`` and ``A_REN`` low), and the
row write goes in with ``A_REN`` low. Each SRAM and its capture register are two
pipeline stages. The capture register is clock-gated by the stall, so it takes
``DOUT`` (which holds its last read while ``A_REN`` is low) in the first cycle
after the stall. The sample input, the command parser, the result queue's output
side and the BIST collar never stall.

Buffer ownership
~~~~~~~~~~~~~~~~

Each partial buffer is free, filling, full or being read. The reads of a new
estimate take a free buffer. The lane phase takes the full buffer whose estimate
was accepted first, as soon as the previous lane phase ends. The buffer is free
again after the last partial of its last pass has been read. The power grid is
written by the lane phase in progress and read by the peak unit for the
estimate before it. The peak unit reads the four neighbours within the first 32
cycles of the next lane phase, before the next estimate's first power write.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - item (``LANES = 8``)
     - cycles
   * - lane phase, 8 delays x 4 passes x 32 partials
     - 1,024
   * - per-estimate budget, turnaround and write steals
     - 64
   * - one estimate every
     - 1,088 (8,192 / LANES + 64)

One sample row arrives every 512 cycles at the nominal rate, so an estimate sees
two or three write steals. Passes follow each other without a bubble, because a
lost cycle between passes costs 32 cycles per estimate.

The latency is counted from the cycle in which the command port takes a
descriptor's last word to the first cycle in which its result is valid at
``res_valid``, with ``res_ready`` high and no write steals.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - parse and check
     - 4
   * - reads
     - 258
   * - read pipeline
     - 6
   * - last partials written
     - 8
   * - wait for the lanes, at most
     - 15
   * - lane phase
     - 1,024
   * - lane pipeline
     - 6
   * - power and maximum
     - 10
   * - neighbour reads
     - 6
   * - divide, frequency and square root
     - 22
   * - result
     - 2
   * - total, against the limit of 1,400
     - 1,361

The product needs 120 estimates per 4,096-chip window (262,144 cycles), that is
one every 2,184 cycles, so the block runs at half load at eight lanes.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. While it is low and until the synchronizer releases it,
``smp_ready``, ``cmd_ready`` and ``res_valid`` are low. A reset drops every
descriptor in flight without a result, clears both queues and the result
sequence count, sets ``N`` and ``V`` to 0 and ``BIN_STEP`` to its reset value. After a reset the command parser
discards words up to the next ``cmd_last`` unless the first word is a header
with the marker. The synchronizer is bypassed while ``scan_mode`` is high.

``bist_en`` resets the functional logic alone, with the same effect on it as
``rst_n``. The BIST collar, its ``bist_fail`` bits and the macros are not reset
(*SRAM test*).

The synchronized reset clears about 4,400 registers over the whole die. Each
net that clears more than 64 registers gets a planned buffer tree at placement,
before the clock tree: a root buffer at the driver, one buffer per band at its
sinks' centroid, and below it levels of at most eight loads, each buffer at its
loads' centroid (``sg13g2_buf_16`` at the root and the bands, ``sg13g2_buf_8``
between, ``sg13g2_buf_4`` at the leaves). Repair may still mend the tree's slew
and capacitance at placement, and after that no repair touches it. Left to
fanout repair, the reset became chains of small buffers, and its recovery
fell to -0.70 ns once the ECO buffered it again (run r05).

The synchronizer stays in the south band, next to ``rst_n`` and the clock
entry. The asynchronous path from the pin to its clears is then short, and the
recovery paths have slack to spare: in run r06 the worst recovery slack after
global routing was +3.97 ns at the slow corner, at the far end of the lanes
band, with 6.65 ns of arrival against a required 10.63 ns. A synchronizer in
the central channel would shorten the longest branch, which the slack does not
need, and lengthen the asynchronous path and the scan-mode reset from the south
edge. That placement was not tried.

SRAM test
---------

``bist_en`` holds the functional logic in reset until a reset with ``bist_en``
low. The collar switches the macros' ``A_BIST_EN`` only after a cycle in which
both ``A_MEN`` and ``A_BIST_MEN`` are low, at entry and at exit, as the macro
datasheet requires. It then drives the selected macros' BIST port from the
registered ``bist_`` inputs and compares their read data with the byte pattern
replicated across the word. The interface document gives the sequence.

The collar registers ``bist_en`` (``enable_pin``) and one cycle later sets
``hold``, which resets the functional logic. ``hold`` is cleared only at a clock
edge at which the synchronized reset is asserted and ``enable_pin`` is low. The
mode registers (``enable_pin``, ``hold`` and ``mem_bist_en``) have no
asynchronous reset, and at power-up the edges of the reset clear them with
``bist_en`` low. ``rst_n`` with ``bist_en`` high therefore leaves the block in
SRAM test with the macros on their BIST ports, and clears the collar's pin
registers, its compare pipeline and ``bist_fail``.

Clocking
--------

``clk`` is the only clock. The seven macros are clocked from a short branch of
the clock tree that reaches them about 0.5 ns ahead of the register tree. At the
slow corner the 512x64 macro's clock-to-``DOUT`` is 6.42 to 6.59 ns and the
256x32 macro's 5.13 to 5.26 ns. With 8.138 ns, 250 ps of uncertainty and 5% of
derate, about 0.7 ns is left from ``DOUT`` to the capture flop of a window
macro, so ``DOUT`` drives one capture flop placed at the pin, with no logic in
front of it. Leading the macro clock by 0.5 ns adds that much to this path and
to the macros' input hold (0.85 to 1.05 ns at the slow corner, 0.34 to 0.41 ns
at the fast corner). The remaining 0.1 to 0.3 ns of hold on the 866 macro input
pins takes about 870 delay cells (about 14,000 um2), placed just outside each
macro's halo on its pin edge.

Register groups with a common enable sit behind ``cfe_clock_gate``
(``sg13g2_slgcp_1``), whose test enable is ``scan_en``. The stall reaches those
gates from local copies of its source registers.

The register tree has a root buffer in each of the four logic bands, so that
only four wires of the tree cross a macro row, and each clock gate stands at
the centroid of its registers. In run r05 the register skew was 0.37 ns at the
slow corner after the tree and 0.61 ns on the final, extracted layout (0.28 ns
at the fast corner), with the SRAM branch 0.61 ns ahead at the slow corner and
0.36 ns at the fast corner.

Timing budgets in mode ``func`` (8.138 ns): inputs and outputs of the sample
stream 3.3 ns, of the command stream 3.7 ns, of the result stream 4.1 ns, and
3.3 ns for every other port, counted from the mean clock arrival at the
registers. ``res_ready`` goes from its pin straight to the output queue's pop,
because a registered ready would present a taken result a second time. Every
other port is registered next to its pin. In mode ``scan`` (40 ns, shift at
25 MHz) every port has 40% of the period.

Mode ``func`` gives the barrel shifter's paths from the aligner's ``shift``
register to its ``used`` flags two cycles (``set_multicycle_path -setup 2``,
with ``-hold 1`` so that hold is still checked at the launching edge).
``shift`` loads at the end of a cycle in which ``start`` is high, and ``used``
at the end of an unstalled cycle with ``row_emit`` high. The new span's first
group reaches ``row_emit`` four cycles after ``start``. The span before it
emitted its last group two cycles after its last read, and that read came at
least ``8192 / LANES - 280`` cycles (744 at eight lanes) before ``start``,
because the committed lane work counts that estimate's whole lane phase until
its lanes have worked it down to 280 cycles (*Acceptance*). ``used`` therefore
never loads at the edge right after the one that loads ``shift``, which the
bench checks on the RTL in every run (see the verification notes). The
shifter's paths from the window rows keep their single cycle.

Size
----

The first full synthesis at eight lanes counted 42,873 cells after ABC's
buffers are removed (87,510 with them), 4,110 flops, 93 clock gates and
594,321 um2 of standard cells. A lane is about 2,700 cells, and the lanes take
half of the design, so sixteen lanes would come to about 64,000 cells. Eight
lanes are nearer the planned 33,000, so ``LANES`` is 8. The plan's estimate of
33,000 cells and 500,000 um2 was low, mainly in the Booth trees and adders of
the lanes, the power unit and the peak unit.

The RTL is frozen with two later changes, both for timing once wired: a
registered copy of the group's chips for each despreader, and a register for
each despreader's group sum ahead of its accumulator. That RTL (commit 5a03017)
synthesized to 88,831 cells, of which the floorplan removes 45,395 ABC buffers,
leaving 43,436 cells: 4,361 flops, 101 clock gates and 611,513 um2 of standard
cells. One change after freeze removed ``cfe_result``'s estimate holding
register, which a formal proof showed could never load (commit 623cdf5). That
RTL synthesized to 89,116 cells, of which 45,532 are ABC buffers, leaving
43,584 cells: 4,310 flops, 100 clock gates and 614,561 um2 of standard cells.
Logic synthesis mapped the smaller RTL to 0.5% more area. Release 1.5's RTL,
with the sequence counter, synthesizes to 88,262 cells, of which 45,105 are ABC
buffers, leaving 43,157 cells: 4,313 flops, 100 clock gates and 609,455 um2 of
standard cells (run r37).

Test
----

Full scan is inserted after synthesis in eight chains. The 4,313 scan flops of
release 1.5's final netlist form seven chains of 540 flops and one of 533 (run
r37), shifted at 25 MHz with ``scan_en`` high and ``scan_mode`` high. The
sequence counter's three flops are in the chains.

Floorplan
---------

The outline is a rectangle 1.3 wide to 1 high with the long edge north, at 53%
utilization of standard cells and macros over the core. The floorplan script
derives the core from the synthesized cell area ``Ac`` and the macro area
``Am = 4 * 150,102 + 3 * 49,488 = 748,875 um2``:

``core area = (Ac + Am) / 0.53 = (W - 2m) * (H - 2m)``, with ``W = 1.3 * H``

where ``W`` and ``H`` are the die's width and height and ``m`` = 17.5 um is the
margin that the power ring takes around the core. The die is therefore exactly
1.3:1 and the core very slightly less. The first frozen RTL gave
``Ac = 611,513 um2``, so the core is 1,831.7 x 1,398.6 um and the die
1,867.0 x 1,436.1 um, an area of 2,681,199 um2 (2.681 mm2), which the sign-off
limits hold as the goal ``die_area_um2``. The RTL without the holding register
gives ``Ac = 614,561 um2`` and a die of 1,869.0 x 1,437.7 um (2,687,028 um2),
0.2% over the goal, so the floorplan script takes the goal's outline,
1,866.95 x 1,436.12 um, where the derived one exceeds it, and the core starts
at 53.2% instead of 53.0% (run r09 used the derived outline). Release 1.5's RTL
gives ``Ac = 609,455 um2``, under the goal, so its die is the derived one,
1,865.56 x 1,435.05 um (2,677,172 um2), with a core of 1,830.24 x 1,398.60 um
that starts at 53.1% (run r37). (The first synthesis gave
``Ac = 594,321 um2`` and a die of 1,855.4 x 1,427.2 um; the plan had estimated
500,000 um2.)

The four logic bands share the height that the macro rows and their halos
leave in proportion to the area of the cells that each holds, counted with one
site of padding on either side, so that they start at about one density (0.65
to 0.70 for the frozen RTL, run r09). The central channel's cells count 1.2
times, because it carries more wire per cell than any other band: the window
bus runs its whole width to the eight despreaders, and both window rows' pins
face it. On r12's routed database its tracks were 52% used on Metal3 and 49% on
Metal5, against 37% and 10% in the lanes band, and its nets came out 1.14 times
as long as the global route had them, where the other bands' came out at 0.85
to 1.01 times (run r16). With the weight the channel is 277.9 um high instead
of 247.6 um, at a padded density of 0.62, and the lanes band 368.6 um at 0.73.
Placement puts the channel's cells a second time at their own density, as it
does the north band's, because under the one target density that the lanes
band sets the placer packs them into the channel's middle and leaves its ends
empty (run r16). The north and south bands keep at least 35 um,
because they carry the pin registers and the wires to the edges, and the south
band also the clock entry and the BIST wires to all seven macros. With fixed
proportions (70 : 300 : 265 : 35 in run r05) the lanes band stood at 80% against
61% in the central channel, and lanes 4 and 5 spread across window row A.

Every unit is held to its band. The floorplan and placement scripts take the
units from the synthesized hierarchy and give each module a band from the data
flow. Registers and clock gates carry their unit in their names. The other
cells take the band of most of their neighbours, wave by wave outwards from the
registers, over nets of at most 32 pins. Global placement then fences each band
with a region. A band that its cells fill to less than half the target density
(the south band) gets a region only as wide as they need, centred on the die.
The fences go after global placement, because the cells that repair and the
clock tree add belong to no band.

.. list-table::
   :header-rows: 1

   * - band
     - height
     - contents
   * - north
     - 36.4 um
     - sample port word registers and skid stage (``cfe_sample_in``), command
       parser (``cfe_cmd``)
   * - small SRAM row
     - 119 um
     - ``u_part0``, ``u_part1``, ``u_grid``, R0, pins facing south
   * - lanes
     - 368.6 um
     - the eight lanes, estimate scheduler and lane sequencer
       (``cfe_control``), power and peak units, result queue (``cfe_result``),
       the partial buffers' read side (capture flags, selected data,
       broadcast) and the capture registers of the small row's wrappers
   * - window row A
     - 191 um
     - ``u_win0``, ``u_win1``, R0, pins facing south
   * - central channel
     - 277.9 um
     - window sequencer (``cfe_window``), the window wrappers' capture
       registers, the gathered row and its write, aligner, code replica, the
       eight despreaders, the partial buffers' write side (serializer and
       write counter), the BIST collar's compare registers
   * - window row B
     - 191 um
     - ``u_win2``, ``u_win3``, MX, pins facing north
   * - south
     - 34.3 um
     - BIST collar and its test pin registers (its compare registers sit in the
       central channel), reset synchronizer, clock entry

Four units meet macros in two rows or more. The window sequencer drives the address
and controls of both window rows, whose pins face the central channel, so it
sits there, between them. The sample port takes its words at the north edge,
but its gathered row of 256 bits goes to all four window macros, so the word
registers stay in the north band and the row register and its write go to the
central channel, which leaves 64 bits and a valid to cross the lanes band. The
partial store writes the partial macros in the small row from the despreaders
in the central channel and reads them for the lanes. Its serializer stays with
the despreaders, because it narrows their 160 bits to one 32-bit word a cycle,
and its read side sits with the lanes that it feeds. The result queue drives
pins on the north edge but sits in the lanes band with the peak unit, whose
interpolation logic also feeds the queue. With the queue in the north band that
logic crossed the small row six times, and its path missed by 3.2 ns after
global routing (run r07). The 61 bits of the queue's head register cross the
small row once instead, to the pins. The BIST collar reaches all seven macros.
Its pin registers stay in the south band with the test pins, and its compare
registers (the pattern, the read flags and the fail flags) sit in the central
channel, which both window rows' pins face and which lies nearest the small
row. From the south band the compare ran in one cycle from the pattern register
to the small row's read data and back to the fail flags, across the whole die,
and missed by 1.85 ns at sign-off (run r09).

Over a macro only Metal5 is free for signals, and it runs east-west, so every
north-south net crosses a macro row in a gap. About 240 nets cross the window
rows. Metal2 and Metal4 give about 4 routable tracks per um of gap, so the middle
gap of a window row needs about 100 um and the side gaps carry the rest. With
30 um halos the script placed the window macros with a middle gap of 134 um and
side gaps of 128 um (halo included). The
floorplan script derives the band heights and gaps from the outline, compares
each gap's crossings with its tracks, and fails if a gap falls short. Macros are
R0 or MX only, because their Metal4 supply pins must run north-south under the
Metal5 straps.

Antenna diodes: an SRAM's abstract gives each pin's gate area and the area of
the macro's own wire to it, which alone reaches 68 of the technology's
cumulative antenna ratio of 200 at a window SRAM's ``A_BIST_ADDR`` pins, but the router's antenna check adds neither
that wire nor the diffusion of an SRAM output, which joins the net only
through the macro's own metal. A net whose SRAM side joins its driver only
over the macro row, on Metal5, can then break the ratio in the GDS while the
router's check passes. So every SRAM input has an ``sg13g2_antennanp`` on its
net in the rows just outside the halo at its pin, and every gate that an SRAM
output drives has one beside it (``flow/diodes.tcl``). They are placed ahead
of repair and the clock tree, which fill those rows; the clock pins' diodes,
and those of pins and gates that repair puts on new nets, follow at global
route and in the ECO. The final GDS is read by the strict antenna count
(*Verification*, section *Own checks on the layout*).

Power grid: a core ring and stripes on TopMetal1 (vertical) and TopMetal2
(horizontal), Metal1 followpins on the rows, and Metal5 straps across each
SRAM's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. The supply pins are on
TopMetal2. The chip's static IR drop is limited to 3% of the supply on each
rail. Because the drops of the block and the top add, the block is held to a
share of 0.5% per rail. Signals route on Metal1 to Metal5.

Spare cells
~~~~~~~~~~~

Once the demodulator top has taken the block's base layers, a late change to
its function can only be made in metal. The block therefore carries spare
modules over its whole area, each a small group of standard cells with every
input tied low, which a metal-only ECO can wire into the logic.

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - per module
     - use in an ECO
   * - ``nand2_0``, ``nand2_1``
     - ``sg13g2_nand2_2``
     - 2
     - any logic function, with the NORs
   * - ``nor2_0``, ``nor2_1``
     - ``sg13g2_nor2_2``
     - 2
     - any logic function, with the NANDs
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_2``
     - 2
     - polarity
   * - ``aoi21``
     - ``sg13g2_a21oi_2``
     - 1
     - enables and select logic
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - a new select or hold path
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - compares and parity
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - drive and delay
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - a new or moved register, of the design's own type (scan, asynchronous reset)
   * - ``tielo_0`` to ``tielo_3``
     - ``sg13g2_tielo``
     - 4
     - each ties six inputs of the module low
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 1
     - drives nothing, kept for a change that needs a constant high

A module holds 16 cells of 219.5 um2. The flop's clock, reset, scan enable,
scan input and data input are tied low like the gates' inputs, so it sits in
reset, belongs to no scan chain and is not a sink of the clock tree. It
costs no clock power, and it joins the tree only when an ECO connects its
clock pin. Each tie cell drives at most six pins, the flow's fanout limit.

The modules are placed after global placement and scan stitching, by
``flow/spares.tcl``, at sites laid out from the bands and macro rows:

- Each band gets lines along its length, one for a band up to 200 um high and
  two for a higher one, each line in the middle of its share of the band's
  height. Along a line the modules stand at equal distances over the band's
  whole width, at most 2 x (175 um minus half the line's share) apart. The
  whole width matters: repair and the ECO put port and hold buffers along the
  die's edges, where global placement leaves none (run r31).
- Each gap of a macro row that holds cell rows gets one module at its centre.
- The command parser, the result unit, the control and the window sequencer,
  whose logic late changes touch most often, get two more modules each, at
  the centres of the west and east halves of their registers.
- Each module moves along its line, by at most 15 um, to the 30 um square with
  the least cell area, and the detailed placer then legalizes it with the
  rest.

.. list-table::
   :header-rows: 1

   * - location
     - modules
     - sites
   * - ``north``
     - 8
     - one line of 6, and 2 for the command parser
   * - ``lanes``
     - 28
     - two lines of 12, 2 for the result unit and 2 for the control
   * - ``central``
     - 20
     - two lines of 9, and 2 for the window sequencer
   * - ``south``
     - 6
     - one line of 6
   * - ``windowa``, ``windowb``
     - 3 each
     - the middle gap and the two side gaps of window rows A and B
   * - ``smallrow``
     - 2
     - the two gaps of the small SRAM row

That is 70 modules, 1,120 cells and 15,368 um2, about 1.8% of the cell area.
They leak 0.19 uW at the typical corner and draw no other power, because no
input of theirs switches (run r37).
The lines are laid for a reach of 175 um, and the measure is 200 um: every
register and gate of the final database has a module within 200 um, counted
from the cell's origin to the module's centre (the mean of its cells'
origins) in x plus y. The 25 um between the two cover the 15 um move and the
module's spread after legalization.

Every spare instance is named ``spare_<location>_<index>_<function>``, with
the index counted per location from south to north and west to east, such as
``spare_lanes_10_nand2_0``. Its tie nets take their tie cell's name with
``_net`` added (``spare_lanes_10_tielo_0_net``). The gates, the tie cells and
the tie nets are kept from every later repair, resizing, removal and buffering
(``dont_touch``) from the moment they are placed, and the flops from the end
of the tree builder's run, because the tree builder can stop on a flop kept
from change. With the clocks tied off it did not: a trial with the flops kept
from the start, on r32's placed database, built the same tree.
``scripts/check_spares.tcl`` (``make check-spares``)
holds the final database to all of this: the count per location, every
module's cells and masters, every spare input tied in its own module, no spare
output in the design, protection, placement and the 200 um measure, and the
same number of spare instances in both netlist views. After a change,
``SPARE_USED`` names the cells that it has wired in. Each of them must then
be wired in, every other spare cell must still be free, and the measure is
counted to the mean of each module's free cells.

Release 1.4 change
~~~~~~~~~~~~~~~~~~

Release 1.4 added the sequence number (*Sequence number*) to release 1.3's
final layout as a metal-only change, with three spare modules of the lanes
band wired in by ``eco/beat_number``, which runs at commit ed0f95c. Release
1.5 is a new layout, in which the counter is synthesized, placed and scanned
with the rest of the result unit, and every spare module is free.

References
----------

- Weizhong Chen and Leo Dehner, *A Low-Cost and High Performance Solution to
  Frequency Estimation for GSM/EDGE*: the maximum-likelihood basis of the
  zoomed spectrum search and its peak interpolation.
- Jean-Luc Beuchat and Jean-Michel Muller, *Multiplication Algorithms for
  Radix-2 RN-Codings and Two's Complement Numbers*: the Booth recoding that the
  lane multipliers may use.
