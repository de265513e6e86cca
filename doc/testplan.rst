DWO test plan
=============

The top-level testbench ``dwo_tb`` (tb/dwo_tb.sv) drives ``dwo`` only at its
ports and checks every output against the reference model in
model/dwo_ref.sv. Both were written from the specification and
the interface description, without reference to the RTL
units. The only exception is the crossing assertions, which reach into the
RTL by instance and signal name (see Crossing assertions). The same bench runs
in Verilator (``--binary --timing``) and in the four-state simulator, and a
run ends with ``BENCH PASS`` or ``BENCH FAIL``.

The bench is locked at release 1.2's: it is release 1.1's bench with the
changes of 1.2's ECO, which brings every crossing end to STATUS (bits 0 to 2,
the interface description, STATUS bits), so the bench reads bits 2:0 wherever
it read bits 1:0 before and holds them to the bounds of the reset and
clock-stop sequence (STATUS bits after a release). Release 1.3 adds clock
gates without a change of function (the specification, Power) and runs the
same bench unchanged, as does release 1.2, rebuilt from its frozen sources.
Results below were obtained on release 1.2 unless they name release 1.3, and
results that were recorded on release 1.1 are marked as such. Open items of
the bench and of the design stand in tb/pending.

Bench structure
---------------

The three clocks run at their periods (clk_smp from ``+period_ns``, clk_msg
24.437 ns, pclk 40 ns) with independent random phases, and each can be
stopped low and restarted at any time. Every run begins with all three resets
asserted together from whatever state the flops hold. The ``powerup`` run
releases each at its minimum length (19.6, 48.9 and 80 ns). The ``sequence``
run releases them in the order given by ``+release_order`` (table below), each
port rising once the domain before it has been released, and with ``+idle``,
``+late=msg`` or ``+late=pclk`` keeps that clock stopped until the other two
domains have been released. The ``recovery`` run releases them as the other
runs do. The other runs
hold the resets somewhat longer and release presetn first, then rst_msg_n,
then rst_smp_n, up to 140 ns later. Outputs are judged from the second clock edge after the resets
are asserted, because in simulation a flop whose reset input never fell is
cleared only at its first edge.

Each domain is released by the K-th edge of its own clock after its port
rises, with K = 8 for clk_smp, 5 for clk_msg and 3 for pclk. The bench counts
these edges itself, whatever the clocks do meanwhile, and every timing check
after a reset is stated in them. An APB access phase on pclk edge K or earlier
after presetn rose is reported as a bench fault, except for the one that the
``resets`` and ``apb`` runs make on edge K on purpose and the status reads,
whose results are discarded around a presetn. The bench waits for the release
before it programs the registers again.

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

A confirmation counts as delivered to the lanes unless a reset of clk_smp or
clk_msg falls within 14 clk_smp or 4 clk_msg edges after its handshake, or the
latest such reset was released fewer than 40 clk_smp or 16 clk_msg edges
before it. The first bound covers the 12 cycles that the specification gives
the confirmation crossing. The second covers the restart handshake. After a
clk_msg reset the clk_msg end releases on edge 5, raises its request on edge
6, the clk_smp end answers within four clk_smp periods (two to synchronize,
one to drop its pending flag, one to raise the echo), which is before edge 8,
and the clk_msg end needs three more edges to see the echo, so it runs from
edge 11. After a clk_smp reset the clk_smp end releases on edge 8 and
requests on edge 9, the echo comes within four clk_msg periods (about ten
clk_smp periods) and the end runs from about edge 22. Both leave a margin of
at least five edges of the slower clock.

A predicted 1 counts as surely applied when the confirmation that made the
predictor send it was taken at least two epochs before the bit started, after
the lane's last start, at least three bits after that start, with no reset of
clk_smp or clk_msg in between. A predicted 0, or no prediction at all, means
+1. The predictor model evaluates each prediction against every state of the
store in the 400 clk_msg cycles after its trigger, because the design's
predictor may look at the store well after the confirmation that triggered it,
and against every decoder state that a start-over window leaves open (see
Decoder checks).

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
handshake. The bench takes every replay of the span to have ended by then
(see Replay, 400 cycles), so the span must be released by the first lag sum
of the next span. That premise does not hold when the bit's last lag sum
comes after the handshake or another lane's replay runs first (Limits of the
bench, r25). Its first
word must be offered within 110 clk_smp cycles of that lag sum: 6 for the
path to the lane, 16 words for each of the four lanes whose spans may be
released in the same epoch, and 40 for the lane and the span output.

Port and counter checks
-----------------------

The ports are checked at every edge of their clock against the edge count n
after the reset port rose, as left by that edge. The release comes at edge K,
so the ready flops rise at edge K + 1.

.. list-table:: Port checks after a reset
   :header-rows: 1

   * - port
     - in reset and after edges 1 to K
     - after edge K + 1
   * - ``cor_ready``
     - low
     - high until the next reset
   * - ``obuf_valid``
     - low
     - free (a span word when one is ready)
   * - ``trk_ready``
     - low
     - high, because the decoders are idle and the confirmation crossing is
       not running yet (checked at this edge only)
   * - APB write
     - an access phase on edge K is lost (register reads 0)
     - an access phase on edge K + 1 is taken whole

A lag sum or a confirmation that is offered when its domain's reset falls is
held, and it must be taken at edge K + 2, the first edge at which its ready is
high.

Counters are read after the traffic has stopped and compared with the model: spans sent whole and dropped,
restarts by an epoch jump, and words stored and failed and words without
their previous word exactly, except after a start-over window (see Decoder
checks), and replays applied and refused, confirmations ignored and
predictions sent within the bounds that the model's open outcomes leave.
While traffic runs, SPANS, REPLAYS, WORDS and EPOCH are read at random
times and must never step backwards between resets of their domain, and
EPOCH must name an epoch ingested shortly before. EPOCH and STATUS are also
checked after the traffic, STATUS with bits 2:0 high and no commit pending.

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

Decoder checks
--------------

The decoder model follows the interface description, Decoder restarts and
irregular confirmations. Every confirmation of an enabled channel goes to the
decoder at the epoch on ``trk_epoch``, and is placed in the bit that holds that
epoch, so one that names no bit takes the place of its bit. A confirmation at
bit 0 opens a word. Each later one continues the word only if its epoch is
exactly 20 after the channel's previous confirmation, and otherwise drops the
word without a count. A whole word after word 0 is counted in PREDICTIONS
31:16 unless its bit 0 came right after bit 29 of the word before and that
word was taken. A commit that changes ``SF_PHASE``, ``PRN`` or ``ENABLE``, and
the clear by presetn, start the channel's decoder over: the word in progress
and the anchor are dropped, and the store keeps its words. The bench takes the
predictor's start-over to be that of its reset, so it starts again from L + 20
at the next confirmation L.

A start-over has a window in which a confirmation may be handled under the old
settings or the new ones. The bench does not see when a commit reaches
clk_msg, so the window of a commit begins 100 clk_msg edges before the
channel's first COMMIT write since its last commit, and the tracking link is
held from the write until pending clears. The window of presetn runs from 100
clk_msg edges before its fall to the third clk_msg edge after it. Each
confirmation in a window is handled wholly under one setting, in the order
taken, so the model follows one decoder state for every split point and
merges states that agree in all that a later confirmation or prediction
depends on. The following are then accepted:

* WORDS 15:0, WORDS 31:16 and PREDICTIONS 31:16 between the least and the
  most that the states give, summed over the channels,
* for a word that some states wrote and others did not, any content or none
  in the store, so a prediction that reads it may be a 0, a 1 or absent,
* for every prediction triggered from 400 clk_msg edges before the
  start-over, its value or none.

Outside a window there is one state, and the counts are exact.

The store is not read at the ports. A stored word shows in WORDS 15:0 and in
the predictions read from it, that is, in PREDICTIONS 15:0 and in the sign
that a lane applies. The span scoreboard holds a bit to +1 where the model has
no prediction, as after every start-over until a HOW is taken, and to -1 where
a 1 was surely predicted.

The ``decoder_restarts`` run also checks WORDS and PREDICTIONS at six points
during the run, each after the tracking link has been held for 500 clk_msg
edges, so that every confirmation has reached the store and every prediction
that it triggered has been sent. PREDICTIONS 15:0 is judged there on its step
since the previous point (since the power-up at the first), which must be 0
after presetn until the HOW.

Crossing assertions
-------------------

Four assertions watch the ends of the six crossings inside the design (modules
``crossing_state_check``, ``crossing_output_check``, ``crossing_run_check``
and ``mirror_word_check`` in tb/dwo_crossing_checks.sv), and a fifth
(``status_bit_check``) holds each STATUS bit to the ends that it shows. They
name RTL signals through hierarchical references, so they are kept out of the
bench, which drives and watches the ports alone. ``make crossing-checks``
binds them into ``dwo_tb`` and runs every run of the list with them, and
passes only when each run gives both ``BENCH PASS`` and ``CROSSING CHECKS
PASS``. A renamed signal stops the build instead of passing. The runs of the
sign-off command use the bench without them.

The state that the partner samples changes only at a rising edge of its own
clock. From the fall of the own domain's reset port to the release edge (the
K-th own edge after the port rose) it changes only on the release edge or on
an edge before which the end holds (``hold`` of the end's link), and it is zero
after the release edge, except a mirror's held word, which the specification
keeps through a reset. Because the release edge comes at least K own edges
after the assertion, this covers the specification's rule that nothing a
partner samples changes within K edges of the own reset assertion.

The outputs of an end change only at a rising edge of its own clock or at the
fall of its own reset port, so a partner's reset never reaches them between
edges. ``rd_data`` is judged only while ``rd_valid`` is high.

Every end runs (``run`` of its link) once both of its domains have been
released, as the bench counts the release edges, and both clocks have run
for the crossing's restart bound since the later release or clock start
(191, 269 and 372 ns, Reset and clock-stop sequence). A stall is reported
once, as ``not running``, until the end runs again. A destination of a mirror
presents only the source's latest load (``src_load`` with ``src_ready`` on a
source edge), also after a reset of the source, so a word that a clear of the
source made up is reported as ``presented``. The check allows the load before
the latest only when both fall on the same instant.

.. list-table:: Crossing ends under the assertions
   :header-rows: 1

   * - end
     - clock
     - state that the partner samples
     - hold
     - outputs
   * - ``u_pred_fifo``, ``u_conf_fifo`` write end
     - clk_msg
     - ``wr_gray``
     - ``wr_hold``
     - ``wr_ready``
   * - ``u_pred_fifo``, ``u_conf_fifo`` read end
     - clk_smp
     - ``rd_gray``
     - ``rd_hold``
     - ``rd_valid``, ``rd_data``
   * - ``u_smp_cfg_mirror``, ``u_msg_cfg_mirror`` source
     - pclk
     - ``src_request``, ``src_held``
     - ``src_hold``
     - ``src_ready``, ``src_flushed``
   * - ``u_smp_cfg_mirror`` destination
     - clk_smp
     - ``dst_acknowledge``
     - ``dst_hold``
     - ``dst_valid``, ``dst_data``
   * - ``u_msg_cfg_mirror`` destination
     - clk_msg
     - ``dst_acknowledge``
     - ``dst_hold``
     - ``dst_valid``, ``dst_data``
   * - ``u_smp_stat_mirror`` source
     - clk_smp
     - ``src_request``, ``src_held``
     - ``src_hold``
     - ``src_ready``, ``src_flushed``
   * - ``u_msg_stat_mirror`` source
     - clk_msg
     - ``src_request``, ``src_held``
     - ``src_hold``
     - ``src_ready``, ``src_flushed``
   * - ``u_smp_stat_mirror``, ``u_msg_stat_mirror`` destination
     - pclk
     - ``dst_acknowledge``
     - ``dst_hold``
     - ``dst_valid``, ``dst_data``

A fault that the bench forces into the design changes an end's outputs at
once and holds the end until the recovery. The output check is therefore off
during the bench's fault window (from just before the fault to the
recovery's reset, or to the point where the recovery would have been), and
the run check counts its bound from the end of that window.

Each STATUS bit is held to its four ends (table below). The check applies
while the clocks of the bit's two domains run and their resets have been
released, and for bit 2 pclk's as well. If every end of the bit has run for
the bit's bound with these domains running, a STATUS read must return the bit
high, and if one end has been held that long, low. Both conditions are taken
at the pclk edge that loads the read data, and the data is compared in the
access phase. The errors count in the ``CROSSING CHECKS`` verdict, and the
numbers of reads held high and low for each bit are printed at the end of the
run as ``STATUS READS HELD TO THEIR ENDS``.

.. list-table:: STATUS bits under the assertion
   :header-rows: 1

   * - bit
     - ends
     - bound
   * - 0
     - ``u_smp_cfg_mirror`` and ``u_smp_stat_mirror``, source and destination
     - 399 ns
   * - 1
     - ``u_msg_cfg_mirror`` and ``u_msg_stat_mirror``, source and destination
     - 517 ns
   * - 2
     - ``u_pred_fifo`` and ``u_conf_fifo``, write and read end
     - 336 ns

Restarts held to their bounds
-----------------------------

The ``sequence`` and ``echo_block`` runs check the restart bounds of the reset
and clock-stop sequence at the ports, and the ``recovery`` runs and the
test-mode step of the ``resets`` run measure STATUS in the same way. The bench
notes the time of each domain's release edge (the K-th own edge after the port
rose) and of each clock start after a stop.

STATUS bits 0 to 2 are polled back to back from before the later release of
the bit's two domains. The read data of an access is loaded on the pclk edge
that takes the setup phase, from STATUS as the edge before it left it, so each
poll shows STATUS at a known pclk edge, and back-to-back polls see every
second edge. The time from the later release to the first edge at which a poll
shows the bit high is therefore at most one pclk period (40 ns) above the true
time. It is held to the bound as measured, 399 ns for bit 0, 517 ns for bit 1
and 336 ns for bit 2, so a design within 40 ns of a bound may fail the check
but never passes it wrongly. Because presetn clears the synchronizers of bit
2, that bit is held to the later of its bound after the later release of
clk_smp and clk_msg and 120 ns (three pclk periods) after presetn's release or
pclk's start, and it is measured only once presetn has been released as well.

In the ``echo_block`` run the time counts from the later of the two domains'
releases and clock starts, because the bound of the reset and clock-stop
sequence holds with both clocks running. The pclk end can still show the bit
high before it has seen the partner's reset, so a poll counts only after one
poll has shown the bit low, and a bit that is never seen low within 20 us is
reported. That happens only when the pclk ends finished their handshake while
the other end was stopped, which is the fault that the echo block prevents.
The run measures every bit that shows an end of the reset domain. Bit 2 is the
exception to the low poll when pclk was the stopped clock, because the FIFO
ends restart while pclk is stopped, so the bit may already be high at pclk's
first edges. It then counts from its first high poll.

Bit 2 shows the FIFO ends only through a flop and a pclk synchronizer, so the
words themselves are held to the FIFOs' own restart bound. A confirmation
counts as delivered once both domains have been released and both clocks have
run for 191 ns since the later release or clock start, because a word that a
crossing takes while both ends run must arrive. This replaces, in these runs
only, the margin of 40 clk_smp and 16 clk_msg edges after a release (Span
scoreboard), which is about 390 ns and would excuse a word lost at the
restart. To use the bound, the tracking link is held after the reset, and the
next confirmation is taken on the first clk_msg edge at or after the bound.
Its span must then be checked whole, with the confirmation judged as
delivered. A confirmation left waiting for ``trk_ready`` for 50 us is reported
as a stalled crossing in these runs.

.. list-table:: Release orders of the ``sequence`` run
   :header-rows: 1

   * - ``+release_order``
     - order
   * - 0
     - rst_smp_n, rst_msg_n, presetn (as ``powerup``)
   * - 1
     - presetn, rst_msg_n, rst_smp_n (as the other runs)
   * - 2
     - rst_smp_n, presetn, rst_msg_n
   * - 3
     - rst_msg_n, rst_smp_n, presetn
   * - 4
     - rst_msg_n, presetn, rst_smp_n
   * - 5
     - presetn, rst_smp_n, rst_msg_n

With ``+idle``, rst_smp_n rises at its place in the order while clk_smp is
stopped, or stays low until after the commits when it comes last, so both ways
of starting clk_smp are run.

With ``+late=msg`` or ``+late=pclk`` the same is done for clk_msg or pclk,
which starts only after the other two domains have been released. With clk_msg
stopped every channel is programmed and committed, and STATUS must read all
four commits pending with bits 2:0 at 001. Nothing can be read with pclk
stopped, so with ``+late=pclk`` the channels are programmed once pclk has
started and presetn has been released. In both cases the restart bounds are
counted from the later release, which comes only once the late clock runs.

.. list-table:: Pairs of ends of the ``echo_block`` run
   :header-rows: 1

   * - ``+ends``
     - clock stopped
     - domain reset
     - ends driven into the case
     - seen at the ports when the case goes wrong
   * - ``smp_msg`` (default)
     - clk_smp
     - clk_msg
     - ``u_pred_fifo``, ``u_conf_fifo`` read ends
     - confirmations lost
   * - ``msg_smp``
     - clk_msg
     - clk_smp
     - ``u_pred_fifo``, ``u_conf_fifo`` write ends
     - confirmations lost
   * - ``pclk_smp``
     - pclk
     - clk_smp
     - ``u_smp_cfg_mirror`` source, ``u_smp_stat_mirror`` destination
     - STATUS bit 0 low, commits pending, EPOCH stale
   * - ``smp_pclk``
     - clk_smp
     - pclk
     - ``u_smp_cfg_mirror`` destination, ``u_smp_stat_mirror`` source
     - commits pending, EPOCH stale
   * - ``pclk_msg``
     - pclk
     - clk_msg
     - ``u_msg_cfg_mirror`` source, ``u_msg_stat_mirror`` destination
     - STATUS bit 1 low
   * - ``msg_pclk``
     - clk_msg
     - pclk
     - ``u_msg_cfg_mirror`` destination, ``u_msg_stat_mirror`` source
     - commits pending

``+ends=all`` runs the six pairs one after another in the order
``msg_pclk``, ``smp_pclk``, ``pclk_smp``, ``msg_smp``, ``pclk_msg``,
``smp_msg``, and a list such as ``+ends=pclk_smp,msg_pclk`` runs those in the
same order. The stopped clock's one or two edges come right after the
partner's last release edge but one, so the stopped end's second edge after
the release, on which only ``echo_block_late`` blocks the echo, falls in the
partner's handshake in every pair, whether the stopped clock is faster or
slower than the partner's.

``make crossing-checks`` and the case scripts also bind a counter, at each of
the twelve ends, of the edges on which the end's echo is blocked while its
synchronized partner request is high and its monitor output, ``seen_late``
and ``pending`` are low, which is the case that the echo block is for. It is
printed at the end of the run as ``ECHO BLOCK HITS``. The edges among them on
which ``echo_block`` is already low, so that only ``echo_block_late`` holds
the echo back, are printed as ``ECHO BLOCK LATE HITS``. A third counter,
``HELD WORD HITS``, counts for each mirror the destination edges that take
the held word first after the source's port fell and the source ran through
its release edge, all since the destination's previous edge.

Recovery runs
-------------

The ``recovery`` run follows the Recovery steps of the reset and clock-stop
sequence. A fault is made in mid-traffic, and the bench then acts as the clock
controller. It resets every domain of the crossings concerned together, each
for exactly its minimum length, with the correlator paused and the tracking
link held. A reset port belongs to four crossings whose partners are the other
two domains, so after a short pulse all three domains are reset (the
specification, Timing of the clear). After an upset, the bench resets the two
domains of each STATUS bit that fell, by the rule of the Recovery step. Where
presetn is one of them, every channel is programmed and committed again from
pclk edge 4.

.. list-table:: Faults of the ``recovery`` run
   :header-rows: 1

   * - plusargs
     - fault
     - rounds
   * - ``+pulse=smp``, ``+pulse=msg``, ``+pulse=pclk``
     - a pulse on rst_smp_n of 18.0, 9.0, 4.0 and 0.3 ns, on rst_msg_n of 45.0,
       22.0, 10.0 and 0.3 ns, or on presetn of 75.0, 36.0, 15.0 and 0.3 ns, one
       a round at a random phase
     - 4
   * - the same with ``+reach=chain``
     - a pulse of 0.3 ns, then one of 4.0, 10.0 or 15.0 ns, at the port, with
       the first stage and echo block of the four partner monitors of that
       reset held off, so that it reaches the domain's reset chain alone
     - 2
   * - the same with ``+reach=monitors``
     - the four partner monitors of that reset set for the same lengths, while
       the port stays high
     - 2
   * - ``+upset=N +upset_flop=F``
     - flop F of crossing end N held at 1 across one edge of its clock, where F
       is ``pending`` (the default) or the partner monitor's ``first``,
       ``middle`` or ``partner_reset_seen``
     - 1

.. list-table:: Crossing ends of ``+upset``
   :header-rows: 1

   * - N
     - end
     - clock
     - STATUS bit
   * - 0, 1
     - ``u_pred_fifo`` write end, read end
     - clk_msg, clk_smp
     - 2
   * - 2, 3
     - ``u_conf_fifo`` write end, read end
     - clk_msg, clk_smp
     - 2
   * - 4, 5
     - ``u_smp_cfg_mirror`` source, destination
     - pclk, clk_smp
     - 0
   * - 6, 7
     - ``u_msg_cfg_mirror`` source, destination
     - pclk, clk_msg
     - 1
   * - 8, 9
     - ``u_smp_stat_mirror`` source, destination
     - clk_smp, pclk
     - 0
   * - 10, 11
     - ``u_msg_stat_mirror`` source, destination
     - clk_msg, pclk
     - 1

After every recovery STATUS bits 0 to 2 are held to 399, 517 and 336 ns after
the later release, as in Restarts held to their bounds. One confirmation is
taken on the first clk_msg edge after the FIFOs' bound of 191 ns. The lanes
have not started again after the clk_smp reset, or presetn has disabled every
channel, so the lane ignores and counts it (the specification, Confirmations).
With the tracking link held otherwise, LANE_EVENTS read 60 pclk cycles later
must have grown by exactly one, which shows that the confirmation crossing ran
at its bound. The commits must then complete, a whole span must follow, and
the counters are checked at the end.

In simulation a pulse at the port reaches every flop at once, so after it the
block must behave as after a reset of the minimum length, and every check
counts. The tracking link is held from before the pulse, and in the clk_smp
rounds the correlator is paused as well. LANE_EVENTS must keep its count (zero
after a clk_smp pulse), so a word that a FIFO delivers again shows there. One
confirmation of a young bit is then taken. After a clk_smp or presetn pulse
the lane ignores and counts it, because the lane has not started again or the
channel is disabled, and after a rst_msg_n pulse the running lane takes it.

Faults inside the design are made by tests/cases/dwo_faults.sv, which reaches
into the RTL by name and is bound into ``dwo_tb`` by the case scripts only. A
run that needs it without it fails at once. Between such a fault and the
recovery's assertion, the bench's findings are printed as ``NOTE`` lines and
not counted, because they show what the fault does at the ports. After a
``+reach`` pulse the bench then reports what the controller sees in 20 us:
STATUS polled back to back after a commit of every channel with its values
unchanged, and EPOCH before and after.

An ``+upset`` run reads STATUS bits 2:0 high just before the upset and then
polls STATUS back to back for 20 us, as the controller would. The run fails
when the bit of the upset end (table above) does not fall in that time,
because the Recovery step then gives the controller no reason to act, and also
when the bit falls before the upset or later than its bound after it, when any
other bit falls, or when the fault injector made no upset. The bench then
resets the domains that the rule of each fallen bit names, and only those.
After the recovery the run checks the restart bounds and the confirmation at
the FIFOs' bound as above and waits for the next whole span. After 100 more
epochs every channel is committed, and the commits must complete with STATUS
bits 2:0 high. The line that the bench prints for the 20 us gives the bits
that fell and the time of the end's own bit, for example (from
tests/cases/upset_runs.sh)::

  PASS +upset=7 +upset_flop=middle: STATUS bits fell 010 in 20 us, bit 1 145.3 ns after the upset (bound 517 ns)

``+no_recovery`` leaves the recovery out, and the bench then goes on with its
checks from the point where the recovery would have been.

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
     - each reset alone in mid-traffic at its minimum length with a transfer
       in the first cycle after the release: a lag sum held across
       rst_smp_n (a tail lag, and once the next epoch's lag 0), a
       confirmation held across rst_msg_n, and APB writes on edge K (lost)
       and K + 1 (taken) after presetn; clk_msg resets 0 to 7 cycles after a
       confirmation, clk_smp resets 0 to 6 cycles after one, clk_smp resets 0
       to 7 cycles after a commit, presetn 0 to 3 cycles after one, all three
       together at minimum length, channel 1 leading channel 0 so that the
       bits of lane 0 are predicted, and at the end a clk_msg reset with
       ``test_mode`` high and ``scan_en`` low, left through a functional
       clk_msg reset
     - port levels in and after reset, held transfers taken at edge K + 2,
       a whole span after every clk_smp release and every presetn, the first
       span starting at the lag 0 taken first, configuration resent after a
       reset in flight, counters, SPANS held during a long clk_smp reset and
       zero after it, STATUS bits 1 and 2 low and then high again within 517
       and 336 ns after the test-mode reset and after the reset that ends test
       mode, crossing assertions
     - Resets, Reset of a crossing (Test mode), Sign and accumulation,
       Predictors, DR-2, DR-3, RV2-2, RV2-16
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
     - read data (ID version 0x02) and ``apb_pslverr``, COMMIT and STATUS
       pending, rotation after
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
   * - ``+test=decoder_restarts``
     - 200 epochs on spans of 1 bit, the followers finishing their HOW early
       in the traffic; a commit of new ``P1`` on every channel and
       ``SPAN_BITS`` on channel 0; channel 3 disabled and enabled, then its
       subframe up to its last confirmed bit confirmed again at once;
       channel 1 moved in ``SF_PHASE`` so that its next bit is bit 27 of word
       2, then its subframe again, with bit 0 of word 0 confirmed twice.
       After the traffic each channel goes on at once: a confirmation naming
       no bit inside a word (channel 0), a repeat inside a word (1), one
       naming no bit between words and a missing bit (2), a repeat between
       words and a repeat of a word's bit 0 (3); channel 2 disabled and
       enabled in mid-word; presetn in mid-word, after which the leaders go
       on and the followers take word 0 and HOW again; channel 1 disabled
       right after the last bit of a word
     - WORDS and PREDICTIONS 31:16 exactly at five points and within the
       window's set after it, the step of PREDICTIONS 15:0 at each point,
       +1 applied on every bit with no prediction after a start-over,
       scoreboard, counters
     - interface (Decoder restarts and irregular confirmations), Decoders,
       Predictors
     - passes
   * - ``+test=powerup``
     - all three resets together at their minimum lengths, then 80 epochs,
       then a clk_msg reset with pclk stopped and the next two words of every
       channel
     - crossings running, commits, scoreboard and counters, WORDS and
       PREDICTIONS exactly after the clk_msg reset
     - Resets, Reset of a crossing, Configuration copies
     - passes
   * - ``+test=restarts``
     - eight rounds during traffic on spans of 1 and 2 bits, each begun at a
       random phase: a clock stopped without a reset; a clk_smp reset with
       clk_msg stopped, clk_smp having been stopped just after a
       confirmation so that words wait unread; a clk_msg reset with clk_smp
       stopped; each of the two reset, its partner stopped at a random point
       of the restart handshake and the domain reset again; both reset with
       one clock stopped; clk_smp stopped in reset between epochs and started
       again; presetn with clk_smp stopped
     - STATUS bit of the reset domain high within 10 us while its partner is
       still stopped, crossings running after every round, a whole span after
       every clk_smp reset, scoreboard, counters, crossing assertions
     - Reset of a crossing (Restart, Clear by the partner), Resets,
       Configuration copies, RV2-1, RV2-2
     - passes
   * - ``+test=sequence +release_order=N``, with or without ``+idle``,
       ``+late=msg`` or ``+late=pclk``
     - power-up in release order N, with clk_smp stopped from power-up
       (``+idle``) while the channels are programmed and committed, or with
       clk_msg or pclk started after the other domains have been released; about 100
       epochs on spans of 1 and 2 bits; clk_smp, clk_msg and pclk each stopped
       without a reset; a clk_msg reset with the tracking link held to the
       FIFOs' bound; the correlator stopped at the end of a span of channel 0,
       then run into the next span of every channel with every bit confirmed;
       rst_smp_n low and clk_smp stopped before or after it; the next
       occultation begun with the tail of an epoch, clk_smp started with
       rst_smp_n low or after it rose
     - STATUS bits 0 to 2 against 399, 517 and 336 ns after each later
       release (bit 2 also 120 ns after presetn's), confirmations held as
       delivered 191 ns after the FIFOs' later release, commits pending with
       STATUS bits 2:0 at 010 while clk_smp is stopped from power-up, and at
       001 while clk_msg is, STATUS bits 2:0 high in every read during a stop
       without a reset, the open span kept with ``obuf_valid`` low, every
       span up to the last wanted one sent whole before rst_smp_n falls,
       ``cor_ready`` and ``obuf_valid`` low at once after the assertion,
       STATUS bits 2:0 at 010 in the idle mode, the first lag sum taken on
       edge 10, a whole span after the restart, ``FIGURE restart_*``
     - Reset and clock-stop sequence (Power-up, Stopping clk_smp between
       occultations, Restarting clk_smp, Stopping a clock without a reset,
       STATUS bits after a release), Reset of a crossing (Restart), Resets,
       Modes, RV2-17
     - passes (tests/cases/sequence_runs.sh). On release 1.1 every late start
       also passed in 36 runs at seeds 3 to 5 in the four-state simulator.
   * - ``+test=echo_block``, ``+ends=`` one pair or more (table above)
     - twelve rounds a pair in mid-traffic on spans of 1 bit: a reset of the
       partner domain, then a second one with the stopped domain's clock
       stopped at once, after 1 to 6 of its edges from the partner ends'
       request; the partner runs all but the last of its release edges, the
       stopped clock gives one edge (rounds 0 to 5) or two (rounds 6 to 11),
       the partner runs on alone for 1.5 us (clk_msg offered two
       confirmations), then the stopped clock runs again; rounds with presetn
       between epochs, followed by the programming of every channel; a new
       polynomial committed after the pclk rounds; the fill before the
       traffic for ``msg_pclk``
     - STATUS bits that show an end of the reset domain against 399, 517 or
       336 ns after the later release or start, commits, confirmations held
       as delivered 191 ns after clk_smp ran again (``smp_msg``), two
       confirmations held as delivered in each round, a whole span that
       began on its first epoch after each clk_smp reset, EPOCH naming the
       latest epoch after each round of the clk_smp status mirror, WORDS not
       below its value before each ``msg_pclk`` round, no stalled crossing,
       scoreboard, counters, echo block hits at the pair's two ends with the
       crossing assertions bound in
     - Reset of a crossing (Restart), Reset and clock-stop sequence,
       Protocol models (Echo block), RV2-12
     - passes
   * - ``+test=held_word``, ``+mirrors=`` one mirror or more (``msg_stat``,
       ``smp_stat``, ``smp_cfg``, ``msg_cfg``, all four by default)
     - two rounds a mirror between epochs (one for ``msg_stat``), after the
       fill: the destination's clock stopped with one load's toggle in the
       last stage of its request synchronizer (a COMMIT for a configuration
       mirror, the source's clock stopped and run for six edges for a status
       mirror), the source reset at its minimum length and run through its
       release, then the destination's clock started
     - EPOCH or WORDS read back as before the reset until the status
       mirror's STATUS bit is seen low and then high, commits after presetn,
       scoreboard, counters, held word hits and the destination's words
       with the crossing assertions bound in
     - Clear by the own domain, RV2-13
     - passes
   * - ``+test=recovery +pulse=smp``, ``+pulse=msg``, ``+pulse=pclk``
     - four pulses below the minimum on one reset port in mid-traffic (see
       Recovery runs), each followed by the reset of all three domains at
       their minimum lengths and the channels programmed again
     - LANE_EVENTS unchanged across the pulse with the tracking link held, a
       confirmation after the pulse counted or taken as the lane's state
       requires, STATUS bits 0 to 2 against 399, 517 and 336 ns after the
       recovery, a confirmation at the FIFOs' bound counted in LANE_EVENTS,
       commits, a whole span after each recovery, scoreboard, counters,
       crossing assertions
     - Reset and clock-stop sequence (Recovery), Resets, Timing of the clear,
       RV2-6
     - passes (tests/cases/recovery_runs.sh). On release 1.1 it passed at
       seeds 1 to 6.
   * - ``+test=recovery +pulse=P +reach=chain``, ``+reach=monitors``
     - two pulses on one reset that reach the reset chain alone or the partner
       monitors alone (fault injector), then the recovery as above
     - what the controller sees (noted, not judged), then as above
     - Reset and clock-stop sequence (Recovery), RV2-6
     - passes for every port (tests/cases/recovery_runs.sh). On release 1.1
       it passed at seeds 1 to 3.
   * - ``+test=recovery +upset=N +upset_flop=F``, N from 0 to 11, F each of
       ``pending``, ``first``, ``middle`` and ``partner_reset_seen``
     - one flop of one crossing end set to 1 in mid-traffic (fault
       injector), 20 us of traffic with STATUS polled, then the reset of the
       two domains of each bit that fell, then 100 epochs and a commit
     - STATUS bits 2:0 high before the upset, the end's own bit low within
       its bound after it and no other bit low, then as above, commits and
       STATUS bits 2:0 high at the end, crossing assertions
     - Reset and clock-stop sequence (Recovery, STATUS bits after a release),
       RV2-5
     - passes, all 48 (tests/cases/upset_runs.sh). On release 1.1 the 32 runs
       at the ends outside pclk fail, as they must (see Findings of the
       recovery runs).

The port checks after a reset run in every run, and the crossing assertions
in every run of ``make crossing-checks``.

.. list-table:: Results of release 1.2 on the patched copy
   :header-rows: 1

   * - run or case
     - result
   * - the twelve runs of the sign-off list
     - ``BENCH PASS`` in each, 66 s in all
   * - ``make crossing-checks``
     - ``crossing checks: 0 runs failed``
   * - tests/cases/crossing_checks_bad.sh
     - ``0 of 4 bad copies not caught``
   * - tests/cases/upset_runs.sh
     - ``upset runs: 0 of 93 failed, 71 s``
   * - tests/cases/sequence_runs.sh
     - ``sequence runs: 0 of 26 failed, 86 s``
   * - tests/cases/recovery_runs.sh
     - ``recovery runs: 0 of 17 failed, 23 s``
   * - tests/cases/echo_block.sh, held_word.sh, decoder_restarts.sh,
       spans_outcomes.sh
     - pass
   * - tests/cases/dwo_xcheck_tb.sv
     - ``XCHECK PASS``

The twelve runs of the list take 66 s on release 1.2, over the 40 s that the
sign-off command asks for all runs together. The times in the rest of this
section were taken on release 1.1.

The sign-off command takes at most twelve runs in its list, so the three
``recovery +pulse`` runs and the two late starts of ``sequence`` stand outside
it and run in CI through tests/cases/recovery_runs.sh and sequence_runs.sh.
With them the sixteen runs took 50.9 s together in Verilator, one after
another, on a machine of 15 cores with a load average of about 2. The five
took 7.5 s of it (1.2 to 2.1 s each), and the eleven runs then in the list
43.4 s.
Earlier the eleven runs took 34.0 s at a load of about 6, so the machine, not
the bench, accounts for the difference.

``+test=echo_block +ends=pclk_smp +rounds=4`` was added as the twelfth run,
because it is the shortest run that makes the echo block's second edge
matter at the pclk end of the clk_smp configuration mirror and fails at the
ports without it. It took 2.1 s in Verilator. At a load average of about 3,
with a Verilator build running beside it, the eleven runs before it took
40.6 s and the twelve 42.7 s, so the list is at the sign-off command's 40 s
for all runs together or above it, depending on the load. ``held_word`` took
1.8 s and was left out of the list for that reason.

``decoder_restarts`` is not in the list either, since the list already holds
twelve runs, the most that the sign-off command takes, and runs in CI through
tests/cases/decoder_restarts.sh. Run alone in Verilator it took 3.9 to 4.2 s,
against 3.6 to 5.3 s for ``decoder``. At a load of 2 to 5 the same machine ran
the eleven runs of the list before the twelfth in 43.3 s, and ``resets``,
``decoder`` and ``workload`` in 8.1, 3.5 and 4.7 s, against 7.8, 3.7 and 5.2 s
for the bench before the decoder model changed, so the model did not slow the
bench.

``+test=spans +span_bits=1555 +seed=5`` is kept as a case outside the list,
because it adds about 5 s. tests/cases/spans_outcomes.sh builds the bench in
Verilator (or takes ``BENCH_BINARY``) and passes only on ``BENCH PASS``.

The ``sequence`` run, the other pairs of ``echo_block``, ``held_word`` and the
``recovery`` runs are not in the list. tests/cases/sequence_runs.sh runs
``sequence`` for the six release orders at seed 1, with ``+idle`` at seed 2, with ``+late=msg`` at seed 3 and
with ``+late=pclk`` at seed 4, in Verilator (or with ``BENCH_BINARY``,
honouring ``SIM_BUILD``), and needs ``BENCH PASS`` from all 24. It then runs
the late starts in the four-state simulator on the two copies of the RTL
listed under Bad inputs, each of which must end in ``BENCH FAIL`` with the
line given there. On release 1.2 the copy of
tests/cases/monitor_first_sampled.patch can fail earlier, with a STATUS read
that returns X, and the script accepts that line as well. The 26 runs took
54 s after the build on release 1.1.

tests/cases/recovery_runs.sh runs the three ``+pulse`` runs and the six
``+reach`` runs with the crossing assertions bound in, four runs without the
recovery and four runs on copies of the RTL, in the four-state simulator. It
took 21 s on release 1.1.

tests/cases/upset_runs.sh runs 93 runs in the four-state simulator, three at a
time:

* the 48 ``+upset`` runs (twelve ends, four flops) with the crossing
  assertions bound in, each of which must give ``BENCH PASS`` and ``CROSSING
  CHECKS PASS``,
* an upset of ``pending`` at each of the twelve ends without the recovery,
  each of which must fail on a line other than the one on STATUS, so that the
  fault is seen to last,
* ``+upset=4`` with tests/cases/pending_never_cleared.patch, which must fail,
* the 32 runs at the ends outside pclk (N of 0, 1, 2, 3, 5, 7, 8 and 10, each
  flop) on release 1.1, each of which must fail with ``not told to recover``.

Release 1.1 is made from tests/cases/status_ends_1_1.patch, which is the
reverse of the ECO's RTL patch. The script no longer reads a list of
expected misses.

tests/cases/echo_block.sh runs the six pairs of ``echo_block`` in the
four-state simulator with the crossing assertions bound in, as ``make
crossing-sim`` does, three at a time, and passes only if each gives ``BENCH
PASS``, ``CROSSING CHECKS PASS`` and hits and later-stage hits at both of its
ends. It also runs:

* every pair on the monitor of release 1.0
  (tests/cases/reset_monitor_1_0.patch), which must fail at the ports with the
  pair's error of the table of pairs and in the run-bound assertion at one of
  the pair's ends,
* ``smp_msg`` on a copy of ``dwo_cdc_link`` whose echo ignores the echo
  block, which must lose a confirmation,
* the list's run ``+ends=pclk_smp +rounds=4`` without the crossing
  assertions and with ``echo_block_late`` of ``u_smp_cfg_mirror.src_link``
  held at 0 (tests/cases/echo_late_stuck.sv), which must fail with STATUS
  bit 0 still low,
* each end's pair with the later stage of that end alone held at 0, which
  the run-bound assertion must report for that end.

The 26 runs took 31 s. tests/cases/held_word.sh runs ``held_word`` likewise
and passes only on ``BENCH PASS``, ``CROSSING CHECKS PASS`` and a held word
hit at each mirror. It then runs each mirror on the mirror of release 1.0
(tests/cases/cdc_mirror_1_0.patch), which must fail in the word assertion at
that mirror and, for the two status mirrors, at the ports. It took 4 s.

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

Findings of the sequence and echo_block runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset and clock-stop sequence begins the stop of clk_smp between
occultations with "let the last span leave on ``obuf_*`` (``obuf_valid``
low)". A span is closed only by the first lag sum of the next span
(specification, Span rotation, release and drop), so when the correlator
stops at the end of a span, that span stays open and never leaves, while
``obuf_valid`` is low. The ``sequence`` run shows this before it goes on::

  462886208 correlator stopped after epoch 41337: obuf_valid 0, span ch0 epoch 41318 held open with every bit confirmed

Followed as written, with rst_smp_n pulled once ``obuf_valid`` is low, the
last span of three channels was lost (a copy of the bench without the epochs
that follow, ``+release_order=0``, four-state simulator)::

  659286048 ERROR span ch0 epoch 41318, the last of the occultation, not sent whole 20000 cycles after its bits were confirmed
  659286048 ERROR span ch1 epoch 41318, the last of the occultation, not sent whole 20000 cycles after its bits were confirmed
  659286048 ERROR span ch3 epoch 41334, the last of the occultation, not sent whole 20000 cycles after its bits were confirmed

What the specification requires is that the correlator delivers at least the
first epoch of the next span of every channel and that every bit of the last
span is confirmed (or 46 epochs pass). The last span then leaves, and the one
that the extra epoch opened is lost at the reset. The run does this, and the
page now states this step so.

With the monitor of commit 00a8496, whose echo block lasts one edge, the
``echo_block`` rounds in which clk_smp gives two edges before clk_msg runs on
alone lost confirmations. On the second edge the end answers, with ``echo``,
the request that its synchronizer has held since before the reset, while its
``partner_reset_seen`` only rises with that edge. The clk_msg end completes
its handshake on the echo and runs, and the clk_smp end then waits in
``pending`` for a request that never comes::

  849977629 ERROR span ch1 epoch 28643 lag 0 status 00010: sums -321 -710 match no outcome (1 outcomes, 0 match the sums alone, first expects 321 710)
  1234285961 ERROR span of ch1 bit 28643, confirmed at the FIFOs' restart bound, not checked whole

The monitor that also blocks the echo on the edge after the echo block clears
(``echo_block_late``) passes every round at seeds 1 to 5.

Findings of the recovery runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.1 the reset of the two domains of a crossing, or of all three
after a short pulse, recovered the block from every fault made: in every run
the STATUS bits came back within their bounds, the confirmation at the FIFOs'
bound was counted, the commits completed and the spans that followed were
whole and correct. What failed was the controller's cue. The Recovery step of
that release told it to act on a short pulse of its own or on STATUS bit 0 or
1 low, and an upset of ``pending`` in eight of the twelve ends left both bits
high. Those eight ``+upset`` runs of the bench of release 1.1 failed at seed
1, and so did the four of them (N of 0, 3, 5 and 8) also run at seeds 2 and
3, with lines such as::

  297144280 ERROR pending of the u_pred_fifo write end (clk_msg) set by an upset: STATUS bits 0 and 1 stayed high for 20 us, so the controller is not told to recover
  299984280 ERROR pending of the u_smp_cfg_mirror destination (clk_smp) set by an upset: STATUS bits 0 and 1 stayed high for 20 us (commits 0f still pending), so the controller is not told to recover

.. list-table:: An upset of ``pending`` as the controller sees it in 20 us, release 1.1
   :header-rows: 1

   * - end
     - STATUS after a commit of every channel
     - at the ports without the recovery
   * - ``u_pred_fifo`` write end, read end
     - 00000003
     - predicted bits lost: a replayed flag where a 1 was surely predicted,
       PREDICTIONS below the model
   * - ``u_conf_fifo`` write end, read end
     - 00000003
     - every later confirmation lost, spans whose status and sums match no
       outcome
   * - ``u_smp_cfg_mirror`` source
     - 00000f02
     - commits never complete
   * - ``u_smp_cfg_mirror`` destination
     - 00000f03
     - commits never complete
   * - ``u_msg_cfg_mirror`` source
     - 00000f01
     - commits never complete
   * - ``u_msg_cfg_mirror`` destination
     - 00000f03
     - commits never complete
   * - ``u_smp_stat_mirror`` source
     - 00000003, EPOCH frozen
     - SPANS, REPLAYS and EPOCH frozen
   * - ``u_smp_stat_mirror`` destination
     - 00000002, EPOCH frozen
     - as for the source
   * - ``u_msg_stat_mirror`` source
     - 00000003
     - WORDS and PREDICTIONS frozen
   * - ``u_msg_stat_mirror`` destination
     - 00000001
     - as for the source

In release 1.1 only the four pclk ends lowered a STATUS bit, because the bits
were formed from the pclk ends' ``run`` alone. The two configuration
destinations showed only in commits that stayed pending, which the Recovery
step does not name, and the four FIFO ends and the two status sources showed
in nothing that the controller is told to read. The review of a first fix
found that an upset of the partner monitor's ``first``, ``middle`` or
``partner_reset_seen`` holds an end in the same way (the design review,
RV2-5).

The ECO of release 1.2 brings the run state of every end outside pclk to
STATUS, the mirrors' ends to bits 0 and 1 and the FIFOs' ends to the new
bit 2, and the Recovery step resets the two domains of the bit that fell.
On the patched copy every one of the 48 upsets lowers its end's bit within
the bit's bound and no other bit, and the recovery by that bit's rule alone
restores the block. Without the recovery the upset of ``pending`` lasts at
each of the twelve ends. The same 32 upsets at the eight ends outside pclk
still fail on release 1.1, for example::

  PASS +upset=0 +upset_flop=pending fails on release 1.1: STATUS bit 2 did not fall in 20 us (0 before the upset), so the controller is not told to recover

The line is that of tests/cases/upset_runs.sh, which passes when the run on
release 1.1 fails.

The following was seen on release 1.1. A pulse that reaches the reset chain
and no partner monitor (``+reach=chain``) does its harm before any controller
can act. About 150 ns after a 10 ns pulse on rst_msg_n, a diagnostic trace of
the FIFO pointers showed the clk_smp read end of ``u_conf_fifo`` take 13
words, whose write pointer had been cleared under it: three old confirmations
and ten entries of storage never written, which the four-state simulator gives
as unknown. LANE_EVENTS then reads unknown (``read of 014 returned
0000xxxx``). The recovery's clk_smp reset clears it, and without the recovery
the run fails on the same line at the end. After a pulse on rst_smp_n that
reaches the chain alone, the read end took three or four old confirmations
again, which the lanes, not yet started, ignored and counted, and nothing
failed afterwards without the recovery. A presetn pulse that reaches the chain
alone showed nothing at the ports. A pulse that reaches the monitors alone
holds the partner ends for good, as the design review expects. For rst_smp_n
and rst_msg_n it lowers STATUS bit 0 or 1, but for presetn only the commits
show it (00000f03).

Findings of the echo block at every end and of the held word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 passes the six pairs of the ``echo_block`` run and the
``held_word`` run at seeds 1 to 4, with the crossing assertions bound in, and
every end that a pair targets gives later-stage hits (``echo_block_late``
alone holding the echo back), 6 to 10 in twelve rounds. On release 1.2
tests/cases/echo_block.sh and held_word.sh pass. The findings below were made
on releases 1.0 and 1.1.

The monitor of release 1.0 fails every pair at the ports and in the crossing
assertions (Bad inputs). To see which ends matter, ``echo_block_late`` of one
end at a time was held at 0, which is the 1.0 monitor at that end alone. The
run-bound assertion finds each of the twelve ends stalled, and the bench
fails at the ports for nine of them.

.. list-table:: One end's ``echo_block_late`` held at 0
   :header-rows: 1

   * - end
     - pair
     - at the ports
   * - ``u_conf_fifo`` read end, write end
     - ``smp_msg``, ``msg_smp``
     - confirmations lost (``match no outcome``)
   * - ``u_smp_cfg_mirror`` source, ``u_smp_stat_mirror`` destination
     - ``pclk_smp``
     - STATUS bit 0 still low, commits pending, EPOCH stale
   * - ``u_smp_cfg_mirror`` destination
     - ``smp_pclk``
     - commits pending
   * - ``u_smp_stat_mirror`` source
     - ``smp_pclk``
     - EPOCH stale
   * - ``u_msg_cfg_mirror`` source, ``u_msg_stat_mirror`` destination
     - ``pclk_msg``
     - STATUS bit 1 still low
   * - ``u_msg_cfg_mirror`` destination
     - ``msg_pclk``
     - commits pending
   * - ``u_pred_fifo`` read end, write end
     - ``smp_msg``, ``msg_smp``
     - ``BENCH PASS``. These pairs confirm no message history, so no
       prediction is sent, and a stalled prediction crossing shows nothing.
   * - ``u_msg_stat_mirror`` source
     - ``msg_pclk``
     - ``BENCH PASS``. The pclk end, which finished its handshake on the stale
       echo, takes the source's held word once more after presetn, and the
       clk_msg counters do not change for the rest of the run, so WORDS reads
       as before.

With the monitor of release 1.0, rounds 0 to 2 of ``pclk_msg``, in which pclk
gives one edge, also made the clk_msg destination of ``u_msg_cfg_mirror``
present a word other than the source's latest load::

  225067699 ERROR u_msg_cfg_mirror destination word presented 5417b, not the latest load d44db

A trace of round 2 shows a word delivered twice. On its first edge after the
restart the pclk end, not yet holding, both loads a word (``5417b``) and
answers the clk_msg end's request. The clk_msg end runs and takes the word.
On the next edges the pclk end holds and its hold clears the request toggle,
which the clk_msg end, its acknowledge toggled by the take, sees as a new
load, so it presents ``5417b`` again while the source has loaded ``d44db``.
No check at the ports sees it, because the repeated word is a channel's
configuration that the copy already holds.

The mirror of release 1.0, whose source's clear clears the held word, fails
the ``held_word`` run at every mirror in the word assertion. Only the two
status mirrors fail at the ports, where EPOCH or WORDS reads 0 between the
restart of pclk and the mirror's restart. At the configuration mirrors the
cleared word is channel 0 with every field 0, and presetn clears the
clk_smp and clk_msg copies one or two edges later in any case, so the lanes
and decoders end in the same state, and nothing at the ports differs.

A first version of the ``held_word`` run failed at seed 4 with
``589826901 ERROR span word ch0 epoch 33468 lag 0 matches no held span``. It
let the correlator go on before it programmed the channels after presetn, and
the lane took a lag 0 on the second clk_smp edge after the restart, before
the copy cleared. The bench's model disables the channels at the fall of
presetn. The correlator now waits until the channels are programmed again,
in the ``held_word`` run and in the presetn rounds of ``echo_block``.

Record of the revised reset
---------------------------

With the revised reset of the crossings, the bench of commit 4ebd6d6 failed
every run on the new RTL. All of its errors came from the bench following the
old reset timing, and none from the RTL.

``cor_ready low outside reset`` fired in every run, because the check still
expected ``cor_ready`` high from the seventh edge after rst_smp_n rose, while
the release now comes on edge K. The port checks now follow K (Port and
counter checks).

The ``resets`` run also had three span errors, for example::

  2099604923 ERROR span ch0 epoch 33894 lag 0 status 00001: sums 123 270 match no outcome (4 outcomes, 0 match the sums alone, first expects 299 -11)

In the presetn part of the commit sweep and after the three resets together,
the bench programmed the registers right after presetn rose. The first write
(P0 of channel 0) then had its access phase on pclk edge 3, the last edge of
the reset, and was lost. The register file sent P0 as 0, and the lane rotated
channel 0 with a polynomial that the model did not have. The bench now waits
for the release before it programs the registers, and reports any access
phase before the release that it did not make on purpose.

``+test=spans +span_bits=1555 +seed=5`` failed in Verilator with
``model: 8232 outcomes for span ch2 epoch 30620``. The per-bit outcome lists
were passed by reference as elements of an array of queues, and in Verilator
each bit's list kept the entries of the bits before it. The five bits of the
span had 4, 6, 7, 7 and 7 entries instead of 4, 2, 2, 2 and 2, and every
multi-bit span accepted more outcomes than it should in that simulator. Each
list is now built in a plain queue and copied. The four-state simulator was
not affected.

.. list-table:: Errors before and after the bench changes (four-state simulator, seed 1)
   :header-rows: 1

   * - run
     - before
     - after
   * - ``workload +even_prn=6 +same_subframe``
     - 1
     - 0
   * - ``stops``, ``stops +seed=3``
     - 2, 2
     - 0, 0
   * - ``resets``
     - 19
     - 0
   * - ``spans``, ``spans +span_bits=1555``
     - 2, 2
     - 0, 0
   * - ``wrap``, ``apb``, ``decoder``, ``powerup``
     - 1 each
     - 0 each
   * - ``restarts``
     - (new)
     - 0
   * - ``spans +span_bits=1555 +seed=5`` in Verilator
     - 3, one of them the outcome cap
     - 0

The "before" column was taken on the RTL as it stood then, whose chains were
7, 4 and 3 flops long. The specification and the RTL then lengthened them to
8, 5 and 3, and the "after" column and the K of the bench follow that.

Bad inputs
~~~~~~~~~~

Each new check was seen failing on a bad input. The lines in the tables of
this section were recorded with the bench of release 1.1, whose STATUS checks
read bits 1:0 against 269 and 372 ns, except the table of the checks that the
ECO added. The case scripts run their own bad copies again on
release 1.2 and pass there (Runs). For the other rows no line of release 1.2
is recorded.

The previous RTL was exported with::

  git archive e4301e9 rtl design.json | tar -x -C build/sim_tb/old

It has no hold, so ``wire wr_hold = 1'b0;`` and ``wire rd_hold = 1'b0;`` were
added to its FIFO and ``wire src_hold = 1'b0;`` and ``wire dst_hold = 1'b0;``
to its mirror, before ``endmodule``. The files list of ``make sim-files`` was
pointed at the export, with the exported ``design.json``'s file list and the
current bench, and each case was run with the simulator command of
``make sim`` at three threads, seed 1. The other RTL variants were copies of
the current rtl/ with one change each.

.. list-table::
   :header-rows: 1

   * - bad input
     - run
     - lines that failed
   * - previous RTL (partner resets clear the ends asynchronously, release
       after 2 edges)
     - ``resets``
     - ``367143289 ERROR u_conf_fifo.wr_gray changed to 0 between its own clock edges``;
       ``367199963 ERROR u_smp_stat_mirror source changed to 20000000000000000000000000000 on edge 4 after the reset port rose, with the end not holding``;
       ``367243955 ERROR u_smp_stat_mirror source holds 20000000000000000000000000000 after the release edge``;
       ``367143289 ERROR u_pred_fifo write end changed to 0 between its own clock edges``;
       ``367143289 ERROR u_smp_stat_mirror destination data changed between its own clock edges while valid``;
       ``228475 ERROR cor_ready 1 obuf_valid 0 after edge 3 of 8 after rst_smp_n rose``;
       ``226564 ERROR trk_ready high after edge 3 of 5 after rst_msg_n rose``;
       ``367199963 ERROR lag sum held across a clk_smp reset taken at edge 4 after rst_smp_n rose, not 10``
   * - chains of 9, 6 and 4 flops (release one edge late)
     - ``resets``
     - ``287131 ERROR cor_ready low outside reset, after edge 9 after rst_smp_n rose``;
       ``299878 ERROR trk_ready low at the first edge after the clk_msg release (edge 6 after rst_msg_n rose)``;
       ``559587946 ERROR confirmation held across a clk_msg reset taken at edge 8 after rst_msg_n rose, not 7``;
       ``576299800 ERROR P0 written in the first cycle after the presetn release reads 00000000``;
       ``367243955 ERROR u_conf_fifo.rd_gray holds 9 after the release edge``
   * - pclk chain of 2 flops
     - ``resets``
     - ``576219800 ERROR P1 written on edge 3 after presetn rose, before the release, reads 2468ace0``;
       ``576098800 ERROR u_smp_stat_mirror.dst_acknowledge changed to 0 on edge 2 after the reset port rose, with the end not holding``
   * - STATUS bit 0 also waiting for the clk_smp end of ``u_conf_fifo``
     - ``restarts``
     - ``190110280 ERROR STATUS bit 0 still low 10 us after a reset whose partner is stopped (STATUS 00000002)``
   * - bench without the wait for the release in the presetn sweep
     - ``resets``
     - ``2207018800 ERROR bench: APB access to 100 on edge 3 after presetn rose, before the release``
   * - bench of commit 4ebd6d6 in Verilator
     - tests/cases/spans_outcomes.sh
     - ``1743150915 ERROR model: 8232 outcomes for span ch2 epoch 30620``, then
       ``FAIL spans +span_bits=1555 +seed=5``

The crossing assertions also failed in the Verilator build of the previous
RTL, with the same kinds of lines (``u_conf_fifo write end changed to 0
between its own clock edges`` at 368337795), so they work in both
simulators.

Since the assertions moved out of the bench,
tests/cases/crossing_checks_bad.sh binds them to two broken copies of
``dwo_cdc_fifo`` in the ``resets`` run and passes only if both fail. On
release 1.2 it adds the two copies of the STATUS assertion (Bad inputs of the
checks of release 1.2) and passes only if all four fail. In the CI run of 5961f3d the copy whose
write pointer its own reset clears at once gave ``574781036 ERROR
u_pred_fifo.wr_gray changed to 0 between its own clock edges``, and the copy
whose ``wr_ready`` takes the partner's raw reset gave ``369559568 ERROR
u_pred_fifo write end changed to 0 between its own clock edges``. CI runs the
case.

Each check of the ``sequence``, ``echo_block``, ``held_word`` and ``recovery``
runs, and each crossing assertion and counter added with ``echo_block`` and
``held_word``, was seen failing on a copy of one file, placed in the file
list in place of the original, or with one flop held by a force
(tests/cases/echo_late_stuck.sv, tests/cases/dwo_faults.sv), in the
four-state simulator at seed 1 with the crossing assertions bound in unless
the row says otherwise. The runs with the copies of tests/cases are made
again by the case scripts. Neither form of release 1.0 fails the late
starts or the ``recovery`` runs, since both faults of that release need a
clock stopped across a partner's reset.

.. list-table::
   :header-rows: 1

   * - bad input
     - run
     - lines that failed
   * - ``dwo_cdc_link`` whose echo ignores the echo block (tests/cases/echo_block.sh)
     - ``echo_block``
     - ``423272019 ERROR span ch3 epoch 28561 lag 0 status 00010: sums -506 -223 match no outcome (1 outcomes, 0 match the sums alone, first expects 506 223)``;
       ``1234285961 ERROR span of ch3 bit 28561, confirmed at the FIFOs' restart bound, not checked whole``
   * - ``dwo_reset_monitor`` of commit 00a8496
     - ``echo_block``
     - as under Findings, in rounds 8 and 9 only
   * - ``dwo_reset_monitor`` of release 1.0 (tests/cases/reset_monitor_1_0.patch)
     - ``echo_block +ends=pclk_smp``
     - ``147883932 ERROR u_smp_cfg_mirror source not running 280.0 ns after the later release or start, bound 269 ns``;
       ``167644932 ERROR STATUS bit 0 still low 20 us in round 1 of pclk_smp ends (STATUS 00000002)``;
       ``371164932 ERROR commit of 08 still pending (STATUS 00000802)``;
       ``515964932 ERROR EPOCH reads 00016f82 in round 1 of pclk_smp ends, latest epoch 28580 (valid 1)``
   * - the same
     - ``echo_block +ends=smp_pclk``
     - ``596704160 ERROR u_smp_stat_mirror source not running 273.7 ns after the later release or start, bound 269 ns``;
       ``616470880 ERROR STATUS bit 0 never low 20 us in round 7 of smp_pclk ends (STATUS 00000003)``;
       ``818470880 ERROR commit of 0f still pending (STATUS 00000f03)``
   * - the same
     - ``echo_block +ends=pclk_msg``
     - ``225067699 ERROR u_msg_cfg_mirror destination word presented 5417b, not the latest load d44db``;
       ``781515329 ERROR STATUS bit 1 still low 20 us in round 7 of pclk_msg ends (STATUS 00000001)``
   * - the same
     - ``echo_block +ends=msg_pclk``
     - ``838770764 ERROR u_msg_cfg_mirror destination not running 391.0 ns after the later release or start, bound 372 ns``;
       ``1060390880 ERROR commit of 0f still pending (STATUS 00000f03)``
   * - the same
     - ``echo_block +ends=msg_smp``
     - ``1039711896 ERROR u_conf_fifo write end not running 195.5 ns after the later release or start, bound 191 ns``;
       ``1242392452 ERROR span ch1 epoch 28723 lag 0 status 00010: sums 289 -513 match no outcome (1 outcomes, 0 match the sums alone, first expects -289 513)``
   * - ``echo_block_late`` of ``u_smp_cfg_mirror.src_link`` held at 0, without
       the crossing assertions
     - ``echo_block +ends=pclk_smp +rounds=4``
     - ``234405236 ERROR STATUS bit 0 still low 20 us in round 1 of pclk_smp ends (STATUS 00000002)``;
       ``438325236 ERROR commit of 04 still pending (STATUS 00000402)``
   * - ``echo_block_late`` of ``u_smp_stat_mirror.src_link`` held at 0
     - ``echo_block +ends=smp_pclk``
     - ``670070880 ERROR EPOCH reads 00016fd3 in round 7 of smp_pclk ends, latest epoch 28641 (valid 1)``;
       ``714030880 ERROR STATUS bit 0 high 279.4 ns after the later release or start in round 9 of smp_pclk ends, bound 269 ns``
   * - ``dwo_cdc_mirror`` of release 1.0 (tests/cases/cdc_mirror_1_0.patch)
     - ``held_word +mirrors=smp_stat``
     - ``34507514 ERROR u_smp_stat_mirror destination word presented 0, not the latest load 12eb4000000000000000000000000``;
       ``34588514 ERROR EPOCH reads 00000000 after the smp reset, before the status mirror ran again, not 00012eb4 as before``
   * - the same
     - ``held_word +mirrors=msg_stat``
     - ``376946500 ERROR u_msg_stat_mirror destination word presented 0, not the latest load 8f00000018``;
       ``377027500 ERROR WORDS reads 00000000 after the msg reset, before the status mirror ran again, not 00000018 as before``
   * - the same
     - ``held_word +mirrors=smp_cfg``, ``+mirrors=msg_cfg``
     - ``29711638 ERROR u_smp_cfg_mirror destination word presented 0, not the latest load 1273e79aa000076650006152648f6dcfd``;
       ``29773263 ERROR u_msg_cfg_mirror destination word presented 0, not the latest load 5273e``; ``BENCH PASS``
       in both (see Findings)
   * - STATUS bit 1 of the register file tied low
     - ``held_word +mirrors=msg_stat``
     - ``496432763 ERROR STATUS bit 1 still low 20 us after the held-word round of msg_stat (STATUS 00000001)``
   * - register file that never takes the clk_msg status
     - ``echo_block +ends=msg_pclk +rounds=2``
     - ``367270880 ERROR bench: WORDS reads 0 before round 0, so the clk_msg status mirror is not checked``
   * - bench that wants WORDS above its value before the round
     - ``echo_block +ends=msg_pclk +rounds=1``
     - ``483070880 ERROR WORDS reads 24 stored in round 0 of msg_pclk ends, 24 before it``
   * - bench that looks for a span one epoch after its first epoch
     - ``echo_block +ends=msg_smp +rounds=1``
     - ``529360340 ERROR no whole span that began on its first epoch after a clk_smp reset``
   * - bench that gives the destination two edges, so that the toggle stops in
       the middle stage (tests/cases/held_word.sh requires a hit at each mirror)
     - ``held_word``
     - ``HELD WORD HITS u_smp_cfg_mirror 0, u_msg_cfg_mirror 0, u_smp_stat_mirror 0, u_msg_stat_mirror 0``,
       with ``BENCH PASS``
   * - ``dwo_reset_monitor`` of release 1.0 (tests/cases/echo_block.sh requires
       later-stage hits at the pair's two ends)
     - every pair
     - ``ECHO BLOCK LATE HITS`` 0 at every end, since that monitor has no
       later stage
   * - request and echo synchronizers of three stages
     - ``sequence +release_order=0``
     - ``810000 ERROR STATUS bit 0 high 280.0 ns after the later release at power-up, bound 269 ns``
   * - STATUS bit 0 tied low
     - ``sequence +release_order=1``
     - ``20210000 ERROR STATUS bits 01 still low 20 us at power-up (STATUS 00000002)``
   * - STATUS bit 0 tied high
     - ``sequence +release_order=1``
     - ``653583000 ERROR STATUS reads 00000003 in the idle mode``
   * - commit pending cleared once clk_msg has acknowledged
     - ``sequence +release_order=4 +idle``
     - ``4050000 ERROR STATUS reads 00000002 with clk_smp stopped from power-up and every channel committed``
   * - commit pending never cleared
     - ``sequence +release_order=1 +idle``
     - ``27330000 ERROR commits still pending 20 us after clk_smp started (STATUS 00000f03)``
   * - ingest's port flops without their asynchronous reset
     - ``sequence +release_order=0``
     - ``549521220 ERROR cor_ready 1 obuf_valid 0 just after rst_smp_n fell``
   * - clk_smp reset chain of 9 flops
     - ``sequence +release_order=1``
     - ``655493760 ERROR first lag sum after clk_smp started taken at edge 11 after rst_smp_n rose, not 10``
   * - confirmation FIFO never read
     - ``sequence +release_order=0``
     - ``385665104 ERROR confirmation for ch3 offered 50 us without trk_ready``
   * - bench with a FIFO bound of 40 ns
     - ``sequence +release_order=0``
     - ``225319632 ERROR span ch0 epoch 41258 lag 0 status 00011: sums -27 -169 match no outcome (1 outcomes, 1 match the sums alone, first expects -27 -169)``;
       ``549511344 ERROR span of ch0 bit 41258, confirmed at the FIFOs' restart bound, not checked whole``
   * - bench that never holds a confirmation by the bound
     - ``echo_block +rounds=2``
     - ``25604743 ERROR bench: a confirmation after the FIFOs' bound is not held as delivered``;
       ``425605927 ERROR round 0: 0 confirmations held as delivered within 400 us after clk_smp ran again``
   * - bench that pulses rst_smp_n during the stop of clk_smp
     - ``sequence +release_order=0``
     - ``34490000 ERROR STATUS reads 00000002 with clk_smp stopped without a reset``
   * - bench that looks for the open span one span early
     - ``sequence +release_order=1``
     - ``460320416 ERROR span ch0 epoch 20055 sent while it was still open``
   * - bench without the epochs after the occultation
     - ``sequence +release_order=0``
     - as under Findings
   * - ``dwo_apb_regs`` whose commit pending clears once clk_smp has
       taken the commit (tests/cases/commit_pending_smp_only.patch)
     - ``sequence +late=msg +release_order=0``
     - ``3979280 ERROR STATUS reads 00000001 with clk_msg stopped from power-up and every channel committed``
   * - ``dwo_reset_monitor`` whose first stage takes the partner's port on its
       own clock edge (tests/cases/monitor_first_sampled.patch)
     - ``sequence +late=pclk +release_order=1``
     - ``204149949 ERROR commit of 0f still pending (STATUS 00000f03)``
   * - the same monitor
     - ``recovery +pulse=smp``
     - ``158464280 ERROR LANE_EVENTS reads 2 confirmations ignored after the pulse of round 1, 0 expected with none taken since 154863920``
   * - the same monitor
     - ``recovery +pulse=msg``
     - ``374623280 ERROR read of 014 returned 0000xxxx with pslverr 0``;
       ``374624280 ERROR LANE_EVENTS reads 0 confirmations ignored after the pulse of round 3, 1 expected with none taken since 369676239``
   * - ``dwo_reset_sync`` whose chain takes its port on the clock edge
       (tests/cases/reset_chain_sampled.patch)
     - ``recovery +pulse=pclk``
     - ``379224280 ERROR LANE_EVENTS reads 1 confirmations ignored after ch0 bit 21185 was confirmed following the pulse of round 3, 2 expected``
       (the chain missed the 0.3 ns pulse, so the channel stayed enabled and
       the lane took the confirmation), after port errors such as
       ``44164507 ERROR cor_ready 1 obuf_valid 0 in clk_smp reset``
   * - ``dwo_cdc_link`` whose ``pending`` the partner's request never clears
       (tests/cases/pending_never_cleared.patch)
     - ``recovery +upset=4``, ``recovery +pulse=smp +reach=monitors``
     - ``202384280 ERROR commit of 0f still pending (STATUS 00000f00)``, at
       power-up, as in every run
   * - recovery left out (``+no_recovery``)
     - ``recovery +pulse=P +reach=monitors``, each P
     - ``259432027 ERROR span ch1 epoch 21123 lag 0 status 00011: sums -489 -23 match no outcome (1 outcomes, 0 match the sums alone, first expects 489 23)``
       (smp); ``212966699 ERROR span ch1 epoch 21123 lag 0 status 00011: sums -360 187 match no outcome`` (msg);
       ``397263280 ERROR span ch0 epoch 21125 dropped while the output was ready`` (pclk)
   * - recovery left out
     - ``recovery +pulse=msg +reach=chain``
     - ``397543280 ERROR read of 014 returned 0000xxxx with pslverr 0``
   * - recovery left out
     - ``recovery +upset=N``, each N
     - a line besides the one on STATUS, for example
       ``680875387 ERROR span ch2 epoch 21183 lag 0 status 01000: sums -61 -375 match no outcome`` (N = 0, 1),
       ``451882363 ERROR span ch2 epoch 21123 lag 0 status 00011: sums -468 654 match no outcome`` (2, 3),
       ``816144280 ERROR commits still pending 20 us after the upset, not recovered (STATUS 00000f02)`` (4 to 7),
       ``859144280 ERROR end of recovery: 0 replays applied, model 5 to 5`` (8),
       ``897024280 ERROR crossings not running (STATUS 00000002)`` (9, 11),
       ``859384280 ERROR end of recovery: WORDS reads 16 stored 0 failed, model 17 and 0`` (10)

The checks that the ECO added were seen failing on the patched copy in the
four-state simulator, the first two rows with the crossing assertions bound
in and the others without them. The case scripts make each of these runs
again, except those on the two bad copies of the bench.

.. list-table:: Bad inputs of the checks of release 1.2
   :header-rows: 1

   * - bad input
     - run
     - lines that failed
   * - register file whose bit 2 leaves out the clk_msg ends of the FIFOs
       (tests/cases/status_fifo_msg_left_out.patch), so that the bit reads
       high with the write end of ``u_pred_fifo`` held
     - ``recovery +upset=0``
     - ``ERROR STATUS bit 2 read 00000007, with the u_pred_fifo write end held for 345.3 ns, bound 336 ns``
   * - RTL of release 1.1 (tests/cases/status_ends_1_1.patch), whose bit 2
       reads 0 while the FIFOs run
     - ``apb``
     - ``ERROR STATUS bit 2 read 00000803, with every end running for 8003.8 ns, bound 336 ns``
   * - the same
     - ``recovery +upset=N +upset_flop=F``, N of 0, 1, 2, 3, 5, 7, 8 and 10,
       each F (32 runs)
     - ``not told to recover`` in each, as under Findings of the recovery runs
   * - recovery left out
     - ``recovery +upset=N +no_recovery``, each N
     - a line other than the one on STATUS in each
   * - ``dwo_cdc_link`` whose ``pending`` the partner's request never clears
       (tests/cases/pending_never_cleared.patch)
     - ``recovery +upset=4``
     - ``BENCH FAIL`` with a commit still pending, a STATUS bit still low or
       an end not running
   * - two bad copies of the bench
     - tests/cases/upset_runs.sh
     - ``upset runs: 32 of 93 failed``

Each check of the ``decoder_restarts`` run was seen failing on a copy of one
RTL file, kept as a patch in tests/cases and placed in the file list in place
of the original, in the four-state simulator at seed 1.
tests/cases/decoder_restarts.sh runs the good design and the four copies, and
passes only if the good run gives ``BENCH PASS`` and each copy ``BENCH FAIL``
with all of its lines below. CI runs the case, which took 12 s.

.. list-table::
   :header-rows: 1

   * - bad input
     - case
     - lines that failed
   * - decoder whose start-over keeps the word in progress and the previous
       confirmation (decoder_no_start_over.patch)
     - ``SF_PHASE``, ``ENABLE`` and presetn
     - ``1280176200 ERROR after the traffic: WORDS reads 15 stored 1 failed, model 15 to 15 and 0 to 0``;
       ``1469016200 ERROR after ch2 was disabled and enabled: 6 words without their previous word, model 5 to 5``;
       ``1585456200 ERROR after presetn, before a HOW: 10 words without their previous word, model 7 to 7``
   * - tracking input that starts the decoders over on every commit
       (track_in_restart_every_commit.patch)
     - commit of ``P1`` and ``SPAN_BITS``
     - ``1280336200 ERROR after the traffic: 5 predictions sent since the last checkpoint, model 8 to 23``;
       ``1442496200 ERROR after the irregular confirmations: WORDS reads 17 stored 0 failed, model 19 to 19 and 0 to 0``
   * - decoder that takes every confirmation as following the one before
       (decoder_ignores_order.patch)
     - irregular confirmations
     - ``1442496200 ERROR after the irregular confirmations: WORDS reads 19 stored 2 failed, model 19 to 19 and 0 to 0``;
       ``1442576200 ERROR after the irregular confirmations: 6 words without their previous word, model 5 to 5``
   * - predictor that keeps its anchor across a start-over
       (predictor_keeps_anchor.patch)
     - ``ENABLE``, ``SF_PHASE`` and presetn
     - ``793833890 ERROR span ch3 epoch 20287 lag 0 status 00000: sums -26 -640 match no outcome (1 outcomes, 1 match the sums alone, first expects -26 -640)``;
       ``1061451890 ERROR span ch1 epoch 20330 lag 0 status 00000: sums -77 249 match no outcome (1 outcomes, 1 match the sums alone, first expects -77 249)``;
       ``1585536200 ERROR after presetn, before a HOW: 122 predictions sent since the last checkpoint, model 0 to 0``

The decoder copy's ``SF_PHASE`` line comes from the word that it finishes with
bits of both settings, which then fails parity. Had that word passed parity,
the copy would take it without storing it, and only the ``ENABLE`` and presetn
lines would show the fault.

Harnesses at the ports
----------------------

Faults that the locked bench never reaches are tested by harnesses of their
own, which drive ``dwo`` at its ports and end in a verdict line. Each case
script runs its harness on the work tree's RTL and on bad copies of one RTL
file, kept as patches in tests/cases, that restore the logic before the mend.
A copy must fail with the lines below, and a missing verdict, a time-out or
a simulator error fails the script. CI runs all four scripts.

.. list-table::
   :header-rows: 1

   * - script and harness
     - runs
     - what is checked
   * - refused_replay_status.sh, span_end_after_drop.sh
       (dwo_span_ports_tb.sv)
     - ``refused_at_last_epoch``, ``refused_by_age``,
       ``end_after_other_drop``, ``end_after_own_drop``
     - every obuf word in order with ``obuf_last`` on lag 15, a status that
       stays the same through the span, exact sums, a word unchanged while
       offered, and REPLAYS and SPANS at the end
   * - prediction_runs.sh (prediction_bench.sv, with its own subframe encoder)
     - ``idle_anchor``, ``idle_anchor_msg_reset``, ``off_grid_flush``,
       ``off_grid_missing``, ``store_rewrite``, ``how_wrap``
     - every prediction names a bit and equals the bit rebuilt from the
       store's words, bits ``L + 20`` to ``L + 60`` are predicted after each
       confirmed bit ``L``, every store write comes from a taken word, and
       PREDICTIONS 15:0 equals the predictions seen
   * - copy_reset_cones.sh (scripts/copy_cones.py on a flattened netlist of
       the RTL)
     - the eleven configuration copies of clk_smp and clk_msg
     - no copy has a reset of its domain, no flop that feeds a copy is
       cleared by that domain's reset, and a stage that samples such a flop
       is a single enable bit

The harnesses read a few signals inside the block: the prediction bench
reads the prediction crossing's input and the store's access registers, and
the span harness none. The span cases rely on a replay lasting about 330
cycles against epochs 500 cycles apart, so that other lanes still wait at the
release; the harness fails with "the case was not reached" if none waits.
The cone check reads the open synthesis tool's netlist of the RTL, not the
netlist of the layout, and its one-bit rule for a settling stage is a rule of
thumb, not a proof. No four-state run injects an unknown value at a writing
edge.

.. list-table:: Bad copies and the lines they failed with
   :header-rows: 1

   * - bad copy
     - lines
   * - release that leaves waiting bits unresolved
       (lane_release_leaves_unresolved.patch)
     - ``ERROR span ch1 epoch 1040 status 06: unresolved (bit 1) although every bit was confirmed``
   * - abort that clears a held lag 15 (span_out_abort_drops_hold.patch)
     - ``ERROR span ch0 epoch 1000 cut after lag 14``
   * - predictor that drops anchors while its crossing is stopped
       (predictor_drops_idle_anchor.patch)
     - ``ERROR ch0 bit 9040 was not predicted after the confirmation of bit 9020``;
       ``ERROR PREDICTIONS 15:0 rose by 0 over 24 confirmations, not 24 or more``
   * - predictor that takes every confirmation (predictor_takes_any_epoch.patch)
     - ``ERROR ch0 prediction for epoch 14897, which names no bit``;
       ``ERROR ch0 bit 14870 was not predicted after the confirmation of bit 14850``
   * - predictor that keeps its cached chain (predictor_keeps_old_chain.patch)
     - ``ERROR ch0 bit 37460 (word 4 bit 3) predicted as 1, the store gives 0``
   * - decoder that does not reduce the HOW's count
       (decoder_count_unreduced.patch)
     - ``ERROR store write of 8b2ed0 at macro 2 address 150, which no taken word gives``;
       ``ERROR ch1 sent 0 predictions over its subframe, not 232 or more``
   * - mirror word cleared by the reset (mirror_word_cleared.patch)
     - ``ERROR u_track_in.cfg_word (22 bits) ... samples flops that rst_msg_n clears: u_msg_cfg_mirror.dst_data (22)``
   * - phase evaluation writing its copies directly
       (phase_eval_copies_direct.patch)
     - ``ERROR u_phase_eval.active[1] samples flops that rst_smp_n clears: u_ingest.in_channel (3), ...``
   * - tracking input writing its copy directly (track_in_copy_direct.patch)
     - ``ERROR u_track_in.channel_prn samples flops that rst_msg_n clears: u_msg_cfg_mirror.dst_held (1), ...``

On the work tree the scripts gave ``COPY CONES PASS (11 copies, 660
flops)``, all six prediction runs and all four span cases passing, in 45 s,
7 s and 11 s. The whole RTL of f688dc6 failed each of them. The locked
bench's twelve runs pass on the mended RTL with the crossing assertions, and
they also pass on the old logic of the lanes and span output, so they never
reach those two faults.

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
     - 152, 143, 142
     - 100 each
   * - ``stop_cycles``
     - stops
     - 47,837
     - 49,999
   * - ``restart_smp_pclk_ns``
     - sequence, worst of 24
     - 288.6
     - 399
   * - ``restart_msg_pclk_ns``
     - sequence, worst of 24
     - 382.2
     - 517
   * - ``restart_smp_msg_ns``
     - sequence, worst of 24
     - 278.7 (1,560.0 with ``+late=pclk``)
     - 336
   * - ``restart_fifo_ns``
     - sequence, each run
     - 195.5
     - 191 or more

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
``cor_ready`` low outside reset, from edge K + 1 after rst_smp_n rose.
``span_latency_epochs`` is the largest difference between the latest
ingested epoch at a span's last word and the span's last epoch.

The ``restart_*`` figures come from the 24 runs of
tests/cases/sequence_runs.sh in Verilator. ``restart_smp_pclk_ns``,
``restart_msg_pclk_ns`` and ``restart_smp_msg_ns`` are the largest times from
the later release to the first poll that shows STATUS bit 0, 1 or 2 high, over
power-up, the clk_msg reset and the restart of clk_smp, each at most 40 ns
above the true time (see Restarts held to their bounds). ``restart_fifo_ns``
is the time from the FIFOs' later release to the confirmation taken on the
first clk_msg edge at or after 191 ns, which reached its lane. Because the
release comes on a clk_msg edge, it is always eight clk_msg periods.

The three STATUS figures of release 1.2 are the worst of the 24 runs in the
CI run of f10ce2c (``.ci/run`` on a clean clone, the CI of r23). With
``+late=pclk`` bit 2 waits for pclk's start and presetn's release, which the
figure, counted from the later release of clk_smp and clk_msg, leaves out;
the bench holds the bit to its bound from the later of all of them and
passes, and the 278.7 ns is the worst of the other 18 runs. On release 1.1
the first two were 200.0 and 280.0 ns against bounds of 269 and 372 ns. The
other figures were recorded on release 1.1, and the ECO changes nothing on
their paths. The CI run of d635054 (release 1.3) gave the same three worst
figures and the same 195.5 ns.

Mutation check
--------------

The mutation check of sign-off runs the listed runs on faulty copies of the
synthesized design. In the sign-off run of r15 the ``all`` draw caught 26 of
30 mutants (86.7%, against a bar of 85%) and the control draw 17 of 20, with
two equivalent (bar 70%). With the twelfth run of the list, the CI run of
5961f3d on a clean clone (``signoff run --only lock,design,bench,coverage,mutants``,
``PASS  mutants  2 of 2 items passed``) caught 27 of 30 (90%) and 17 of 20,
and ``echo_block_late`` of the pclk end of the clk_smp configuration mirror
is no longer among the survivors.
Two of the ``all`` draw are caught in the ``resets`` run. Lane 0 has
predicted bits there, so a predictor that sends a wrong bit on channel 0
makes the lane apply the wrong sign to a bit whose prediction is 0, and the
span comes out with a replay that no allowed outcome has. A partner monitor
that takes rst_msg_n in test mode lowers STATUS bit 1 after the test-mode
reset.

These draws were made on release 1.1. The whole sign-off run r22 of release
1.2's ECO (its own sign-off configuration, the patched RTL and bench) caught
27 of 30 (90%) and 17 of 20 (85%), and its survivors are the six of the
table below other than ``echo_block_late``. On release 1.2 bits 1 and 2 fall
after the test-mode reset in any case, so the second of these mutants is no
longer shown by that fall (Limits of the bench).

On release 1.3 (fd1b6e5, its RTL since) the run ``signoff run signoff/dwo.toml
--only lock,design,bench,coverage,mutants`` caught 27 of 30 (90%) and 17 of
20 (85%), with one ``all`` mutant and two control mutants proved equivalent,
and coverage 98.5% of lines and 96.4% of branches. The survivors are the same
six as on 1.2. None lies in a clock gate or its enable, and the bench is
locked, so a better test for them can only be a case script.

With the fault mends of 1.3 (c408e10), the whole sign-off run r30 caught 28
of 30 (93%) and 17 of 20 (85%), with one ``all`` mutant and two control
mutants proved equivalent and two ``all`` mutants, a write gate's enable and
a store macro's second clock, set aside by the sign-off command. The
survivors are five of the table below, all but ``echo_block_late`` and the
``dst_valid`` of the clk_smp status mirror, which this draw did not take.
The sign-off command's mutants run the locked bench's list alone, so the
harnesses at the ports cannot catch them.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - mutant
     - reason
   * - ``u_replay.replay_slot[0]`` stuck at 1 on an abort
     - equivalent, because the slot is read only with ``replay_valid``, and
       every cycle that raises it loads a new slot
   * - ``request_tag`` of lane 3 stuck at 0
     - observable, but only through a stale replay start (see below)
   * - ``echo_block_late`` of the pclk end of the clk_smp configuration
       mirror stuck at 0
     - not provoked by the runs of r15. The echo block's second edge matters
       only when clk_smp is reset while pclk is stopped with the clk_smp
       end's request in the pclk end's synchronizer. The run
       ``+test=echo_block +ends=pclk_smp +rounds=4``, in the list since,
       makes that case and fails at the ports with the flop held at 0 in RTL
       simulation (Bad inputs), and the draw of the CI run of 5961f3d caught
       the mutant.
   * - ``dst_valid`` of the clk_smp status mirror stuck at 1
     - not observable at the ports. The registers then copy the mirror's
       word every cycle. That word changes only on a capture, and the only
       difference is a word captured on the edge on which the end starts to
       hold, which the registers then show. A load that arrived one cycle
       earlier would show the same word.
   * - control: ``new_span`` of lane 1 stuck at 1 for ``open_valid``
     - not provoked. A restart opens a new span in the same cycle as the
       discard, and a disabled channel ignores its confirmations first.
   * - control: ``ahead`` test of predictor 2 stuck at 0
     - channel 2 leads its pair in every run, so its few predictions fall in
       the fill or carry no 1 in steady operation
   * - control: ``pred0_valid`` of lane 3 stuck at 1
     - not provoked. The lane keeps re-placing its last prediction, and this
       is caught only where a full queue then loses a predicted 1.

Limits of the bench
-------------------

* The predictor model sends every bit from the one after the last that it
  sent up to ``L + 60``. The specification (Predictors) now starts again at
  ``L + 20`` when ``L`` is at or past the next bit to send, as the RTL does.
  The two differ only after a gap of four or more bits on an anchored
  channel, which no run makes, so the model was not changed.
* ``+test=spans +seed=4``, which is not in the list, fails with ``span ch2
  epoch 36769 sent 207 cycles after the next span began`` against the bound
  of 110 cycles of the open-span probe. It fails the same way with the bench
  before the decoder changes. The replay of the probed bit can start only
  after the lane has taken the bit's last lag sum, five epochs after the
  handshake, so the 600 cycles that the correlator waits after the handshake
  do not cover it. In that run a wrong confirmation of channel 0, sent before
  the handshake for a bit that ends in the same epoch, was replayed first,
  and the replay of channel 2 was still running when its next span began.
  The span was released as that replay ended, which the specification allows
  (r25). The bound that holds counts 400 cycles for the probed bit's own
  replay and for each of the three replays of other lanes that can be ahead
  of it, from the bit's last lag sum, and then the 110 cycles, 1,710 cycles
  in all. A bound that wide would no longer catch a replay held back until
  the span closes (705 cycles in r25), so the probe keeps its 110 cycles only
  if the correlator holds the next epoch for 1,600 cycles after the bit's
  last lag sum. The bench is locked, so the run still fails and stays in
  tb/pending. ``tests/cases/open_span_replay.sh`` repeats it with a trace of
  lane 2, the replay engine and the span output, checks that only the
  replays held the span, and fails on a copy of the lane that holds the
  replay back until the span closes.

* Outcomes are open wherever the specification leaves the timing open: near
  the edges of the replay window, around resets of clk_smp and clk_msg, for
  the first three bits after a lane start and for a bit straddling a restart.
  A check in those cases accepts any outcome that the specification allows.
* Predicted bits are held to their sign only where a 1 was predicted in
  steady operation, 5 to 15 bits a run and 0 to 2 in ``decoder_restarts``.
  Elsewhere the predictors are checked through the replayed flags and the
  PREDICTIONS counter.
* Inside a start-over window any outcome listed under Decoder checks is
  accepted. The other runs of the list put a confirmation in a window only by
  chance (``resets`` and ``restarts`` at seed 1, whose counters a later clk_msg
  reset clears), and ``decoder_restarts`` puts one there at its end only.
* A HOW whose subframe ID is not 1 to 5 still leaves every count and
  prediction open. No run sends one.
* A commit that changes ``PRN`` is modelled as a start-over but is not run.
* The round-robin order of the span output and of store accesses is not
  checked.
* No run requires each bit of a stored subframe to arrive predicted, so a
  prediction that is lost or late in the lane, with the PREDICTIONS counter
  unchanged, is not caught unless a 1 was predicted in steady operation.
* Address bit 5 of the store is exercised only by the ``workload`` run,
  whose two satellites share one subframe. In the ``decoder`` run their
  words of one subframe ID are not both held and read during the traffic.
* The presetn hold of the ``decoder`` run is followed by no HOW, so that run
  has no predictions after it. Predictions after a start-over are checked in
  ``decoder_restarts``, where the channel takes word 0 and HOW again from
  confirmations of bits already past.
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
* A stored word is seen only through WORDS 15:0 and the predictions read from
  it. The sign that a lane applies shows it only where a 1 was surely
  predicted, and elsewhere only the PREDICTIONS count does.
* The specification has the predictor send every bit from the one after the
  last that it sent up to L + 60, and the model does so for up to 400 epochs
  back. The RTL starts again from L + 20 when L is at or after the next bit
  that it would send, so after a gap of four bits or more in the
  confirmations of an anchored channel it leaves out bits that the
  specification sends. This was found by reading the RTL, and no run leaves
  such a gap. Neither document says where the predictor starts when the first
  confirmation after a start-over names no bit, and no run makes that case.
* The ``SF_PHASE`` case of ``decoder_restarts`` shows a decoder that keeps its
  word in progress only through a word with bits of both settings that fails
  parity (see Bad inputs).
* The crossing assertions take the end's hold from the RTL, so a hold that
  is raised too early or dropped too late is caught only through the words
  at the ports.
* Pulses below the minimum are run only by the ``recovery`` run, four a run
  on one port. In simulation a pulse at the port reaches every flop at once,
  so a pulse that reaches some flops and not others is made only by forcing
  the partner monitors (``+reach``), and only at the first stage and echo
  block of the four monitors together, never at part of a reset chain.
* A pulse that reaches the reset chain alone delivers words again within
  about 150 ns, before any recovery. The bench notes them between the fault
  and the recovery and does not count them, so a design that delivered more
  or worse words there would pass as long as the recovery restores it.
* ``trk_ready`` is held high only at edge K + 1 after rst_msg_n rose, because
  a decoder or a full crossing may lower it later.
* The restarts run stops a partner at random points of the restart
  handshake. Words waiting unread in a crossing at a reset were seen in a
  diagnostic run for the confirmations in most rounds and for the predictions
  in some. The case that the echo block's later stage is for is made on
  purpose only by the ``echo_block`` run, at each pair of ends that
  ``+ends`` names, and shown by the later-stage hits. Of the other runs of
  the list, ``resets`` and ``apb`` give a few hits of the first flop at the
  clk_smp and clk_msg ends of the mirrors from presetn pulses, and none gives
  a later-stage hit.
* The ``smp_msg`` and ``msg_smp`` pairs have no predictions, because they
  fill no message history, so a predicted bit lost by ``u_pred_fifo`` is not
  seen. On release 1.1 a stalled end of that FIFO was found by the run-bound
  assertion only. On release 1.2 it lowers STATUS bit 2, which the run
  measures after these rounds, but no run with such a stall is recorded on
  release 1.2.
* On release 1.1 a stalled clk_msg end of ``u_msg_stat_mirror`` was found by
  the run-bound assertion only, because the clk_msg counters do not change
  while the ``msg_pclk`` rounds run. On release 1.2 it lowers STATUS bit 1,
  with the same caveat as above.
* The FIFOs' bound of 191 ns is checked after a clk_msg reset and after
  clk_smp runs again in the ``echo_block`` rounds. After a clk_smp release the
  lanes start only with the next lag 0, so a confirmation at the bound is
  ignored by the lane and shows nothing. After clk_msg runs again in the
  ``msg_smp`` rounds, the confirmations are held to their lanes by the next
  span that begins on its first epoch, not at the bound.
* The ``held_word`` run stops the destination with the toggle in the last
  stage of its request synchronizer only, the one case in which the word is
  presented before the end holds. It reads back WORDS in one round only,
  because a clk_msg reset leaves WORDS at 0 for the rest of the run. At the
  configuration mirrors a cleared held word is not seen at the ports (Findings
  of the echo block at every end and of the held word).
* The run-bound assertion counts from the release edges and clock starts as
  the bench notes them, which come no earlier than the true ones, so it may
  miss a restart that is late by less than the gap.
* The restart times are measured only to within one pclk period, and a
  crossing that restarts within 40 ns of its bound fails the check.
* The presetn steps of "Resetting one domain while the others run" are run
  by the ``resets``, ``apb`` and ``recovery`` runs, not by ``sequence``.
* An upset is made only in ``pending`` or in a stage of the end's partner
  monitor, one flop a run, and the runs with faults inside the design need
  tests/cases/dwo_faults.sv, so they run in the four-state simulator only and
  are not in the sign-off list. Only the ``+pulse`` runs without ``+reach``
  can run on a netlist.
* After a recovery that resets clk_msg, predictions stop until a subframe's
  HOW has been decoded again, so the predicted-bit FIFO is not seen to carry
  a word again after its own recovery, and only STATUS bit 2 shows that its
  ends run. Its upset without the recovery is seen through the predicted bits
  lost.
* The confirmation at the FIFOs' bound after a recovery is judged by its count
  in LANE_EVENTS, since the lane ignores it. A confirmation that the FIFO
  delivered late but before the read, 60 pclk cycles later, would pass.
* With ``+late=msg`` the commits are written while clk_msg is stopped, so the
  clk_msg configuration copy is loaded on the first transfers after the
  start and a copy left uncleared by a monitor that missed presetn is not
  seen. A run that starts clk_msg late and commits later is not written.
* ``+test=spans +span_bits=1555 +seed=5`` is not one of the listed runs and
  runs only through tests/cases/spans_outcomes.sh.
* The stops run checks about ten whole spans, because its 70 epochs are
  shared with more than 400 clock stops and a reset.
* The STATUS assertion requires a bit low only where an end has been held for
  the bit's bound, which only the ``+upset`` and ``+reach`` runs make. In the
  runs of the list it counts no low read.
* After the clk_msg reset in test mode, bits 1 and 2 fall while the clk_msg
  ends restart (the design review, RV2-16), and the ``resets`` run requires
  them to come back within their bounds. The run therefore no longer shows at
  the ports that the pclk ends ignore rst_msg_n in test mode.
* The run and output checks of the crossing assertions are off during the
  bench's fault window, so they do not see what a fault does to the ends
  before the recovery.
* Resetting one domain alone still recovers 16 of the 48 upset cases. The
  rule that resets both domains of the bit is therefore held by the way the
  bench builds the set of resets from the fallen bits and by the check that no
  other bit fell, not by a run that fails when only one domain is reset.
* tests/cases/status_ends_1_1.patch is the reverse of the ECO's RTL patch and
  must be made again whenever that patch changes.
* The twelve runs of the sign-off list take 66 s on release 1.2, against the
  40 s that the sign-off command asks for.
