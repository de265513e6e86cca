Protocol models
===============

Two Murphi models check the protocols of the block before their RTL is
written. ``model/crossing.m`` covers a Gray-pointer crossing under independent
resets and clock stops, and ``model/lane.m`` covers the lane's update
pipeline with its tables and the replay engine. Both are run by rumur, and
``make model`` (``model/model.mk``) builds them into ``build/model``,
compiles the verifiers with ``cc -std=c11 -O2 -mcx16``, runs them on four
threads and fails if any check fails. The target runs outside CI.

.. list-table:: Results (four threads)
   :header-rows: 1

   * - run
     - size
     - states
     - rules fired
     - time
   * - ``crossing``
     - two entries, 2-bit Gray pointers, 2-bit tag and 1-bit data
     - 16,200
     - 78,004
     - under 1 s
   * - ``lane``
     - one lane, 2 lags, bits of 2 epochs, spans of 1 bit
     - 1,440,323
     - 13,606,832
     - 24 s
   * - ``lane_two_bits``
     - as ``lane`` with spans of 2 bits
     - 6,615,851
     - 75,838,152
     - 145 s

The whole target takes about three minutes. The counterexamples kept in
``model/traces/`` were produced by changing the constants named at the head
of each trace.

Crossing model
--------------

The model holds one crossing with the clk_msg end writing and the clk_smp end
reading. Each end has its raw reset, its two-stage reset synchronizer, its
pointer, and two-stage synchronizers of the partner's pointer. The written
sequence adds the ``alive`` flags, their synchronizers and the partner-reset
monitor. Each end's clock edge is one rule, so any interleaving of the two
clocks is explored, and a clock that is stopped is a clock whose edges do not
fire. Memory entries and queued words that hold nothing are undefined.

A signal that changed since the receiving clock last sampled it may be taken
at either value, bit by bit. Only the latest change of each source register is
uncertain, because two changes can fall in one sampling window only when an
asynchronous reset follows a clock edge, and then the earlier value is the
one before the edge. The raw reset of an end sets the partner's monitor
before its own reset tree clears the end, and the partner may sample in
between.

The checks are:

- every word read is the oldest word written and not yet read or discarded,
  with its tag and data intact, so nothing is read twice, out of order,
  stale or from an entry that was never written;
- a word written while both ends run is discarded only after a reset of
  either side;
- the writer never has more than four words outstanding;
- from every state, once resets stop and both clocks run, both ends reach
  the running state (liveness), and no state is stuck.

Findings
~~~~~~~~

The ``alive`` sequence as the specification writes it fails in two ways,
depending on the reset value of the synchronizer of the partner's ``alive``,
which the specification does not give.

With a reset value of 1 the crossing deadlocks at power-up when the clk_smp
end is released first (``traces/crossing_power_up_deadlock.txt``). That end
sees the clk_msg end's ``alive`` at 0, because clk_msg is still in reset,
raises its own and waits for 1. The clk_msg end is released, sees the
partner's ``alive`` at 1 and waits for 0. Neither end is running, so step 3
never applies and neither flag moves again. Any overlap of the two resets in
which one end leaves reset after the other has raised ``alive`` gives the same
result.

With a reset value of 0 a released end takes the reset value as the
partner's low ``alive`` without having sampled it
(``traces/crossing_lost_word.txt``). The clk_msg end is reset a second time
while the clk_smp end comes out of reset. Both ends raise ``alive`` on their
reset values, and the clk_smp end runs on the partner's 1 from before the
second reset. The clk_msg end returns, runs and writes two words. The clk_smp end then sees the ``alive`` fall from
the second reset, flushes, and loses a word that was written while both ends
ran.

Each end's state cannot be told from a single level in either direction. A 1
may come from an end that has flushed and waits, or from a running end whose
clock is stopped and which has not flushed, and a 0 may come from an end in
reset or from one that waits for the partner's 1. Several changes to the
sequence were tried in the model and each deadlocked in another overlap of
the two resets.

Decision
~~~~~~~~

The crossing is reset as a unit. Both ends of a crossing take the OR of the
two domains' raw resets (the AND of the active-low ports), asserted
asynchronously and released by each end's own two-stage synchronizer in its
own clock. The ``alive`` flags and the partner-reset monitors are not needed.
The model checks this scheme (``UNIT_RESET`` true) with no error, including
liveness.

Note that this clears a crossing end while its own domain runs, so the flops
of that domain which capture the crossing end's outputs (``trk_ready`` and
the FIFO's not-full, the lanes' take of a confirmation or prediction) see an
asynchronous change. They must tolerate it. A word that the source takes in
the cycle of the clear is either written or discarded, and both are allowed.
The reset-domain crossing check must list these paths. The specification's
sections on the reset of a crossing and on ``trk_ready`` change with this
decision.

Left out
~~~~~~~~

- The mirror crossings (held data, toggle and acknowledge) are not modeled.
- Depth 8 and the real widths are replaced by two entries, which is the
  smallest depth at which the writer can find the crossing full while the
  reader reads.
- Metastability inside the local logic after an asynchronous clear is not
  modeled, only the synchronizers.
- Clock periods are not modeled. Every ordering of edges is allowed, which
  includes orders that the real clocks cannot produce.

Lane model
----------

The model holds one lane of one channel, cycle by cycle: ingest of lag sums
with priority in the update slot, span rotation, release, drop by age and
by the next span, the history of applied sign and accumulated flag by slot,
the confirmation rules in their stated order, the replay queue, admission,
the delay-line read with its read register, the feed of two lag sums a word
into the update slot, span output with a random ``obuf_ready``, restarts by a
commit, and a reset at any moment. The only stall is the replay's wait for the
update slot. Each term carries whether its sign was right, and each bit of a
span keeps the count of terms added and of terms with the wrong sign.

.. list-table:: Scaled sizes
   :header-rows: 1

   * - quantity
     - block
     - model
   * - lags
     - 16
     - 2
   * - epochs a bit
     - 20
     - 2
   * - delay line
     - 48 epochs
     - 6 epochs
   * - replay window ``(E - b)``
     - at most 45
     - at most 3
   * - too old to replay
     - 46
     - 4
   * - drop after the last epoch
     - 47
     - 5
   * - epoch numbers
     - modulo 60,000
     - modulo 12
   * - replay queue
     - 8
     - 2
   * - cycles between epochs
     - about 100,000 (at least 500)
     - at least 4

The checks are:

- a replay term lands only in the bank that held the bit's span at
  admission, and never in a released span;
- a replay changes only terms that were added with the wrong sign;
- a replay reads only slots that still hold the bit's epochs;
- a span sent without the refused flag holds no wrong term in a bit counted
  as resolved;
- every closing span is sent or dropped within the drop age, and from every
  state the closing span, the queue and the engine can all become empty
  (liveness).

Findings
~~~~~~~~

A replay that is abandoned must also discard its terms in flight
(``traces/lane_abandon_in_flight.txt``). A replay of the bit at epoch 2 has
its first word in the read register when a restart discards the open span.
The new span takes the same bank, and the remaining terms of the word enter
it. A drop of the closing span by the next span takes the same path. The
replay engine therefore clears its read register and the lane's pipeline
when the replay is abandoned.

A restart discards the open span, but the specification does not say what
happens to a replay into it (``traces/lane_restart_replay.txt``). The replay
is abandoned and counted as refused, as for a drop.

A confirmation must be compared with the sign kept for the bit, not with the
history slot (``traces/lane_sign_from_history.txt``). With spans of 2 bits,
a closing span is held until 5 epochs after its last epoch, up to 8 epochs
after its first bit began, so the slot of that bit can be rewritten by a
later epoch. The lane read the later epoch's sign, found it equal to the
confirmed value, and sent the span as resolved with wrong terms. In the block
a 1-bit span is held until 47 epochs after its last epoch, 66 epochs after
its first, against a history of 48. Each held span therefore keeps the
applied sign and the predicted flag of each of its bits.

Decisions
~~~~~~~~~

- A confirmation that finds the replay queue full is refused, counted and
  flagged in the span's status (bit 2), and the bit counts as resolved. The
  queue of eight is shared by all lanes, while one lane can hold ten bits.
- A queued replay whose bit has not ended waits at the head of the queue,
  and later requests wait behind it.
- A replay running into the closing span delays its release until the
  replay completes, as the span release rules state.
- In the first span after a restart, bits that ended before the restart
  epoch count as resolved, and a bit that straddles the restart epoch is
  not confirmable, so it is sent as unresolved.
- The recorded sign of a replayed bit is written back into the history when
  the replay ends. This is safe only because a replay ends within one epoch
  of its admission, which leaves the slot two epochs before it is rewritten.

Left out
~~~~~~~~

- One channel only, so replays of other lanes and the round-robin of the span
  output are not modeled.
- A jump in the epochs is modeled as a restart at the next epoch (a commit).
  Missing epochs are left out because they would compress time in the model.
- Rotation, phase and the sum values are replaced by the sign counts.
- Spans of 3 to 5 bits are not run.
- The sign chosen at each bit is random, and the prediction queue is not
  modeled.

Bench tests
-----------

Each finding is repeated by a bench test:

- both resets asserted together and released in either order, with the
  clk_msg release before, during and after the clk_smp synchronizer's two
  cycles, then a stream of confirmations checked for loss;
- a clk_msg reset pulse during the clk_smp release, checked for a lost or
  stale confirmation;
- a confirmation that disagrees, followed by a commit (restart) while its
  replay is in the read register, checking that the new span holds only its
  own terms and carries the refused flag;
- the same with the closing span dropped by the next span's first lag sum;
- spans of 1 bit with ``obuf_ready`` held low, and a confirmation for the
  span's bit arriving after its first epoch's slot has been rewritten,
  checking the resolved and unresolved flags against the applied sign;
- more disagreeing confirmations than the replay queue holds, checking the
  refused count and flag.
