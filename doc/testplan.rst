DWO test plan
=============

The top-level testbench ``dwo_tb`` (tb/dwo_tb.sv) drives ``dwo`` only at its
ports and checks every output against the reference model in
model/dwo_ref.sv. Both were written from the specification (doc/spec.rst) and
the interface description (doc/interface.rst), without reference to the RTL
units. The same bench runs in Verilator (``--binary --timing``) and in the
four-state simulator, and a run ends with ``BENCH PASS`` or ``BENCH FAIL``.

Bench structure
---------------

The three clocks run at their periods (clk_smp from ``+period_ns``, clk_msg
24.437 ns, pclk 40 ns) with independent random phases, and each can be
stopped low and restarted at any time. Every run begins with all three resets
asserted together from whatever state the flops hold. The ``powerup`` run
releases each at its minimum length (19.6, 48.9 and 80 ns). The other runs
hold the resets somewhat longer and release presetn first, then rst_msg_n,
then rst_smp_n, up to 140 ns later. Outputs are judged from the second clock edge after the resets
are asserted, because in simulation a flop whose reset input never fell is
cleared only at its first edge.

Inputs change 1 ns after the clock edge. Verilator lets a flop take a bench
input that changes in the same time step as its clock edge, and the
four-state simulator does not, so driving at the edge would make the two
disagree. A reset edge is moved off any clock edge for the same reason.

.. list-table:: Drivers and monitors
   :header-rows: 1

   * - interface
     - driver
     - monitor
   * - ``cor_*``
     - Epochs of 16 lag sums for each channel in lag order, channels
       interleaved at random, epochs started 500 to 540 clk_smp cycles apart.
       A word that is offered is held until ``cor_ready`` takes it. Lag sums
       are random, with -128 and 127 more frequent. Some epochs also carry the
       16 sums of an absent channel (4 to 7).
     - Every accepted lag sum goes into the lane model, which follows lane
       starts, span rotation, closing and drops, and keeps the lag sums and
       rotation index of each epoch.
   * - ``trk_*``
     - Confirmations from a per-channel plan, in bit order, each due a given
       number of cycles after an epoch has been delivered.
     - Every handshake goes into the decoder, store and predictor model and
       into the confirmation record.
   * - ``obuf_*``
     - ``obuf_ready`` random (70% high), held low for stalls, held high while
       a replay is measured.
     - Every word is matched to a span of the lane model and checked.
   * - APB
     - Setup and access phases back to back, polls of STATUS for commits.
     - Read data and ``apb_pslverr`` are checked in the access phase.

The transmitted navigation message of every channel is generated as in
IS-GPS-200 (preamble, TOW count and subframe ID in the HOW, parity with
``D29*`` and ``D30*``, the last two data bits of the HOW and word 10 chosen so
that their ``D29`` and ``D30`` are zero). The four channels run in two pairs
that track one satellite each, the leader 35 to 80 bits ahead of its
follower, so the follower's words are in the store before it needs them and
its bits are predicted, while the leader's mostly are not. Subframes 4 and 5
share their pages between the pairs. A few words of each channel differ from
what the store holds, in data bits whose change leaves ``D29`` and ``D30`` as
they were, so that confirmed bits disagree with predictions and replays
follow. Before the correlator starts, each channel's message is confirmed
from the start of a subframe at least 1,220 epochs back (the fill), so that
the store, the anchors and the predictors are ready. The satellites are drawn
at random, except that ``+even_prn=N`` places the pairs on satellites ``N``
and ``N + 1`` in any run. With ``+same_subframe`` both pairs stand at the same
place of a subframe with the same TOW count, in word 2, 3, 5 or 6 of a
subframe 1 to 3, so the two leaders store the same word of the same ID within
a few epochs of each other and both followers read it. Every channel's bit
edges fall within four epochs of the first epoch of traffic.

Span scoreboard
---------------

A span word is matched to the held span of its channel whose first
accumulated epoch equals ``obuf_epoch``. For that span the model lists, for
each of its bits, the outcomes that the specification allows:

* the applied sign, +1 or -1, limited by the predictions that the predictor
  model could have sent for the bit,
* with a confirmation that surely reached the lane inside the replay window,
  kept (agreeing) or replayed,
* with a confirmation that surely reached the lane after the window, kept or
  refused,
* with no confirmation that reached the lane while the span was held,
  unresolved,
* and any of these where the timing leaves the outcome open.

Each combination gives 16 expected sums and the status bits 1 to 3 that it
implies. A word must equal one of the surviving combinations exactly, and its
status must agree with it. Because the sign multiplies the shifted rotation,
a replayed bit contributes exactly as a bit applied with its true sign, and
the replayed flag tells the two apart. In the runs below almost every span is
left with a single possible combination. A confirmation counts as timely when
the latest epoch at its handshake is at most ``b + 38`` and at least two
epochs before the next span's last epoch, and as late at ``b + 46`` or later
with another bit of the span still young. The gap to the window's limit
(``b + 45``) covers a full replay queue.

A predicted 1 counts as surely applied when the confirmation that made the
predictor send it was taken at least two epochs before the bit started, after
the lane's last start, at least three bits after that start, with no reset of
clk_smp or clk_msg in between. A predicted 0, or no prediction at all, means
+1. The predictor model evaluates each prediction against every state of the
store in the 400 clk_msg cycles after its trigger, because the design's
predictor may look at the store well after the confirmation that triggered it.

Besides the sums, each span is checked for: lags 0 to 15 in order, no
interleaving with another span, ``obuf_last`` on lag 15 only, one status value
on all words, the partial flag (set when the first accumulated epoch is not
the nominal first one, free when a restart falls on a span's first epoch),
bit 4 set exactly when the previous span of the channel was not wholly sent,
and every word leaving within 48 epochs of the span's last epoch. A span that
stops before lag 15 or never arrives must have been dropped at a legal moment
(the first lag sum of the next span, or 47 epochs after its last epoch) and
only while ``obuf_ready`` had been held low. A span that was dropped must not
go on after the drop. Output words must hold still until taken. A span that
the design begins later than the lane model is reported and then followed
from the design's epoch, so that one error does not hide the rest of a run.

The release rules are checked when a span's first word is offered. A bit of
the span for which no confirmation has been taken on the link is unresolved,
so the span must not be offered while the latest epoch is less than 46 after
that bit's first epoch, unless the lane has taken the last epoch of the open
span. The check is skipped after a restart or an enable change of the lane.
When the counters are read, every held span that the next span or the drop
timer has passed without being sent is taken as dropped and judged like any
other drop, so a span that never leaves at the end of a run is not missed.

In the ``spans`` runs the last bit of up to three spans of each channel, whose
transmitted bit is a 1, is confirmed 14 epochs after its first epoch, while
the span is open (an open-span probe). No other confirmation is sent from
that handshake until the span leaves, ``obuf_ready`` is held high, and the
correlator starts the next epoch at least 600 clk_smp cycles after the
handshake. Every replay of the span has then ended (see Replay, 400 cycles),
so the span must be released by the first lag sum of the next span. Its first
word must be offered within 110 clk_smp cycles of that lag sum: 6 for the
path to the lane, 16 words for each of the four lanes whose spans may be
released in the same epoch, and 40 for the lane and the span output.

Port and counter checks
-----------------------

``cor_ready``, ``obuf_valid`` and ``trk_ready`` are checked low at every edge
in reset and in the first two edges after each release, and ``cor_ready`` high
from the seventh edge after a clk_smp release. Counters are read after the
traffic has stopped and compared with the model: spans sent whole and dropped,
restarts by an epoch jump, words stored and failed and words without their
previous word exactly, and replays applied and refused, confirmations
ignored and predictions sent within the bounds that the model's open outcomes
leave. While traffic runs, SPANS, REPLAYS, WORDS and EPOCH are read at random
times and must never step backwards between resets of their domain, and
EPOCH must name an epoch ingested shortly before. EPOCH and STATUS are also
checked after the traffic.

Two counter checks are made while a reset is held. With rst_smp_n held low
after the traffic of the ``resets`` run, SPANS must keep the value read just
before the reset, because the pclk end of the status mirror keeps its last
delivery, and once the mirror delivers after the release every counter must
equal the model again (zero spans). In the ``decoder`` run presetn is held
from 30 epochs before the end of a word of one channel to 30 epochs after it.
The clk_msg copy of the configuration is cleared by presetn, so the decoders
stop, and WORDS read after the release must equal WORDS read before the hold.

At the end of the ``powerup`` run pclk is stopped, clk_msg is reset, and the
next two words of every channel are confirmed at once, in channel order.
Because a clk_msg reset leaves the clk_msg copy of the configuration and
nothing is sent again while pclk is stopped, every decoder takes these words,
and WORDS and PREDICTIONS read after pclk runs again must equal the model
exactly.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
     - covers
     - state
   * - ``+test=workload +even_prn=6 +same_subframe``
     - 300 epochs on 4 channels with spans of 1 to 5 bits, predicted and
       unpredicted channels, every bit confirmed 1 to 5 epochs after it ends
       (5% before its last epoch), sums of absent channels, random
       ``obuf_ready`` with one stall of 36 epochs, measured replays, the pairs
       on satellites 6 and 7 (macro 0, differing in address bit 5) at the same
       place of a subframe 1 to 3
     - scoreboard, counters, ``FIGURE replay_cycles``,
       ``FIGURE ingest_stalls``, ``FIGURE span_latency_epochs``, predictions
       read from words that both leaders stored
     - Ingest, Sign and accumulation, Replay, Span output, Decoders,
       Message store, Predictors, DR-7
     - passes
   * - ``+test=stops``, ``+test=stops +seed=3``
     - 70 epochs under 50,000 clk_smp periods with more than 130 stops of
       each clock at random times, a clk_smp reset at minimum length while
       clk_smp and pclk are both stopped, three clk_msg resets, a commit under
       the stops
     - scoreboard (no word lost, doubled or corrupted at any crossing), sums
       from the first whole epoch after the release, status reads,
       ``FIGURE stops_*`` and ``FIGURE stop_cycles``
     - Crossings, Reset of a crossing, Configuration copies, DR-2, DR-3
     - passes
   * - ``+test=resets``
     - each reset alone in mid-traffic with an access in the first cycle
       after it, clk_msg resets 0 to 7 cycles after a confirmation, clk_smp
       resets 0 to 6 cycles after one, clk_smp resets 0 to 7 cycles after a
       commit, presetn 0 to 3 cycles after one, all three together at minimum
       length
     - port levels in and after reset, a whole span after every clk_smp
       release and every presetn, configuration resent after a reset in
       flight, counters,
       SPANS held during a long clk_smp reset and zero after it
     - Resets, Reset of a crossing, DR-2, DR-3
     - passes
   * - ``+test=spans``
     - spans of 20 and 100 ms, confirmations before the bit's last epoch,
       first bits of 100 ms spans confirmed 47 to 52 epochs after their start,
       unconfirmed bits, an epoch left out on two channels, a wrong
       confirmation 250 cycles after the epoch before each gap, so that the
       restart may meet its replay in flight, a bit straddling a
       clk_smp reset, a channel disabled and enabled, a span length changed,
       confirmations naming no bit or an absent channel, a second
       confirmation of a bit, open-span probes, one of the last two bits of
       about a third of the longer spans never confirmed
     - scoreboard with refused and unresolved flags, partial spans, restart
       count, ignored confirmations, release of a span by its first lag sum
       after an open-span probe, no release before an unconfirmed bit is too
       old, no drop of a span that was never released
     - Span rotation, release and drop, Confirmations, Lane restarts, DR-4,
       DR-6
     - passes
   * - ``+test=spans +span_bits=1555``
     - as ``spans``, with 100 ms spans on channels 1 to 3, so that lanes 1 and
       2 take confirmations of every bit of a five-bit span, the fifth
       included, while the span is open
     - as ``spans``
     - Span rotation, release and drop, Confirmations, Replay admission
     - passes
   * - ``+test=wrap``
     - 260 epochs across epoch 59,999 with replays in flight, a late
       confirmation whose window closes across the wrap, a 40-epoch stall, a
       follower predicting a HOW across the TOW wrap at 100,800
     - scoreboard and counters
     - Epoch arithmetic, DR-1
     - passes
   * - ``+test=apb``
     - register map, unlisted addresses (absent channels included), writes
       to read-only registers, TIMING out of range, back-to-back writes and
       commits while the lanes run, a write behind a commit in flight, a
       second commit before the first starts, ``T0`` of 60,000 or more,
       presetn in mid-traffic with an access in the first cycle after it
     - read data and ``apb_pslverr``, COMMIT and STATUS pending, rotation after
       every commit (old or new values as a whole), counters
     - Registers, Requests that meet, DR-5
     - passes
   * - ``+test=decoder``
     - a bit error on the link in a follower word, a word 0 with a wrong
       preamble and good parity, a missing confirmation, satellites ``2k`` and
       ``2k + 1`` (below 16, so both are in macro 0 and differ in address bit
       5), presetn held across the first word end after epoch 60 of the
       traffic
     - WORDS and PREDICTIONS counters, predictions only from valid words,
       WORDS unchanged across the presetn hold
     - Decoders, Message store, Predictors
     - passes
   * - ``+test=powerup``
     - all three resets together at their minimum lengths, then 80 epochs,
       then a clk_msg reset with pclk stopped and the next two words of every
       channel
     - crossings running, commits, scoreboard and counters, WORDS and
       PREDICTIONS exactly after the clk_msg reset
     - Resets, Reset of a crossing, Configuration copies
     - passes

The ten runs take 33 to 37 s together in Verilator (about 14 s of wall time
with four running at once), as recorded in runs/bench.rst.

Findings
--------

The first integrated RTL failed three of these checks, and all nine runs pass
since the crossings were changed to reset as a unit and the dropped flag was
moved.

.. list-table::
   :header-rows: 1

   * - finding
     - seen at the ports
     - rule
     - runs that showed it
   * - 1
     - After the power-up resets, and after all three resets pulsed together,
       STATUS bit 0 stayed 0 and commits stayed pending, so no channel was
       ever configured.
     - Reset of a crossing, Resets, COMMIT
     - powerup, resets, stops with seed 2
   * - 2
     - After a clk_smp reset the first span began one epoch after the first
       epoch whose lag 0 was taken, and with pclk stopped across the reset it
       began only when pclk ran again.
     - Resets (effects seen at the ports), Configuration copies, DR-2
     - resets, spans, stops
   * - 3
     - After a drop, bit 4 was clear on the next span and set on the one
       after it.
     - Span output (``obuf_status`` bit 4)
     - workload, wrap

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - value
     - bound
   * - ``replay_cycles``
     - workload
     - 355
     - 400
   * - ``ingest_stalls``
     - workload
     - 0
     - 0
   * - ``span_latency_epochs``
     - workload
     - 26
     - 48
   * - ``stops_smp``, ``stops_msg``, ``stops_pclk``
     - stops
     - 154, 141, 140
     - 100 each
   * - ``stop_cycles``
     - stops
     - 47,832
     - 49,999

``replay_cycles`` is measured at the ports. A replay is provoked on a
one-bit span of a leader channel by confirming a bit whose applied sign
surely differs (a 1 with no 1 predicted, or a 0 with a 1 predicted) right
after the epoch that follows the bit, so that the span is already closing and
the replay is its only open item. The correlator holds the next epoch, no
other confirmation is sent within 700 cycles before it, and ``obuf_ready`` is
held high. The figure is the time from the tracking-link handshake to the
first clk_smp edge with the span's first word on ``obuf_*``, in clk_smp
periods, over the spans that come out with the replayed flag. It includes the
release and the span output's own latency, so it bounds the replay from
above. ``ingest_stalls`` counts clk_smp edges with ``cor_valid`` high and
``cor_ready`` low from the seventh edge after a release.
``span_latency_epochs`` is the largest difference between the latest
ingested epoch at a span's last word and the span's last epoch.

Limits of the bench
-------------------

* Outcomes are open wherever the specification leaves the timing open: near
  the edges of the replay window, around resets of clk_smp and clk_msg, for
  the first three bits after a lane start and for a bit straddling a restart.
  A check in those cases accepts any outcome that the specification allows.
* Predicted bits are held to their sign only where a 1 was predicted in
  steady operation, 5 to 15 bits a run. Elsewhere the predictors are checked
  through the replayed flags and the PREDICTIONS counter.
* Words stored and predictions are not checked exactly after a presetn, a
  change of ``SF_PHASE`` or ``ENABLE``, or a confirmation that names no bit,
  because the decoder's handling of those is not specified.
* The round-robin order of the span output and of store accesses is not
  checked.
* No run requires each bit of a stored subframe to arrive predicted, so a
  prediction that is lost or late in the lane, with the PREDICTIONS counter
  unchanged, is not caught unless a 1 was predicted in steady operation.
* Address bit 5 of the store is exercised only by the ``workload`` run,
  whose two satellites share one subframe. In the ``decoder`` run their
  words of one subframe ID are not both held and read during the traffic.
* The presetn hold leaves the ``decoder`` run with few predictions after it,
  so the predictors are checked mainly by the other runs.
* A replay abandoned by a restart or a drop is not seen to happen in any run.
  The wrong confirmations before the epoch gaps of the ``spans`` runs aim at
  one, but the bench cannot tell whether the replay was still running.
* A replay of an open span's bit that the design delays until the span
  closes is caught by the open-span probes for the last two bits of a span,
  and elsewhere only where the delay pushes the replay past 45 epochs for a
  timely confirmation.
* A too-old release is held to its epoch from below only, for bits with no
  confirmation at all. A late release is caught when it comes after the
  drop time, but not between the too-old epoch and the drop.
* A stale replay start that meets a cancelled request of the same lane is
  not provoked, because the cancel must fall in the three cycles between the
  replay engine's load of the request and its decision.
* The decoder's handling of a word after a gap that follows a restart is not
  checked apart from the WORDS counter.
* An APB access in the first cycle after presetn must be taken whole or not
  at all, because the interface does not state which.
* The stops run checks about ten whole spans, because its 70 epochs are
  shared with more than 400 clock stops and a reset.
