DWO test plan
=============

The top-level testbench ``dwo_tb`` (tb/dwo_tb.sv) drives ``dwo`` only at its
ports and checks every output against the reference model in
model/dwo_ref.sv. Both were written from the specification (doc/spec.rst) and
the interface description (doc/interface.rst), without reference to the RTL
units. The same bench runs in Verilator (``--binary --timing``) and in the
four-state simulator.

Bench structure
---------------

The three clocks run at their periods (clk_smp from ``+period_ns``, clk_msg
24.437 ns, pclk 40 ns) with independent random phases, and each can be
stopped low and restarted at any time. Every run starts with all three resets
asserted together at their minimum lengths (19.6, 48.9 and 80 ns) from
whatever state the flops hold, and no output is judged before the resets have
been asserted.

.. list-table:: Drivers and monitors
   :header-rows: 1

   * - interface
     - driver
     - monitor
   * - ``cor_*``
     - Epochs of 16 lag sums for each channel in lag order, channels
       interleaved at random, epochs started at least 500 clk_smp cycles
       apart. A word that is offered is held until ``cor_ready`` takes it.
       Lag sums are random, with -128 and 127 more frequent.
     - Every accepted lag sum goes into the lane model, which follows lane
       starts, span rotation, closing and drops, and keeps the lag sums and
       rotation index of each epoch.
   * - ``trk_*``
     - Confirmations from a per-channel plan, in bit order, each due a given
       time after an epoch has been delivered.
     - Every handshake goes into the decoder, store and predictor model and
       into the confirmation record.
   * - ``obuf_*``
     - ``obuf_ready`` random (70% high), held low for stalls, held high while
       a replay is measured.
     - Every word is matched to a span of the lane model and checked.
   * - APB
     - Setup and access phases back to back, polls of STATUS for commits.
     - Read data and ``apb_pslverr`` are checked in the access phase.

The transmitted navigation message is generated for every channel as in
IS-GPS-200 (preamble, TOW count and subframe ID in the HOW, parity with
``D29*`` and ``D30*``, the last two data bits of the HOW and word 10 chosen
so that their ``D29`` and ``D30`` are zero). Channels run in pairs that track
one satellite, the leader some 40 to 80 bits ahead of its follower, so the
follower's words are in the store before it needs them and its bits are
predicted, while the leader's are mostly not. Subframes 4 and 5 share their
pages between satellites. Selected follower words differ from the leader's in
data bits whose change leaves ``D29`` and ``D30`` unchanged, which makes
confirmed bits disagree with predictions. Before the correlator starts, each
channel's message is confirmed from the start of a subframe at least 1,300
epochs back (the fill), so that the store, the anchors and the predictors are
ready when the first lag sums arrive.

Span scoreboard
---------------

A span word is matched to the held span of its channel whose first
accumulated epoch equals ``obuf_epoch``. For that span the model builds, for
each of its bits, the set of possible outcomes:

* the applied sign, +1 or -1, limited by the predictions that the predictor
  model could have sent for the bit,
* with a confirmation that surely reached the lane inside the replay window,
  either kept (agreeing) or replayed,
* with a confirmation that surely reached the lane after the window, kept or
  refused,
* with no confirmation that reached the lane while the span was held,
  unresolved,
* and any of these where the timing leaves the outcome open.

Each combination (at most 4 to the power of the span's bit count, in practice
1 to 32) gives 16 expected sums and the status bits 1 to 3 that it implies.
A word must equal one of the surviving combinations exactly, and status must
agree with it. The contributions are computed as the specification states
them: the sign multiplies the lag sum before rotation, and a replay adds
``-2 * s * rot`` with ``rot`` the rotation of the unsigned lag sum, so a
bit applied as -1 and replayed to +1 contributes ``rot(-x) + 2 rot(x)`` and
not ``rot(x)``. A confirmation counts as timely when the latest epoch at its
handshake is at most ``b + 38`` and at least two epochs before the next
span's last epoch, and as late at ``b + 46`` or later with another bit of the
span still young. The gap to the window's limits (``b + 45``) covers a full
replay queue.

A predicted bit counts as surely applied when the confirmation that made the
predictor send it was taken at least two epochs before the bit started, after
the lane's last start and at least three bits after it, with no reset of
clk_smp or clk_msg in between. This makes the check on the predictors and the
prediction crossing exact in steady operation.

Besides the sums, each span is checked for: lags 0 to 15 in order, no
interleaving with another span, ``obuf_last`` on lag 15 only, one status value
on all words, the partial flag (set when the first accumulated epoch is not
the nominal first one, free when a restart falls on a span's first epoch),
bit 4 set exactly when the previous span of the channel was not wholly sent,
and every word leaving within 48 epochs of the span's last epoch. A span that
stops before lag 15 or never arrives must have been dropped at a legal moment
(the first lag sum of the next span, or 47 epochs after its last epoch) and
only while ``obuf_ready`` had been held low. A span that was dropped must not
go on after the drop. Output words must hold still until taken.

Port and counter checks
-----------------------

``cor_ready``, ``obuf_valid`` and ``trk_ready`` are checked low at every edge
in reset and in the first two edges after each release, and ``cor_ready`` high
from the seventh edge after a clk_smp release. Counters are read after the
traffic has stopped and compared with the model: spans sent whole and dropped,
restarts by an epoch jump, words stored, failed and orphaned exactly, and
replays applied and refused, confirmations ignored and predictions sent
within bounds that the model's open outcomes leave. While traffic runs,
SPANS, REPLAYS, WORDS and EPOCH are read at random times and must never step
backwards between resets of their domain, and EPOCH must name an epoch
ingested shortly before.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
     - covers
     - state
   * - ``+test=workload``
     - 300 epochs on 8 channels with spans of 1 to 5 bits, predicted and
       unpredicted channels, every bit confirmed 1 to 5 epochs after it ends
       (5% before its last epoch), random ``obuf_ready`` with one stall of 36
       epochs, measured replays
     - scoreboard, exact counters, ``FIGURE replay_cycles``,
       ``FIGURE ingest_stalls``, ``FIGURE span_latency_epochs``
     - Ingest, Sign and accumulation, Replay, Span output, Decoders,
       Predictors, DR-7
     - not yet run
   * - ``+test=stops``
     - about 80 epochs under 50,000 clk_smp periods with at least 100 stops of
       each clock at random times, resets of clk_smp at minimum length while
       it is stopped, resets of clk_msg, two clk_smp resets under a stopped
       pclk, a commit and a presetn
     - scoreboard (no word lost, doubled or corrupted at any crossing), sums
       from the first whole epoch after every release, status reads,
       ``FIGURE stops_*`` and ``FIGURE stop_cycles``
     - Crossings, Reset of a crossing, Configuration copies, DR-2, DR-3
     - not yet run
   * - ``+test=resets``
     - each reset alone in mid-traffic with an access in the first cycle
       after it, all three together at minimum length, clk_msg resets 0 to 7
       cycles after a confirmation, clk_smp resets 0 to 6 cycles after one,
       clk_smp resets 0 to 7 cycles after a commit and presetn 0 to 3 cycles
       after one
     - port levels in and after reset, a whole span after every clk_smp
       release, configuration resent after a reset in flight, counters
     - Resets, Reset of a crossing, DR-2, DR-3
     - not yet run
   * - ``+test=spans``
     - spans of 20 and 100 ms, confirmations before the bit's last epoch,
       first bits of 100 ms spans confirmed 47 to 52 epochs after their start,
       unconfirmed bits, an epoch left out on two channels, a bit straddling a
       clk_smp reset, a channel disabled and enabled, a span length changed,
       confirmations naming no bit and a second confirmation of a bit
     - scoreboard with refused and unresolved flags, partial spans, restart
       count, ignored confirmations
     - Span rotation, release and drop, Confirmations, Lane restarts, DR-4,
       DR-6
     - not yet run
   * - ``+test=wrap``
     - 260 epochs across epoch 59,999 with replays in flight, a late
       confirmation whose window closes across the wrap, a 40-epoch stall, a
       follower predicting a HOW across the TOW wrap
     - scoreboard and counters
     - Epoch arithmetic, DR-1
     - not yet run
   * - ``+test=apb``
     - register map, unlisted addresses, writes to read-only registers,
       TIMING out of range, back-to-back writes and commits while the lanes
       run, a write behind a commit in flight, a second commit before the
       first starts, ``T0`` of 60,000 or more, presetn in mid-traffic
     - read data and ``apb_pslverr``, COMMIT and STATUS pending, rotation after
       every commit (old or new values as a whole), counters
     - Registers, Requests that meet, DR-5
     - not yet run
   * - ``+test=decoder``
     - a bit error on the link in a follower word, a word 0 with a wrong
       preamble and good parity, a missing confirmation
     - WORDS and PREDICTIONS counters, predictions only from valid words
     - Decoders, Message store, Predictors
     - not yet run

Figures
-------

``replay_cycles`` is measured at the ports. A replay is provoked on a
one-bit span of a leader channel, whose bits are not predicted, by confirming
a bit of value 1 right after the epoch that follows the bit, so that the
span is already closing and the replay is its only open item. The correlator
holds the next epoch, no other confirmation is sent within 700 cycles before
it, and ``obuf_ready`` is held high. The figure is the time from the
tracking-link handshake to the first clk_smp edge with the span's first word
on ``obuf_*``, in clk_smp periods, taken over the spans that come out with
the replayed flag. It therefore includes the release and the span output's
own latency and is an upper bound on the replay. ``ingest_stalls`` counts
clk_smp edges with ``cor_valid`` high and ``cor_ready`` low from the seventh
edge after a release. ``span_latency_epochs`` is the largest difference
between the latest ingested epoch at a span's last word and the span's last
epoch.

Limits of the bench
-------------------

* Outcomes are open wherever the specification leaves the timing open: near
  the edges of the replay window, around resets of clk_smp and clk_msg, for
  the first three bits after a lane start and for a bit straddling a restart.
  A check in those cases accepts any outcome that the specification allows.
* Words stored and predictions are not checked exactly after a presetn, a
  change of ``SF_PHASE`` or ``ENABLE``, or a confirmation that names no bit,
  because the decoder's handling of those is not specified.
* The round-robin order of the span output is not checked, and neither is
  the order of store accesses.
* An APB access in the first cycle after presetn must be taken whole or not
  at all, because the interface does not state which.
