DWO interface
=============

This is what is seen at the ports and registers of ``dwo``. Behaviour behind
the ports is given in the specification, and each number that a
testbench needs is stated there or here, once. ``CHANNELS`` is 4.

Ports
-----

All handshakes are valid and ready: a transfer happens on a rising edge of the
port's clock at which both are high. An output that is offered stays unchanged
until it is taken. Every output comes from a flop, except ``apb_pready``,
which is tied high, and ``scan_out`` before the chains are stitched.

.. list-table:: Correlator bank (west, clk_smp)
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``cor_valid``
     - in
     - 1
     - a lag sum is offered
   * - ``cor_ready``
     - out
     - 1
     - high outside reset from the first edge after the domain's release, which comes 8 clk_smp edges after ``rst_smp_n`` rises
   * - ``cor_channel``
     - in
     - 3
     - channel. A sum for channel ``CHANNELS`` or above is taken and ignored,
       but its epoch becomes the latest epoch taken (EPOCH).
   * - ``cor_lag``
     - in
     - 4
     - lag, 0 to 15, in order within a channel's epoch
   * - ``cor_i``, ``cor_q``
     - in
     - 8 each
     - signed lag sum
   * - ``cor_epoch``
     - in
     - 16
     - epoch number, 0 to 59,999

.. list-table:: Occultation data buffer (east, clk_smp)
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``obuf_valid``
     - out
     - 1
     - a span word is offered
   * - ``obuf_ready``
     - in
     - 1
     - the buffer takes the word
   * - ``obuf_channel``
     - out
     - 3
     - channel
   * - ``obuf_lag``
     - out
     - 4
     - lag, 0 to 15 in order within a span
   * - ``obuf_i``, ``obuf_q``
     - out
     - 18 each
     - signed span sums
   * - ``obuf_epoch``
     - out
     - 16
     - the span's first accumulated epoch
   * - ``obuf_last``
     - out
     - 1
     - the span's last word (lag 15)
   * - ``obuf_status``
     - out
     - 5
     - span flags (specification, Span output)

.. list-table:: Tracking link (north, clk_msg)
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``trk_valid``
     - in
     - 1
     - a confirmed bit is offered
   * - ``trk_ready``
     - out
     - 1
     - the bit is taken. After a bit for a channel below ``CHANNELS`` it is
       low for at least 16 clk_msg cycles, so such bits are taken at most
       every 17 cycles. It stays low longer while the decoder of that bit's
       channel checks a word or writes the store, or while the confirmation
       crossing is full.
   * - ``trk_channel``
     - in
     - 3
     - channel. A bit for channel ``CHANNELS`` or above is taken, ignored
       and counted nowhere.
   * - ``trk_bit``
     - in
     - 1
     - transmitted bit value (0 is sign +1)
   * - ``trk_epoch``
     - in
     - 16
     - the bit's first epoch

.. list-table:: APB (north, pclk)
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 controls
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid in the access phase
   * - ``apb_pready``
     - out
     - 1
     - tied high: no wait states
   * - ``apb_pslverr``
     - out
     - 1
     - error in the access phase

.. list-table:: Clocks, resets and test (south)
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk_smp``, ``clk_msg``, ``pclk``
     - in
     - 1 each
     - clocks
   * - ``rst_smp_n``, ``rst_msg_n``, ``presetn``
     - in
     - 1 each
     - asynchronous resets, active low, each released K edges of its own clock after it rises (8, 5 and 3); the route of each to the partner monitors is bounded by 8.0 ns
   * - ``test_mode``
     - in
     - 1
     - reset ports drive the domains directly, and no reset port reaches a flop of another domain
   * - ``scan_en``
     - in
     - 1
     - scan shift, and test enable of the lane clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24 each
     - scan chains

Registers
---------

Registers are 32 bits wide at word addresses. Bits outside a register's
fields are ignored on a write and read 0. An access to an address that is not
listed, a write to a read-only register, or a write to TIMING with a field out
of range sets ``apb_pslverr`` in its access phase, writes nothing and reads 0.
Reads never wait on another clock: a status register returns the value most
recently delivered by its mirror.

.. list-table:: Global registers
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 31:16 0x0D30, 15:8 version 0x02, 7:0 ``CHANNELS``
   * - 0x004
     - STATUS
     - RO
     - 2:0 crossings running (STATUS bits below), 15:8 commit pending by channel
   * - 0x008
     - EPOCH
     - RO
     - 15:0 latest epoch taken by ingest, 16 valid (an epoch was taken since clk_smp's reset)
   * - 0x00C
     - REPLAYS
     - RO
     - 15:0 replays applied, 31:16 replays refused or abandoned
   * - 0x010
     - SPANS
     - RO
     - 15:0 spans sent whole, 31:16 spans dropped
   * - 0x014
     - LANE_EVENTS
     - RO
     - 15:0 confirmations ignored, 31:16 lane restarts by an epoch jump (a
       restart with another cause as well, such as an enable after a gap in
       the epochs, may or may not be counted)
   * - 0x018
     - WORDS
     - RO
     - 15:0 words stored, 31:16 words failing parity or preamble
   * - 0x01C
     - PREDICTIONS
     - RO
     - 15:0 predicted bits sent, 31:16 words discarded for a missing previous word

.. list-table:: STATUS bits
   :header-rows: 1

   * - bit
     - high while every end of these crossings runs
   * - 0
     - configuration and status mirrors between pclk and clk_smp
   * - 1
     - configuration and status mirrors between pclk and clk_msg
   * - 2
     - predicted-bit and confirmation FIFOs between clk_msg and clk_smp

An end runs once it has completed its restart handshake, for as long as it
sees no partner reset. The pclk ends are read directly. The ends in clk_smp
and clk_msg are seen through the level crossings of the specification
(Crossings), so a bit follows them a few pclk edges late. The bounds after a
release are given in the Reset and clock-stop sequence.

Counters are 16 bits, wrap, and are cleared by the reset of the domain that
counts them (clk_smp for 0x00C to 0x014, clk_msg for 0x018 and 0x01C).

Channel registers exist for ``c`` below ``CHANNELS``. Addresses of higher
channels are not listed, and commit-pending bits above ``CHANNELS`` read 0.

.. list-table:: Channel registers, channel ``c`` at 0x100 + 0x20 c
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - P0
     - RW
     - phase at ``T0``, 2^-32 cycle
   * - 0x04
     - P1
     - RW
     - phase rate, 2^-32 cycle per ms
   * - 0x08
     - P2
     - RW
     - phase acceleration, 2^-32 cycle per ms squared
   * - 0x0C
     - T0
     - RW
     - 15:0 reference epoch (values of 60,000 and over are taken modulo 65,536 as written)
   * - 0x10
     - TIMING
     - RW
     - 12:0 ``SF_PHASE`` (0 to 5,999), 18:16 ``SPAN_BITS`` (1 to 5), 28:24 ``PRN`` (satellite 0 to 31), 31 ``ENABLE``
   * - 0x14
     - COMMIT
     - RW
     - write: commit the channel; read: 0 pending

All registers reset to 0. A write to P0 to TIMING changes only the pclk copy.
A write to COMMIT marks the channel pending, and the register file then sends
the channel's P0, P1, P2, T0 and TIMING to clk_smp and clk_msg, one channel at
a time, round-robin from the channel after the last one sent. It clears
pending when both have acknowledged. The values sent are those in the
registers when the channel's transfer starts, so a write to a channel whose
commit is still pending is part of that commit. clk_smp applies a channel's
new values together, at the channel's next lag 0, and clk_msg at once.

While one configuration crossing does not run (clk_smp in reset, as in the
``idle`` mode), a commit goes only to the destination whose crossing runs,
and the channel's commit-pending bit stays set. When the stopped crossing
restarts, the register file sends every channel to that end again, and the
bit clears once that end has acknowledged the channel.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ingest and replay into one lane in one cycle
     - ingest goes first, and the replay's lag sum waits a cycle
   * - replays of two lanes
     - served one at a time in order of arrival at the replay engine
   * - a replay into a span that is released or leaving
     - refused (counted, status bit 2); a replay already running when the span is released completes before the span is sent
   * - a new span while the closing span is still leaving
     - the closing span is sent whole if its lag 15 has been read from its
       bank. Otherwise it is dropped (counted, status bit 4 of the next
       span), and its words after the one on ``obuf_*`` are lost.
   * - two confirmations of one bit
     - the first counts, the second is ignored
   * - a prediction and the bit's start in one cycle
     - the prediction is used only if it was in the lane's queue before the cycle
   * - decoder write and predictor read of the store in one cycle
     - the write goes first, and the read waits
   * - two decoder writes, or two predictor reads
     - round-robin by channel
   * - an APB write while a commit is in flight
     - the write goes to the pclk copy; the transfer in flight keeps its values, and the channel's next commit carries the write
   * - an APB write to a channel whose commit is pending but not yet started
     - part of that commit
   * - two commits of one channel before the first starts
     - one transfer, with the values at its start
   * - APB reads of a status register while its mirror loads
     - the previous value or the new one, never a mix
   * - spans of several lanes ready at once
     - round-robin from the channel after the last served

Decoder restarts and irregular confirmations
--------------------------------------------

A channel's decoder and predictor start over when clk_msg applies a commit
that changes the channel's ``SF_PHASE``, ``PRN`` or ``ENABLE``, and when
presetn clears the clk_msg copy of the configuration, which disables every
channel. A commit that changes none of the three leaves them running, and so
does the resend of every channel after a configuration crossing restarts.
A release of rst_msg_n also starts them over, and clears the validity of every
stored word as well.

.. list-table:: After a start-over
   :header-rows: 1

   * - item
     - outcome
   * - confirmations of a channel whose ``ENABLE`` is 0 in clk_msg
     - ignored by the decoder, not counted in WORDS or PREDICTIONS
   * - the word being collected or checked, and a HOW whose anchor has not
       been given
     - dropped without a count
   * - a store write already requested
     - completes
   * - the channel's words after the start-over
     - none is stored until a word 0 and the HOW after it have been taken;
       a word 1 to 9 that comes first is discarded and counted in
       PREDICTIONS 31:16, and so is every later word of its subframe
   * - words stored before the start-over
     - stay valid, and predictions read them again
   * - the channel's predictions
     - none until the decoder has taken a HOW after the start-over. The
       start-over also clears the predictor's place, which moves on with the
       confirmed bits before that HOW without a prediction. With every bit
       confirmed, the first bit predicted is therefore ``L + 60`` of the
       first bit ``L`` confirmed after the HOW.

A commit reaches clk_msg after the COMMIT write's access phase and before the
channel's commit-pending bit in STATUS reads 0. The clear by presetn takes
effect on the second or third clk_msg edge after presetn falls and lasts until
the channel is committed again. A confirmation takes under 100 clk_msg periods
(2.44 us) on its way into the store, so a confirmation taken on ``trk_*``
from 100 clk_msg periods before the commit or the clear until it takes effect
can be handled under the old settings or the new ones. A word or a HOW with a
confirmation in that time may therefore be stored and may give an anchor, or
not, and the words of a channel whose ``SF_PHASE`` changes can be counted as
failing or discarded once more than either setting alone gives. A word that
is stored always holds the 30 bits that were confirmed for its place under
one setting.

A confirmation is placed by its epoch only, as under Decoders in the
specification, so its place does not depend on ``u mod 20``. A word is taken
only if each confirmation after its bit 0 has an epoch exactly 20 after the
channel's previous confirmation as the decoder received it. A confirmation
that names no bit, or a second confirmation of a bit, therefore breaks the
order:

.. list-table:: Irregular confirmations at the decoder
   :header-rows: 1

   * - confirmation
     - outcome
   * - one that names no bit, or repeats a bit other than bit 0, inside a
       word (after its bit 0 and before its bit 29)
     - that word is dropped without a count, and every later word of the
       subframe is discarded and counted in PREDICTIONS 31:16
   * - a repeat of a word's bit 0 right after it
     - the word opens again at the repeat. A word 0 is then taken as usual.
       Any other word is discarded and counted, and so is every later word
       of its subframe
   * - one that names no bit, or repeats a bit, between two words
     - the next word is discarded and counted unless it is a word 0, and
       every later word of the subframe likewise
   * - a missing bit
     - as for one that names no bit inside the word that misses it

The lanes ignore a confirmation that names no bit and count it (LANE_EVENTS
15:0), and they ignore a repeated one without a count (the specification,
Confirmations).
