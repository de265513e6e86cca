DWO block specification
=======================

The data-bit wipe-off block (``dwo``) removes the GPS L1 C/A navigation bits
from the 1 ms lag sums of the open-loop occultation channels of a spaceborne
receiver, so that each channel can integrate coherently over spans of 20 to
100 ms. Lag sums enter from the correlator bank on the west edge and are kept
for 48 ms in a delay line. One lane per channel removes the predicted bit sign
and the model's residual phase and accumulates the result. Confirmed bits from
the tracking channels enter on the north edge. They are decoded into a message
store, from which a predictor rebuilds the bits to come, and each confirmed bit
that disagrees with the sign that a lane applied starts a replay that corrects
the sums. Final span sums leave on the east edge.

The block is one level, ``dwo``, implemented flat on sky130hd. Ports and
registers are given in the interface description. The
checks on this specification are listed in the test plan at the end.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - origin
   * - ``CHANNELS``
     - 4
     - top-level parameter, accepted range 4 to 8, set from the first synthesis (below)
   * - lags per channel
     - 16
     - correlator bank
   * - lag sum
     - 8-bit signed I and Q
     - correlator bank
   * - epoch number
     - 0 to 59,999 (millisecond of the GPS minute)
     - see Epoch arithmetic
   * - delay line
     - 48 epochs, six 512x32 macros
     - 64 words an epoch at 8 channels
   * - accumulator
     - 18-bit signed, I and Q
     - derived below
   * - phase
     - 32-bit fraction of a cycle
     - derived below
   * - rotation index
     - 6 bits (64 points)
     - derived below
   * - scan chains
     - 24 (``scan_in[23:0]``, ``scan_out[23:0]``)
     - about 1,000 flops a chain

The channel count was set from the first synthesis of the full RTL, at the
slow corner with scan-ready flops (run r00 in runs/). Four channels
give 76,145 cells and five give 92,300, against a planned 84,000, so the
block has four. The 3-bit channel fields are kept, and a lag sum or a
confirmation for a channel of ``CHANNELS`` or more is taken and ignored.

The accumulator width follows from the rotator output. A rotated lag sum is at
most 180 in magnitude (see Rotation), and the longest span is 100 epochs, so a
span sum stays within 18,000 and a replay, which only changes the sign of
terms already present, stays within the same bound. Eighteen bits hold
plus or minus 131,071 and leave a factor of seven for the two's-complement
wrap, which is the arithmetic of the accumulators.

Epoch arithmetic
----------------

Every lag sum carries its channel, lag and epoch number. The epoch number is
the millisecond of the GPS minute, 0 to 59,999, and all epoch arithmetic is
modulo 60,000. Because 60,000 is a multiple of 48, 20, 6,000 and of every span
length of 1 to 5 bits times 20, slots, bit edges, subframe edges and span
edges stay where they are across the wrap. Differences are taken as
``(a - b) mod 60000``. A difference of 1 to 29,999 means that ``a`` is later
than ``b``.

A channel's timing is set by its subframe phase ``SF_PHASE`` (0 to 5,999), the
epoch number modulo 6,000 at which its subframes begin. For an epoch ``e``:

- ``u = (e - SF_PHASE) mod 60000``
- epoch within bit ``u mod 20``, bit number ``u div 20`` (0 to 2,999)
- span position ``(u div 20) mod SPAN_BITS``
- the epoch starts a bit when ``u mod 20 = 0``, and a bit is named by the
  epoch of its first millisecond
- the epoch is the first of a span when it starts a bit at span position 0,
  and the last of a span when ``u mod 20 = 19`` at span position
  ``SPAN_BITS - 1``

Ingest
------

Ingest registers every ``cor_*`` input in a flop at the west edge and drives
``cor_ready`` from a flop. ``cor_ready`` is low in reset and high from the
first clk_smp edge after the release of the domain's reset, and it stays high
outside reset, so ingest never stalls. One lag sum is accepted in each cycle
in which ``cor_valid`` and ``cor_ready`` are both high.

The correlator bank delivers each channel's 16 lag sums of an epoch in lag
order, 0 to 15. Channels may interleave, and epochs come in order. The first
lag sum of an epoch for a channel is its lag 0. Sums of a channel that is
disabled are written to the delay line and otherwise ignored. A channel's sums
may be left out of an epoch altogether, and the lane then treats the epoch as
missing (see Lane restarts).

Every accepted lag sum is written to the delay line in the cycle after it is
registered, and is passed with its epoch through the phase and timing
evaluation to its lane. The path from ``cor_*`` to the lane is six cycles long.

Delay line
----------

The delay line is a ring of 48 epochs held in six ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros, written on port 0 and read on port 1. Each word holds two lag sums.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
   * - slot
     - ``e mod 48``
   * - macro
     - ``slot div 8`` (0 to 5)
   * - address
     - ``(slot mod 8) * 64 + channel * 8 + lag div 2``
   * - word
     - even lag in bits 15:0, odd lag in bits 31:16, I in the low byte and Q in the high byte of each half
   * - write
     - one lag sum a cycle, through the byte mask (``0011`` or ``1100``)

The macro gives read data after the falling edge of its clock. Each macro's
``dout1`` goes straight into a register, with no logic in front of it, and the
replay engine uses only the registered word. Port 1 reads and port 0 writes
never address the same word in one cycle, because a replay is admitted only
for epochs that ingest is not writing (see Replay admission).

Phase and timing evaluation
---------------------------

Each channel has a residual-phase model set over APB: ``P0``, ``P1`` and
``P2`` (32 bits each, in units of 2^-32 cycle, per millisecond and per
millisecond squared) and a reference epoch ``T0``. For epoch ``e``:

- ``t = (e - T0) mod 60000``
- ``phase = (P0 + P1 * t + P2 * t * t) mod 2^32``

The evaluator is shared by all lanes and computes the phase directly for each
lag 0 that ingest accepts, in a pipeline that takes one evaluation a cycle,
together with the epoch's timing flags (first epoch of a bit, first and last
epoch of a span, epoch within bit, span position). Lags 1 to 15 of the epoch
use the values of their lag 0. The lag sums wait in ingest's pipeline for the
same number of cycles, so the first whole epoch after a release is rotated
like any other and the lanes need no start delay beyond that pipeline.

Rotation
--------

The rotation index is ``k = phase[31:26]``. The table holds
``C(k) = round(127 cos(2 pi k / 64))`` and ``S(k) = round(127 sin(2 pi k / 64))``,
rounding half away from zero. A lag sum ``(I, Q)`` is counter-rotated:

- ``yi = I * C(k) + Q * S(k)``
- ``yq = Q * C(k) - I * S(k)``
- ``ri = yi >>> 7`` and ``rq = yq >>> 7`` (arithmetic shift, rounding toward minus infinity)
- the contribution of the lag sum is ``s * ri`` and ``s * rq``, with the bit's sign ``s``
  applied after the shift, so a replay's ``-2 * s * ri`` removes it exactly

With ``|I|, |Q| <= 128`` and ``|C|, |S| <= 127`` the magnitude of ``yi`` is at
most 23,040 and that of ``ri`` at most 180, which is a 9-bit signed value.

Lane
----

Each lane serves one channel and holds, for each of the 16 lags, an open span
and a closing span of complex sums in two banks of 18-bit accumulators.

Sign and accumulation
~~~~~~~~~~~~~~~~~~~~~

A transmitted bit of 0 gives sign +1 and a bit of 1 gives sign -1. Each lane
holds its channel's predictions in a queue of four entries. A prediction for
an epoch that is already queued replaces that entry's value, and a prediction
that finds the queue full replaces the entries in turn.

At the first epoch of each bit the lane chooses the sign for the whole bit.
It applies the predicted bit if the queue holds an entry for that bit, and +1
otherwise. A lane that starts inside a bit chooses in the same way at its
first epoch, from the entry for that bit if the queue still holds one.
Entries for that bit and earlier bits are discarded at that moment, and
entries for later bits stay.

Each lag sum is multiplied by the bit's sign, counter-rotated by its epoch's
phase and added to the open span's accumulator of its lag. At the first epoch
of a span the result is written in place of the sum, so a bank needs no clear.
The accumulator update (read of the addressed sum, add, write) takes exactly
one cycle, so consecutive updates of one sum need no forwarding. The sign,
rotation and one-hot decode of lag and bank are pipelined ahead of it.

For every epoch in the delay line, the lane records in its history, indexed by
slot, the rotation index. For every bit of a held span it records the applied
sign and whether each of its epochs was accumulated since the lane last
started. Confirmations are compared with the span's own record of the bit,
never with a history slot that a later epoch may have rewritten.

Span rotation, release and drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spans are ``SPAN_BITS`` whole bits long (1 to 5, 20 to 100 ms) and aligned to
the channel's bit edges as given under Epoch arithmetic. When the first lag
sum of a new span arrives, the open span becomes the closing span and the
other bank becomes the open span.

The closing span is released for output at the first of these moments:

1. every bit in it is resolved, that is, confirmed and either in agreement
   with the applied sign, corrected by a replay, or refused a replay;
2. every unresolved bit in it is too old to replay (its first epoch is 46 or
   more epochs before the latest epoch ingest has taken);
3. the lane has taken lag 15 of the last epoch of the open span.

A replay that is running when the span is released completes first, and no
replay into the span is admitted after its release. Each bit of the span
that still waits for a replay is refused at the release, counted in REPLAYS
31:16 and flagged (status bit 2), and counts as resolved, so status bit 1 is
set only by a bit that was never confirmed. A released span is sent as soon
as the span output takes it.

The span output reads each word from the bank before it offers the word on
``obuf_*``, and reads lag 15 no later than the second cycle in which it
offers lag 14. Once lag 15 has been read, the bank is free and the span is
sent whole, with ``obuf_last``, and counted in SPANS 15:0, even if the next
span that the output starts is then dropped. A drop removes words of the
dropped span only.

A closing span whose lag 15 has not yet been read is dropped when the next
span needs its bank (the first lag sum of a new span), or 47 epochs after its
last epoch, whichever comes first. A span whose lag 15 is offered, or whose
lag 14 has been offered for a cycle, is therefore never dropped. A running
replay into a dropped span is abandoned and counted as refused. Words of the
span that were already sent stay sent, the word on ``obuf_*`` completes its
handshake, and every later word of the span is lost, so the span arrives
without ``obuf_last``. The drop is counted and flagged in the next span of
the channel (``obuf_status`` bit 4). With the correlator's epochs at least 500
clk_smp cycles apart, which the 1 ms epoch gives by a factor of 200, a span
whose output is ready is never dropped.

Therefore every span has left its bank within 48 epochs of its last epoch,
and a span of one bit takes confirmations until its next span's last epoch
ends, about 20 ms after its own bit.

Confirmations
~~~~~~~~~~~~~

A confirmation names a channel, a bit (by its first epoch) and its value. The
lane takes it as follows, in this order:

- channel disabled, or lane not started: ignored and counted;
- epoch is not the first of a bit: ignored and counted;
- bit not in a held span (closing span released or gone, or a bit that has
  not started): ignored and counted;
- bit already confirmed: ignored, not counted;
- value equals the applied bit: the bit is resolved;
- otherwise the bit is queued for a replay.

A confirmation is matched to the bits of each held span on that span's own
bit grid, so a closing span kept across a commit that moves ``SF_PHASE``
still takes confirmations of its bits.

A confirmation may arrive before the lane has taken the bit's last epoch. The
replay then waits until the lane has taken lag 15 of that epoch.

Lane restarts
~~~~~~~~~~~~~

A lane is started by the first lag 0 that it takes after any of: the release
of clk_smp's reset, the channel's enable, a commit that changes the channel's
``SF_PHASE`` or ``SPAN_BITS``, or a jump in its epochs (a lag 0 whose epoch is
not one after the channel's previous epoch). A restart discards the open span
and clears the history's accumulated flags, and the first span after it begins
at the restart epoch and carries the partial flag. A held closing span stays
and is released and sent as usual. A replay into the discarded open span is
abandoned and counted as refused, and an abandoned replay's sums still in the
read register or the lane's pipeline are discarded, so they never reach the
bank that the next span takes.

A disable of the channel, by a commit or by presetn's clear of the
configuration, discards the open span and stops the lane at the channel's next
lag 0. A replay into the open span that ends before that lag 0 counts as
applied, and one still running then is abandoned and counted as refused. The
closing span is released and sent or dropped as usual.

Lag sums of an epoch whose lag 0 the lane did not take after its start (the
tail of an epoch cut by a reset) are ignored.

Replay
------

Replay admission
~~~~~~~~~~~~~~~~

A lane requests a replay of bit ``b`` once it has taken lag 15 of epoch
``b + 19``. Each lane passes one request at a time to the replay engine,
closing span first and earliest bit first, and passes the next once that
replay has ended or been refused. The engine judges a request when it serves
it, and admits it if all of these hold, with ``E`` taken at that time:

- ``(E - b) mod 60000 <= 45``, where ``E`` is the latest epoch that ingest has
  taken, so that the bit's first epoch is not overwritten before its reads end;
- every epoch ``b`` to ``b + 19`` is marked accumulated in the lane's history,
  so a bit that straddles a reset or a restart is refused;
- the bit's span is held and not released.

Any other replay is refused, counted, and flagged in the span's status
(bit 2). A request whose span is released, dropped or discarded while it
waits is refused at that moment. A refused bit counts as resolved.

Replay reads
~~~~~~~~~~~~

The replay engine serves one replay at a time. An admitted replay reads the
bit's 20 epochs of its channel, eight words an epoch (160 words), on port 1 at
one word a cycle, and feeds the lane two lag sums a word. For each lag sum the
lane rotates again with the recorded rotation index and adds ``-2 * s * rot``
to the span that holds the epoch, where ``s`` is the applied sign. The bit's
recorded sign is then changed to the confirmed one, the span's replayed flag
(status bit 3) is set and the bit is resolved.

Ingest has priority in the lane. A replay that meets no other replay and no
ingest into its own lane ends within 400 clk_smp cycles of the later of
the tracking-link handshake and the bit's last lag sum. The budget is about
330 cycles: 12 for the confirmation crossing, 320 for the lag sums and 8 for
the pipelines.

Span output
-----------

The span output sends one span at a time, as 16 words on ``obuf_*``, lags 0 to
15, with ``obuf_last`` on lag 15. It chooses the next span once the previous
span's lag 15 has been read from its bank, or once the span being sent is
dropped, from the spans released by then, round-robin from the channel after
the last one served. Each word carries the channel, lag, span sums (I and Q),
the span's first accumulated epoch and its status. ``obuf_valid`` is a flop
cleared by reset, and a word that is offered stays unchanged until
``obuf_ready`` takes it.

.. list-table:: ``obuf_status``
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - partial: the first span after a start or restart of the lane, also
       one that begins on its nominal first epoch
   * - 1
     - unresolved: a bit was sent unconfirmed, with its predicted or +1 sign
   * - 2
     - refused: a replay into the span was refused or abandoned
   * - 3
     - replayed: a replay corrected the span
   * - 4
     - the channel's previous span was dropped

Tracking input, decoders and message store
------------------------------------------

Tracking input
~~~~~~~~~~~~~~

A transfer on ``trk_*`` is one confirmed bit: channel, the bit's first epoch
and the transmitted bit value. ``trk_ready`` is a flop, low in reset. Each bit
is held until the decoder of its channel has taken it and the confirmation
crossing has taken it or is not running (clk_smp in reset or restarting). In
the last case the confirmation goes to the decoder only and is not delivered
to the lanes. The next bit is taken once the held one has gone, at the rate
given in the interface description. The tracking link is therefore held,
never lost, while clk_smp is stopped with a full crossing.

Decoders
~~~~~~~~

Each channel has a subframe decoder. It places each confirmed bit by its
epoch: ``k = (u mod 6000) div 20`` is the bit of the subframe (0 to 299), word
``w = k div 30`` and bit ``j = k mod 30`` of the word (``u`` as under Epoch
arithmetic). A word is taken only if its 30 bits arrive in order with no gap, that is,
each confirmation after the word's bit 0 has an epoch exactly 20 after the
channel's previous confirmation (the interface description, Decoder restarts
and irregular confirmations).
Its parity is checked as in IS-GPS-200 (Navstar GPS Space Segment/Navigation
User Interfaces, section 20.3.5), with ``D29*`` and ``D30*`` from the previous
word of the same subframe, or 0 for word 0. Data bits are
``d(n) = D(n) xor D30*`` for ``n = 1`` to 24, and

- ``D25 = D29* ^ d1 ^ d2 ^ d3 ^ d5 ^ d6 ^ d10 ^ d11 ^ d12 ^ d13 ^ d14 ^ d17 ^ d18 ^ d20 ^ d23``
- ``D26 = D30* ^ d2 ^ d3 ^ d4 ^ d6 ^ d7 ^ d11 ^ d12 ^ d13 ^ d14 ^ d15 ^ d18 ^ d19 ^ d21 ^ d24``
- ``D27 = D29* ^ d1 ^ d3 ^ d4 ^ d5 ^ d7 ^ d8 ^ d12 ^ d13 ^ d14 ^ d15 ^ d16 ^ d19 ^ d20 ^ d22``
- ``D28 = D30* ^ d2 ^ d4 ^ d5 ^ d6 ^ d8 ^ d9 ^ d13 ^ d14 ^ d15 ^ d16 ^ d17 ^ d20 ^ d21 ^ d23``
- ``D29 = D30* ^ d1 ^ d3 ^ d5 ^ d6 ^ d7 ^ d9 ^ d10 ^ d14 ^ d15 ^ d16 ^ d17 ^ d18 ^ d21 ^ d22 ^ d24``
- ``D30 = D29* ^ d3 ^ d5 ^ d6 ^ d8 ^ d9 ^ d10 ^ d11 ^ d13 ^ d15 ^ d19 ^ d22 ^ d23 ^ d24``

A word whose previous word was not taken is discarded and counted, and so is
a word that fails parity. Word 0 must carry the preamble ``10001011`` in
``d1`` to ``d8``, and is held until word 1 (the HOW) is taken. The HOW gives
the TOW count of the next subframe (``d1`` to ``d17``) and the subframe ID
(``d20`` to ``d22``, 1 to 5). A subframe whose word 0 or HOW is missing or
wrong has none of its words stored. Each taken word's 24 data bits are
written to the store, and each HOW also gives the channel's predictor a new
anchor: the epoch of the subframe's first bit, its own TOW count (the HOW's
minus one, modulo 100,800) and its ID.

Message store
~~~~~~~~~~~~~

Three ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, used on port 0 only.
Each word holds ``d1`` in bit 23 down to ``d24`` in bit 0, with bits 31:24 zero.

.. list-table::
   :header-rows: 1

   * - subframes
     - macro
     - address
   * - 1 to 3 of satellite ``s`` (0 to 31)
     - ``s div 16``
     - ``(s mod 16) * 32 + (ID - 1) * 10 + w``
   * - 4 and 5, page ``p`` (0 to 24)
     - 2
     - ``(ID - 4) * 250 + p * 10 + w``

The page of a subframe 4 or 5 is ``(TOW div 5) mod 25`` of its own TOW count.
A validity table of one bit a stored word (146 records of 10 words) is
cleared by clk_msg's reset, set by each write, and read with each word. The
arbiter gives decoder writes priority over predictor reads and serves one
access a cycle, round-robin within each kind. Port 1 of each macro is tied
inactive.

Predictors
~~~~~~~~~~

Each channel has a predictor, which sends the transmitted bits that it expects
into the prediction crossing, each with the bit's first epoch. After each
confirmed bit ``L`` of its channel it sends every bit up to ``L + 60`` (three
bits ahead), from the one after the last that it sent, or from ``L + 20`` when
``L`` is at or past that bit, so bits already confirmed are not sent. A bit
that gets no prediction counts as sent for this rule. Only a confirmation
whose epoch is the first of a bit under the channel's ``SF_PHASE`` moves the
predictor. Any other confirmation names no bit and is seen by the decoder
alone. A flush of the
prediction crossing, a start-over of the channel's decoder (the interface
description, Decoder restarts) and the predictor's own reset clear its place,
and it starts again from ``L + 20`` of the next confirmed bit. The lanes are
therefore refilled within three bits of any clk_smp restart (see Resets).
While the prediction crossing does not run, the predictors send nothing and
PREDICTIONS 15:0 does not count, but each still takes the anchors that its
decoder gives. An anchor is kept until the next HOW, a start-over or a
clk_msg reset. Its age is judged from epochs modulo 60,000, so a channel
whose confirmations stop for a minute or more with no HOW in between must be
committed again (a start-over) before its predictions can be used.

For bit ``b`` with the latest anchor ``(A, TOW_A, ID_A)`` and
``D = (b - A) mod 60000``:

- no prediction if there is no anchor or ``D >= 30000``;
- ``n = D div 6000``, subframe TOW ``TOW_A + n`` (modulo 100,800), ID ``((ID_A - 1 + n) mod 5) + 1``;
- ``k = (D mod 6000) div 20``, word ``w = k div 30``, bit ``j = k mod 30``;
- word 1 is rebuilt: ``d1`` to ``d17`` are the next subframe's TOW count, ``d18``
  and ``d19`` come from the stored HOW, ``d20`` to ``d22`` are the ID, and ``d23``
  and ``d24`` are chosen so that ``D29`` and ``D30`` are 0;
- other words are read from the store, and a word that is not valid gives no prediction;
- the transmitted bit is ``d(j+1) xor D30*`` for ``j < 24`` and the parity
  bit ``D(j+1)`` otherwise, with ``D29*`` and ``D30*`` of word 0 taken as 0 and
  the others computed from the rebuilt words before it.

Each bit is rebuilt from the store's words as they are when it is predicted.
A predictor keeps the words that it has read for the next bits, and every
store write, of any channel, drops them, so the next bit reads its words
again. A write granted after the last read for a bit and before the bit is
sent is not seen by that bit.

A bit that gets no prediction is not sent, and its lane applies +1.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - kind
     - width
     - discarded by a reset of either side
   * - predicted bits
     - clk_msg, clk_smp
     - Gray-pointer FIFO, 8 entries
     - channel, epoch, bit
     - entries not yet read
   * - confirmations
     - clk_msg, clk_smp
     - Gray-pointer FIFO, 8 entries
     - channel, epoch, bit
     - entries not yet read
   * - STATUS bit 0
     - clk_smp, pclk
     - level, two-stage synchronizer
     - ``smp_mirror_ends_running`` (clk_smp ends of the mirrors with pclk)
     - nothing
   * - STATUS bit 1
     - clk_msg, pclk
     - level, two-stage synchronizer
     - ``msg_mirror_ends_running`` (clk_msg ends of the mirrors with pclk)
     - nothing
   * - STATUS bit 2
     - clk_smp, pclk
     - level, two-stage synchronizer
     - ``smp_fifo_ends_running`` (clk_smp ends of both FIFOs)
     - nothing
   * - STATUS bit 2
     - clk_msg, pclk
     - level, two-stage synchronizer
     - ``msg_fifo_ends_running`` (clk_msg ends of both FIFOs)
     - nothing
   * - configuration
     - pclk, clk_smp
     - mirror
     - channel, P0, P1, P2, T0, SF_PHASE, SPAN_BITS, ENABLE
     - the load in flight, which is sent again
   * - configuration
     - pclk, clk_msg
     - mirror
     - channel, SF_PHASE, PRN, ENABLE
     - the load in flight, which is sent again
   * - status
     - clk_smp, pclk
     - mirror
     - counters and the latest epoch
     - the load in flight
   * - status
     - clk_msg, pclk
     - mirror
     - counters
     - the load in flight

Every word that a crossing accepts while both of its ends run arrives once
and intact. A mirror's source loads a new value only after the previous load
has been acknowledged.

The level crossings bring the run state of the FIFO and mirror ends outside
pclk to STATUS (the interface description, Registers). There is one for each
of STATUS bits 0 to 2. Bit 2 watches ends in both clk_smp and clk_msg, so its
crossing has a source flop and a synchronizer in each and takes two rows of
the table. The three level crossings therefore have four source flops and
four synchronizers. Each source flop is loaded on every edge of its clock
with the AND of the run states of its group of ends, and it drives the first
stage of a two-stage ``dwo_sync`` in pclk with no logic between, so the
synchronizer never samples a glitch. In pclk the bits of the mirrors are also
ANDed with the run state of the mirrors' own pclk ends, so a bit is high only
while every end that it watches runs. A level carries no words, and a reset
of either side only holds its bit low until the ends run again.

Reset of a crossing
~~~~~~~~~~~~~~~~~~~

A reset of one domain never changes a flop of another domain, except the
first stage of a synchronizer or of a partner monitor. Each end of a crossing
is cleared by its own domain's reset as every other flop of the domain, and by
its partner's reset only synchronously, on its own clock edge, through a
monitor. The words that a reset discards stay as in the table above, and a
clock may stop with or without a reset. A level crossing has no monitor. Its
source flop is cleared by the domain reset of clk_smp or clk_msg and its
synchronizer by that of pclk, and no partner reset reaches either.

Every end of a FIFO or a mirror holds one ``dwo_cdc_link``, which watches the
partner's reset and runs the restart handshake with the partner end. An end in
domain X whose partner is domain Y has these parts:

.. list-table:: Parts of a crossing end
   :header-rows: 1

   * - part
     - flops
     - reset
   * - partner monitor
     - ``first``, ``echo_block`` and ``echo_block_first`` of
       ``dwo_reset_monitor``, all three set asynchronously by Y's raw reset
       port and cleared on each X edge; ``middle`` and ``partner_reset_seen``
       (the second and third stages of ``first``), ``echo_block_late`` (the
       second stage of ``echo_block_first``) and ``seen_late``, clocked by X
     - none from X; the three are set by Y's port
   * - partner pending
     - ``pending``, set from ``partner_reset_seen`` and held until Y's request is seen
       after the monitor has been low for two edges
     - none
   * - request and echo synchronizers
     - two stages each, for Y's ``req`` and Y's ``echo``
     - none
   * - handshake and control
     - ``req``, ``echo``, ``done`` and the end's valid, ready and held flags
     - X's domain reset, asynchronously
   * - state that Y samples
     - Gray pointers and binary pointers, the mirror's request and acknowledge
       toggles and the held word
     - never asynchronously; pointers and toggles cleared synchronously (see
       below), the held word never cleared
   * - synchronizers of Y's pointers or toggles
     - three stages (``dwo_sync`` with ``STAGES`` 3), one more than the
       request and echo synchronizers, since the monitor takes two edges
     - X's domain reset, asynchronously

The end's ``hold`` is ``partner_reset_seen OR pending``, and the end runs while
``done AND NOT hold``. Both are formed from flops of X only, so every output
of the end (``wr_ready``, ``rd_valid``, ``src_ready``, ``src_flushed``,
``dst_valid``) changes only on an X edge. ``rd_valid``, ``src_ready`` and
``dst_valid`` are gated by ``hold`` from the edge on which ``partner_reset_seen``
rises, and the destination's capture of a held word is gated on the same
edge.

Clear by the partner
^^^^^^^^^^^^^^^^^^^^

The monitor's ``first`` is set while Y's raw reset is low, so a reset of any
length is caught, also while X's clock is stopped. Because ``first`` changes
at any time after Y's port falls, it is taken through ``middle`` before
``partner_reset_seen`` holds the end, so the flop that may go metastable
drives one flop only. The end is held from the second X edge after ``first``
is set. While it is held, the end clears on each
X edge its pointers and toggles and its valid and held flags. Its
synchronizers keep sampling, so they show the partner's cleared pointers and
toggles before the end runs again. ``pending`` keeps the end held after Y's reset has ended, until Y's
restart request (below) is seen high, sampled at least one X edge after
the monitor's ``first`` fell. Y's request was cleared asynchronously by Y's reset, so a
request seen then was raised after Y's own clear.

The partner's reset port reaches three flops of each crossing end, the first
stage of the end's partner monitor and the two flops of its echo block.

.. list-table:: Partner resets at the crossing ends
   :header-rows: 1

   * - crossing end
     - partner reset
     - first stage
   * - predicted bits, clk_msg end
     - ``rst_smp_n``
     - ``u_pred_fifo.wr_link.monitor.first``
   * - predicted bits, clk_smp end
     - ``rst_msg_n``
     - ``u_pred_fifo.rd_link.monitor.first``
   * - confirmations, clk_msg end
     - ``rst_smp_n``
     - ``u_conf_fifo.wr_link.monitor.first``
   * - confirmations, clk_smp end
     - ``rst_msg_n``
     - ``u_conf_fifo.rd_link.monitor.first``
   * - configuration, pclk end
     - ``rst_smp_n``
     - ``u_smp_cfg_mirror.src_link.monitor.first``
   * - configuration, clk_smp end
     - ``presetn``
     - ``u_smp_cfg_mirror.dst_link.monitor.first``
   * - configuration, pclk end
     - ``rst_msg_n``
     - ``u_msg_cfg_mirror.src_link.monitor.first``
   * - configuration, clk_msg end
     - ``presetn``
     - ``u_msg_cfg_mirror.dst_link.monitor.first``
   * - status, clk_smp end
     - ``presetn``
     - ``u_smp_stat_mirror.src_link.monitor.first``
   * - status, pclk end
     - ``rst_smp_n``
     - ``u_smp_stat_mirror.dst_link.monitor.first``
   * - status, clk_msg end
     - ``presetn``
     - ``u_msg_stat_mirror.src_link.monitor.first``
   * - status, pclk end
     - ``rst_msg_n``
     - ``u_msg_stat_mirror.dst_link.monitor.first``
   * - predicted bits, clk_msg end
     - ``rst_smp_n``
     - ``u_pred_fifo.wr_link.monitor.echo_block``
   * - predicted bits, clk_smp end
     - ``rst_msg_n``
     - ``u_pred_fifo.rd_link.monitor.echo_block``
   * - confirmations, clk_msg end
     - ``rst_smp_n``
     - ``u_conf_fifo.wr_link.monitor.echo_block``
   * - confirmations, clk_smp end
     - ``rst_msg_n``
     - ``u_conf_fifo.rd_link.monitor.echo_block``
   * - configuration, pclk end
     - ``rst_smp_n``
     - ``u_smp_cfg_mirror.src_link.monitor.echo_block``
   * - configuration, clk_smp end
     - ``presetn``
     - ``u_smp_cfg_mirror.dst_link.monitor.echo_block``
   * - configuration, pclk end
     - ``rst_msg_n``
     - ``u_msg_cfg_mirror.src_link.monitor.echo_block``
   * - configuration, clk_msg end
     - ``presetn``
     - ``u_msg_cfg_mirror.dst_link.monitor.echo_block``
   * - status, clk_smp end
     - ``presetn``
     - ``u_smp_stat_mirror.src_link.monitor.echo_block``
   * - status, pclk end
     - ``rst_smp_n``
     - ``u_smp_stat_mirror.dst_link.monitor.echo_block``
   * - status, clk_msg end
     - ``presetn``
     - ``u_msg_stat_mirror.src_link.monitor.echo_block``
   * - status, pclk end
     - ``rst_msg_n``
     - ``u_msg_stat_mirror.dst_link.monitor.echo_block``
   * - predicted bits, clk_msg end
     - ``rst_smp_n``
     - ``u_pred_fifo.wr_link.monitor.echo_block_first``
   * - predicted bits, clk_smp end
     - ``rst_msg_n``
     - ``u_pred_fifo.rd_link.monitor.echo_block_first``
   * - confirmations, clk_msg end
     - ``rst_smp_n``
     - ``u_conf_fifo.wr_link.monitor.echo_block_first``
   * - confirmations, clk_smp end
     - ``rst_msg_n``
     - ``u_conf_fifo.rd_link.monitor.echo_block_first``
   * - configuration, pclk end
     - ``rst_smp_n``
     - ``u_smp_cfg_mirror.src_link.monitor.echo_block_first``
   * - configuration, clk_smp end
     - ``presetn``
     - ``u_smp_cfg_mirror.dst_link.monitor.echo_block_first``
   * - configuration, pclk end
     - ``rst_msg_n``
     - ``u_msg_cfg_mirror.src_link.monitor.echo_block_first``
   * - configuration, clk_msg end
     - ``presetn``
     - ``u_msg_cfg_mirror.dst_link.monitor.echo_block_first``
   * - status, clk_smp end
     - ``presetn``
     - ``u_smp_stat_mirror.src_link.monitor.echo_block_first``
   * - status, pclk end
     - ``rst_smp_n``
     - ``u_smp_stat_mirror.dst_link.monitor.echo_block_first``
   * - status, clk_msg end
     - ``presetn``
     - ``u_msg_stat_mirror.src_link.monitor.echo_block_first``
   * - status, pclk end
     - ``rst_msg_n``
     - ``u_msg_stat_mirror.dst_link.monitor.echo_block_first``

Clear by the own domain
^^^^^^^^^^^^^^^^^^^^^^^

X's domain reset clears the end's control flops (``req``, ``echo``, ``done``,
valid, ready and held flags) asynchronously, so the end stops writing,
reading and loading at once. The state that Y samples keeps its value while
Y may still sample it. Pointers and toggles are cleared synchronously on the
K-th X edge after the port rises, the edge on which X's reset synchronizer releases the domain
(``state_clear`` of ``dwo_reset_sync``). Each domain's ``dwo_reset_sync`` is a
chain of K flops cleared by the raw port, so for every reset of at least the
minimum length the release comes K X edges after the port rises and the
K-edge clear follows. While both ends are held, either end also clears its
state on its own edges before that, which no running partner can see. FIFO
storage has no reset, and a mirror's held word is never cleared. Nor is a
mirror's destination word, which changes only on the edge that loads a word,
so the configuration copies that sample it never find it moving. A
destination whose clock was stopped with a load's toggle in its
synchronizer takes the held word on its first edge after the stop, before its
monitor holds it, so a cleared word would be delivered for one cycle in place
of the load (Protocol models, Held word). Keeping the word delivers the load
that was in flight, which the reset may discard but may also deliver. The
source sends every channel again after its restart (``src_flushed``), so the
kept word is never taken as new.

Restart
^^^^^^^

An end that leaves its own reset is held until its partner has cleared since
that reset. It runs a four-phase request and echo with the partner end:

1. X raises ``req`` once it sees Y's ``echo`` low.
2. Y, holding since it saw X's reset, sees ``req`` high after its blank, drops
   ``pending`` and raises ``echo`` one edge later.
3. X sees ``echo`` high, sets ``done`` and drops ``req``. The end runs.
4. Y sees ``req`` low and drops ``echo``.

Y answers with ``echo`` only while it is not held, out of its own reset, and
while its monitor's ``echo_block`` is low. The last term means that an end
whose clock was stopped while its partner was reset never answers from a
request held in its synchronizer since before the stop. If the partner's
port was released during the stop, ``middle`` takes ``first`` on the first
edge and ``partner_reset_seen`` rises only on the second, so the block must
cover both edges. ``echo_block`` and ``echo_block_first`` are set by the
same port as ``first``, and ``echo_block_late`` takes ``echo_block_first``
one edge later, so the echo is blocked by ``echo_block`` on the first edge
after the release and by ``echo_block_late`` on the second. Each flop that a
partner's port sets feeds exactly one flop of the end's clock (``first``
feeds ``middle``, ``echo_block`` feeds ``echo``, ``echo_block_first`` feeds
``echo_block_late``). A stopped partner only
delays the start: X waits in step 1 or 2 until Y's clock runs. When both
domains are reset, each end is initiator of its own handshake and answers the
other one. An end runs once its own handshake has completed and it has seen
its partner's request, which may come before the partner's own handshake has
completed. The partner cannot transfer until it runs, so nothing is lost.

A mirror's source raises ``src_flushed`` in the first cycle in which it runs,
and the register file then sends every channel again.

Timing of the clear
^^^^^^^^^^^^^^^^^^^

Let T be X's period, T_Y the period of a partner Y and T_P the longest
partner period, B the bound on the route of a raw reset to each monitor's
first stage, D the bound on the route of a request or echo between the ends,
and M = 1.0 ns for setup, clock-to-output and resolution. B is a max-delay
constraint of 8.0 ns in the ``func`` and ``idle`` modes, and D is the crossing
bound of the pair (one clk_smp period, 9.775 ns, where clk_smp is an end, and
one clk_msg period, 24.437 ns, between clk_msg and pclk). Both count, like
every port delay of the block, from the clock's mean arrival at the port
registers, so the routes themselves are shorter. The first X edge after an
assertion or a release can come at once, so the j-th X edge after it comes at
least (j - 1) T later.

- Isolation before the shared state changes. Y's ``partner_reset_seen`` is
  high after the second Y edge that comes B + M after X's assertion. X's
  state that Y samples changes on X's K-th edge after the port rises, and Y's
  three-stage synchronizer shows the change after the third Y edge from it,
  so Y holds first whenever (K - 1) T > B + M, which every K of at least 2
  meets.
- No stale echo. Y can raise ``echo`` for a request of before X's reset only
  on an edge before its ``echo_block`` is set, and drops it on the next edge,
  at most T_P + B + M after the assertion. The echo reaches X's echo
  synchronizer within D. A stale echo taken by that synchronizer on X's K-th
  edge would set ``done`` on edge K + 2, with the request of edge K + 1
  unanswered, so it must have fallen by then: (K - 1) T > T_P + B + M + D.
- A write or load cut by an assertion inside the setup window can move a Gray
  pointer or toggle at the assertion. Y's three-stage synchronizer shows it
  after the third Y edge from it at the earliest, and ``partner_reset_seen``
  is high by then when B + M < T_Y for every partner, the shortest being
  9.775 ns.
- A request of Y from before Y's own reset may still be seen by X after X's
  blank, because the assertion of Y's chain is not timed and the request
  travels D. It does no harm: an end raises ``req`` only while ``done`` is
  low, and until ``done`` is set it has not changed its pointers, toggles or
  held word since its reset.

.. list-table:: K of each domain (B = 8.0 ns, M = 1.0 ns)
   :header-rows: 1

   * - domain
     - T
     - T_P, D
     - smallest K with (K - 1) T > T_P + B + M + D
     - margin
   * - clk_smp
     - 9.775 ns
     - 40.0 ns (pclk), 9.775 ns
     - 8
     - 9.65 ns
   * - clk_msg
     - 24.437 ns
     - 40.0 ns (pclk), 24.437 ns
     - 5
     - 24.3 ns
   * - pclk
     - 40.0 ns
     - 24.437 ns (clk_msg), 24.437 ns
     - 3
     - 22.1 ns

The second condition is the one that sets K. B + M = 9.0 ns is below the
shortest partner period, 9.775 ns, as the third condition needs. The protocol
model takes the orderings of the first three conditions as preconditions of
its rules (Protocol models, Crossing model). The testbench asserts that the
state that a partner samples changes, from the own reset's assertion to the
release edge, only on the release edge or on an edge on which the end holds
(Testbench, Crossing assertions).

The margins are for resets of at least the minimum length that reach every
flop of the chain and every monitor. A shorter pulse, or a glitch that
reaches the chain and not a monitor or the other way round, can leave an end
running beside a cleared partner or waiting for a request that never comes.
The raw resets must therefore come from glitch-free flops of the clock
controller, and after a pulse shorter than the minimum both domains of every
crossing of that reset are reset again (Reset and clock-stop sequence).

Test mode
^^^^^^^^^

In test mode each domain takes its reset port directly, and neither flop of
the monitor is set by the partner's port, so scan controls every flop and no
port of another domain reaches a flop of the domain under test. The ends in
the domain under test still restart after its reset, so the STATUS bits that
watch them read low until they run again, while the partner ends keep
running.
``state_clear`` comes from the reset chain in every mode, and the chain's
flops are on the scan chains, so a raw reset port reaches no data pin in
any mode.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

The clk_smp and clk_msg copies of the configuration have no reset of their own
domain. They are cleared in their own clock while the configuration crossing's
monitor sees presetn (``dst_partner_reset_seen``, the ``partner_reset_seen``
of the destination's link). It has no local reset, so a reset of clk_smp or
clk_msg alone leaves them, and the lanes resume with their configuration at
once, whether or not pclk runs. After every restart of a configuration
crossing the register file sends every channel again, with the values then in
the registers, so writes not yet committed take effect with the resend.

Each write to a copy is settled ahead in flops that no reset of the domain
clears, because a reset asserted inside the window of a writing edge would
leave each bit of the copy old or new on its own. A record and its channel
are taken from the mirror's destination word on the edge that takes it, and
stored on the next edge, with the write enable resolved in a single flop. A
lag 0 passes two such stages before it loads the active copy, and the second
stage drops it once a flop cleared by the reset shows the reset. A reset
asserted at any phase therefore leaves each copy wholly old or wholly new,
given that the single enable flop settles within a clock period, as a
synchronizer's first stage does. Because every domain is reset at power-up, each monitor's first stage is set
then, and the copies are cleared on the first edges of their clock.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``clk_smp``
     - 9.775 ns (102.3 MHz)
     - receiver synthesizer, stopped between occultations
     - ingest, delay line, phase evaluation, lanes, replay, span output
   * - ``clk_msg``
     - 24.437 ns (40.92 MHz)
     - always-on reference divider
     - tracking input, decoders, store, predictors
   * - ``pclk``
     - 40 ns (25 MHz)
     - spacecraft bus controller
     - registers

The three clocks are asynchronous. Each lane's clock passes through one
``sky130_fd_sc_hd__sdlclkp`` behind ``dwo_clock_gate``, enabled while the
channel is enabled or the lane holds a span or a replay, with its test enable
driven by ``scan_en``.

Resets
~~~~~~

``rst_smp_n``, ``rst_msg_n`` and ``presetn`` are active low. Each asserts its
domain asynchronously and is released by the domain's own ``dwo_reset_sync``,
a chain of K flops, which is the only source of the release of the domain's
own reset, so the release reaches every flop of the domain in the same cycle,
K edges of the domain's clock after the port rises. The same chain gives
``state_clear`` on the release edge, which clears the crossing state that the
partners sample (see Reset of a crossing). A port also sets the first stage
and the echo block of the partner monitor in each crossing end of its partner
domains, and reaches no other flop outside its domain. In test mode a multiplexer after
each chain gives the flops the reset port itself.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - K
     - what it clears
     - what it leaves
   * - ``rst_smp_n``
     - 2 clk_smp periods (19.6 ns); clk_smp may be stopped
     - 8 (release 8 clk_smp edges after the port rises)
     - ingest, lanes (spans, history, prediction queues), replay queue, span
       output, its ends of the four crossings at once and their shared state
       on the K-th edge, counters of clk_smp, its two source flops of the
       level crossings; the partner ends on their own edges
     - delay-line contents (unused until rewritten), the clk_smp configuration copy
   * - ``rst_msg_n``
     - 2 clk_msg periods (48.9 ns)
     - 5
     - tracking input, decoders, store validity table, predictors and their
       anchors, its ends of the four crossings as for clk_smp, counters of
       clk_msg, its two source flops of the level crossings; the partner ends
       on their own edges
     - store macro contents (invalid until rewritten), the clk_msg configuration copy
   * - ``presetn``
     - 2 pclk periods (80 ns)
     - 3
     - all registers to their reset values, its ends of the four mirrors as
       for clk_smp, the four synchronizers of the level crossings; the
       partner ends on their own edges
     - nothing; the clk_smp and clk_msg copies are cleared in their own clocks

The minimum length covers the asynchronous assertion of the domain and the
setting of each partner monitor's first stage. Nothing else needs the clocks
to run during a reset: every control flop of a domain is cleared
asynchronously, the K-edge clear runs once the clock runs, and each crossing
end starts again after its restart handshake, which waits for a stopped
partner. A pulse shorter than the minimum that reaches some of these flops
and not others is outside this specification.

Effects seen at the ports:

- ``cor_ready``, ``obuf_valid`` and ``trk_ready`` are low in reset and for the
  first cycle after the release (``cor_ready`` and ``trk_ready`` rise at the
  first edge after the chain releases, K edges after the port rises;
  ``obuf_valid`` when a span is ready).
- A clk_smp reset loses the open and closing spans, queued replays and
  predictions held in the lanes. The first span after it is partial and
  starts at the first epoch whose lag 0 is taken after the release. Its sums
  are complete for every epoch from that one.
- A clk_msg reset loses the store's validity, decoder state and anchors, so
  there are no predictions until a subframe's HOW has been decoded again.
  Confirmations in flight to the lanes are lost, and their bits stay
  unresolved.
- A pclk reset returns the registers to their reset values (all channels
  disabled), which the clk_smp and clk_msg copies follow. APB reads of
  counters return zero until the status mirrors deliver again.
- A STATUS bit reads low from a reset of either of its domains until its
  crossings run again. Bit 2 also reads low for a few pclk edges after a pclk
  reset, which clears its synchronizers. The bounds are given in the Reset and
  clock-stop sequence.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - all three at their periods
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``idle``
     - ``clk_msg``, ``pclk``
     - ``test_mode`` 0, ``scan_en`` 0, ``clk_smp`` 0, ``rst_smp_n`` 0
   * - ``shift``
     - all three at 40 ns, same names
     - ``test_mode`` 1, ``scan_en`` 1

In the ``idle`` mode the clk_smp ends are held in reset, so STATUS bits 0 and 2
read low.

Full scan is inserted after synthesis. Chains never mix clock domains, hold
about 1,000 flops each and never end on a synchronizer's first stage. The scan
ports are declared in the RTL, with ``scan_out`` tied low until the chains are
stitched.

Floorplan and clocking
----------------------

The outline is a rectangle of aspect 1.5, long side east and west, sized for
55% utilization of cells and macros from the first synthesis's area with scan
flops. Each macro is 683.1 by 416.5 um (0.285 mm2), 2.56 mm2 for nine. The
delay-line macros form two rows of three at the south-west, 60 um apart, with
a 40 um channel at the west edge. The upper row (FS) and the lower row (N)
face each other across a read channel that holds every ``dout1`` face, the
read registers and the replay engine, and opens east toward the lanes. The
store macros stand in a row along the north edge, orientation N, with port 0
facing south onto a clk_msg strip that holds the arbiter and the store's
registers. The lanes fill the central band in channel order from west to east,
with the phase evaluator at their west end and the span output at their east
end near the ``obuf_*`` pins. Ingest sits at the west edge beside the
``cor_*`` pins. The tracking input lies under the ``trk_*`` pins in the
north-west, and the registers beside the ``apb_*`` pins. Clocks, resets and
scan ports enter on the south edge east of the delay line.

Signals and clocks route on met1 to met4. The grid has met1 rails, met4 and
met5 straps, and the macros' met4 rings join the met5 straps. The feed is at
the met5 strap ends on the west and east edges. Static drop stays within 3%
on each rail with 8 mW in each of the nine macros.

Port delays count from the clock's mean arrival at the port registers
(``at_mean_arrival``). The clock script reports that arrival at every corner
beside the insertion target (4.0, 4.5 and 5.0 ns), and a second timing run
places the outside clock at the target insertion (see Test plan). The targets
are given at the slow corner. The chip's tree is built from the same clock
buffers, so at the fast corner its insertion is taken as the target scaled by
the ratio of this block's own mean insertion at ff to that at ss (0.41 for
``clk_smp``, 0.42 for ``clk_msg`` and 0.43 for ``pclk``).

The block's trees are shorter than the targets, so the chip clocks its side
of a port later than the block's register. The outputs, ``scan_out`` among
them, must therefore hold past the block's mean arrival by the difference,
which is up to 3.3 ns for ``pclk`` at ss. After the tree, hold repair is
given that difference at the fast corner as a negative minimum output delay,
and the repair's delay cells, which scale like the tree, then cover the slow
corner too. The inputs have less time than their budgets by the same
difference, so each input's maximum delay is raised by the difference at the
slow corner, once after the tree and again after global routing. Both
estimates put the tree later than extraction does, so the gap that repair
sees is smaller than the real one (for clk_smp in r13, 0.49 ns after the
tree, 0.32 ns after global routing and 0.67 ns extracted), and the port
check on the extracted parasitics decides. These constraints are used by the
layout flow only, and sign-off keeps the budgets from the mean arrival.

Power
-----

Release 1.3 lowers the workload power of release 1.2 without a change of
function, ports, outline or timing targets. The figure is the sign-off power
check's ``power_mw`` on the bench's workload run at tt 1.8 V, which adds a
fixed allowance of 8 mW for each of the nine macros to the power of the
netlist. Release 1.2 drew 216.0 mW, 144.0 mW of it in the netlist (r22). The
goals are 165 mW in all and 93 mW without the allowances.

Most of the block waits. In flight four channels take 64 lag sums a
millisecond against 102,300 clk_smp edges, and a replay, a span or a
prediction comes a few times a second. The workload run is denser, with a
lag sum in about one cycle in ten, but still leaves most registers idle in
most cycles. In 1.2 every lane's gate is open while its channel is enabled,
and no other register or macro port has a gate, so every clock pin takes
every edge. The breakdown of r22's power by domain, unit and bank is
runs/r24_power_breakdown.rst. The macros' Liberty charges the same internal
power for each edge of ``clk0`` and ``clk1`` (13.8 pJ) whatever ``csb0``,
``csb1`` and ``web0`` are, so only a stopped macro clock saves power there.

Clock gates
~~~~~~~~~~~

Each measure gates a bank in the cycles in which none of its registers can
load, so the function is that of 1.2 by construction: a gate's enable covers
every load condition of the registers behind it, and the registers keep
their load conditions. The table gives the power of the gated cells in r22
and the predicted saving on the workload run.

.. list-table::
   :header-rows: 1

   * - bank
     - gates
     - enable
     - power in r22
     - predicted saving
   * - delay-line macro ports
     - 12, one on ``clk0`` and one on ``clk1`` of each macro
     - the port's select, the select of the cycle before, and reset
     - 34.0 mW
     - 33 mW
   * - lane accumulators, 2 banks of 16 lags, I and Q
     - 4 in each lane
     - a write of that bank (``p5_written``, registered beside ``p5_write``)
     - 20.2 mW
     - 19.8 mW
   * - lane slot history, 48 entries
     - 1 in each lane
     - a lag 0 sum in the input register (``head``)
     - 5.1 mW
     - 5.0 mW
   * - message-store macros
     - 6, one on each port of each macro
     - port 0: the access's select, the select of the cycle before, and
       reset; port 1: reset and the edge after it
     - 3.4 mW
     - 3.4 mW
   * - message-store word-valid table, 1,460 flops
     - 1
     - a write access (``access_valid`` and ``access_write``)
     - 2.8 mW
     - 2.8 mW

The clock buffers below the lane banks' gates drew about 13 mW in r22 and
follow them. The five measures predict 64 mW and the buffers most of their
13 mW, about 140 to 150 mW in all and 70 to 80 mW in the netlist, less the
power of the 40 new gates (under 0.5 mW). The lane's own gate and the other
units' banks stay as they are unless the first layout misses a goal.
Narrowing the lane gate to the cycles with an event needs every register of
the lane that follows ``latest_epoch`` (the span ages) to load on its own, so
it is held back.

The first whole sign-off run of the gated layout (r28) gave 142.1 mW, 70.1 mW
without the allowances. The macros' own power fell from 37.5 to 0.6 mW, the
registers' from 66.3 to 38.8 mW and the clock network's from 38.7 to 29.0
mW, so the lane gate and the other banks were left as they are.

Every gate is the kit's integrated gate with a test enable
(``sky130_fd_sc_hd__sdlclkp_1`` behind ``dwo_clock_gate``), with
``scan_en`` on its test enable as in the lane gates. In shift every gate is
open, and in capture each gate follows its functional enable, so the chains
shift through every flop. Each lane keeps its one gate, which the
requirements ask for, and the bank gates of a lane sit beside it on
``clk_smp``, not below it, so that every flop is one gate from its clock's
root. Each bank enable implies the lane's enable, which covers ``in_valid``
and every bit of ``p5_write``.

A gate's latch holds the enable through the high phase, so the enable must
settle before the rising edge at the gate, which the tree places ahead of
its sinks. Sign-off times it as a clock-gating check in every mode at both
corners. Most enables come from registers of the gate's domain through a
gate or two. The delay line's write select is the deepest, decoded from the
ingest register through the slot arithmetic (about 8 ns at ss in r22, with
1.2 ns to spare at the macro's select pin), and its gating check is read on
every layout.

Each macro holds its select in a flop of its own that is loaded on every
rising edge and keeps the row's word line on while the clock is low. In 1.2
the edge after an access always clears it. A port's gate therefore also
passes the edge after each access and every edge in reset, with the select
deasserted, and the macro ends each access as in 1.2. The message store's
port 1, which is never selected, is clocked in reset and on the edge after
it for the same reason, where in 1.2 its clock was tied low and its select
flop kept its power-up state.

Asynchronous resets reach the gated registers without a clock edge, so a
reset with a gate closed clears its bank as before. The enables of the
register banks are cleared by the same reset. A clock stop holds each gate's
latch open with the enable of the last cycle, so the first edge after a
restart passes exactly when that enable is high, as that edge would have
been taken in 1.2.

A macro port's gate adds its delay to the macro's clock pin. The macros'
pins are the earliest sinks of their trees in r23, so the added delay does
not widen the skew, and the delay line's read registers, which take the
read data after the falling edge, had 2.7 ns to spare at ss in r22. Both are
read on every layout.

RTL freeze
----------

The RTL was frozen at commit 9beedf7, once the testbench passed every run,
coverage of lines and branches passed its 90% bar and every serious review
finding had its test or run (Design review). A later change to a file
under ``rtl/`` needs a reason from a report, a review or a failing test, named
in its commit.

Release 1.2 is release 1.1 with one functional change, the level crossings
that bring every crossing end to STATUS (Design review, RV2-5), made as an
ECO on 1.1's routed layout. Release 1.1's RTL is kept in ``release/1.1``,
and ``make eco-src`` applies the patch in ``eco/`` to a copy of it, so that
make rebuilds release 1.2 unchanged. ``rtl/`` holds 1.2's RTL with the clock
gates of release 1.3 (Power), and this specification describes that design.
