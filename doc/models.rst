Protocol models
===============

Two Murphi models check the protocols of the block. ``model/crossing.m``
follows the RTL of the Gray-pointer FIFO crossing flop by flop under
independent resets and clock stops, and ``model/lane.m`` covers the lane's update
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
     - two entries, 2-bit Gray pointers, 2-bit tags
     - 171,672
     - 1,331,452
     - 86 s (three threads)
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

The model holds one ``dwo_cdc_fifo`` of two entries, with the clk_msg end
writing and the clk_smp end reading. With its default constants it follows
the RTL as built, in which the crossing is reset as a unit. Each end has these
registers:

.. list-table:: Registers of one end
   :header-rows: 1

   * - register
     - RTL
     - reset
   * - raw reset
     - ``rst_msg_n`` or ``rst_smp_n``
     - port
   * - ``release_first``, ``release_second``
     - the domain's ``dwo_reset_sync``
     - 0, by the end's own raw reset
   * - ``partner_first``, ``partner_second``
     - ``wr_partner_release`` or ``rd_partner_release`` (``dwo_reset_sync``)
     - 0, by the partner's raw reset
   * - ``run``
     - ``wr_running`` or ``rd_running``
     - 0
   * - ``pointer``
     - ``wr_binary`` or ``rd_binary``
     - 0
   * - ``pointer_first``, ``pointer_sync``
     - pointer synchronizer (``dwo_sync``)
     - 0

The end is in reset while either second stage is 0, and ``run`` is set on its
first edge after that. The Gray pointer is derived from the binary one,
because the two registers always load together. Storage has no reset and
holds a tag for each entry. ``wr_ready`` and ``rd_valid`` are formed as in the
RTL. The model also keeps the registers of the former ``alive`` sequence and
of the partner-reset monitor, which act only in the variants below.

Each end's clock edge is one rule, so any interleaving of the two clocks is
explored, and a stopped clock is one whose edges do not fire. A raw reset can
be asserted at any moment until the model decides that resets have ended.
The reset tree then clears each end in a step of its own, in either order.
The partner can take any number of edges before its clear, and the end itself
one. The raw reset is released only after both clears, and each synchronizer
that it reset leaves reset two of its own edges later. A bit that changed
since the receiving clock last sampled it can be taken at its new or its
previous value, bit by bit, which covers the pointer synchronizers. A
synchronizer that resolves its release one edge late is covered by placing
the release step after that edge.

The checks are:

- every word read is still outstanding, and every older word that it passes
  over may be dropped, so nothing is read twice or out of order;
- a word may be dropped only if it was written while the reader was not
  running or a raw reset was asserted, or if a reset was asserted after it;
- no entry is read that was never written, was already read, or was written
  before the reader last stopped (a stale word);
- no entry is read before a reader edge has passed since its write;
- the writer never has more than four words outstanding;
- from every state, once resets end and both clocks run, both ends reach
  ``running`` with every word that may not be dropped delivered (liveness).

.. list-table:: Constants
   :header-rows: 1

   * - constant
     - default
     - when true
   * - ``UNIT_RESET``
     - true
     - both ends are reset by either raw reset, and an end runs whenever it is
       out of reset
   * - ``SPLIT_RELEASE``
     - true
     - with ``UNIT_RESET``, an end is released by the AND of its domain's
       synchronizer and its synchronizer of the partner's raw reset, as in the
       RTL, and otherwise by one synchronizer of both raw resets
   * - ``RUNNING_REGISTERED``
     - true
     - with ``UNIT_RESET``, ``running`` is a flop set on the first edge after
       the release, as in the RTL
   * - ``FIRST_SPEC``
     - false
     - the ``alive`` sequence as first specified, with no monitor check in
       ``IDLE`` and ``READY`` and no block of ``running``
   * - ``ALIVE_SYNC_RESET``
     - true
     - the partner-alive synchronizer resets to 1
   * - ``MONITOR_UNTIL_RELEASE``
     - false
     - the monitor is also set by the partner's synchronized reset
   * - ``ALIVE_FIRST_UNRESET``
     - false
     - the first stage of the partner-alive synchronizer has no reset
   * - ``IDLE_REMEMBERS_LOW``
     - false
     - ``IDLE`` keeps a partner ``alive`` of 0 that came while a partner reset
       was seen
   * - ``STATE_CODE``
     - false
     - each end sends the two-bit state code described below in place of
       ``alive`` (used with ``UNIT_RESET`` false)

The constants from ``FIRST_SPEC`` on select the sequences that the unit reset
replaced. With ``UNIT_RESET`` false each end is reset only by its own raw
reset and runs the ``alive`` sequence or the state code.

Unit reset
~~~~~~~~~~

The model finds no error with the defaults, liveness included. It was also run
with each of the two constants of the built RTL cleared:

.. list-table:: Unit reset, three threads
   :header-rows: 1

   * - ``SPLIT_RELEASE``
     - ``RUNNING_REGISTERED``
     - states
     - rules fired
     - result
   * - true
     - true
     - 171,672
     - 1,331,452
     - no error
   * - true
     - false
     - 176,784
     - 1,366,452
     - no error
   * - false
     - true
     - 112,368
     - 918,556
     - no error
   * - false
     - false
     - 115,640
     - 941,732
     - no error

The two forms of the release are equivalent. In both, an end is cleared when
either raw reset is asserted and is released on the second of its own edges
after the later of the two releases. With two synchronizers the first stages
sample different raw resets, so a late resolution of either is just another
order of a release step and the edges, which the model explores in any case.
The separate form gains only that a reset of the end's own domain releases
the end in the same cycle as the rest of that domain. Registering ``running``
delays each start by one edge and changes no result.

The model does not cover the open hazard of the unit reset. A partner's reset
clears an end while that end's domain runs, and the flops of that domain which
sample the end's outputs (``trk_ready``, the lanes' take of a confirmation or
prediction, the status in the registers) lie outside the model. A clear is
also a single step, so no sample is ever taken while it is under way. The
specification lists these paths as an open item.

Sequences that failed
~~~~~~~~~~~~~~~~~~~~~

Before the unit reset, each end was reset only by its own domain and ran the
``alive`` sequence of the former ``dwo_cdc_alive``. That sequence (``UNIT_RESET`` false)
deadlocks after both resets (``traces/crossing_release_deadlock.txt``). Both
raw resets are released. The clk_msg end leaves reset, its monitor clears
because ``rst_smp_n`` is high, and its synchronizer shows the clk_smp end's
``alive`` at 0, because that end is still held by its reset synchronizer. The
clk_msg end raises ``alive`` and waits in ``READY`` for a 1. The clk_smp end
then leaves reset with its partner-alive synchronizer at 1, samples the
clk_msg end's 1 and waits in ``IDLE`` for a 0 that never comes. The monitor
cannot help, because it watches the raw reset, which ended before the clk_smp
end could sample. The same holds with the ends swapped, for example at
power-up with one clock stopped until its reset is released.

.. list-table:: Changes to the alive sequence
   :header-rows: 1

   * - constants set
     - result
   * - ``MONITOR_UNTIL_RELEASE``
     - deadlock in ``IDLE`` and ``READY``
   * - ``ALIVE_FIRST_UNRESET``
     - deadlock in ``IDLE`` and ``READY``
   * - both
     - deadlock in ``IDLE`` and ``READY``
   * - ``IDLE_REMEMBERS_LOW``
     - deadlock in ``IDLE`` and ``READY``
   * - all three
     - deadlock in ``WAIT`` and ``WAIT``
       (``traces/crossing_changed_alive_deadlock.txt``)

With all three, the clk_smp end in ``READY`` misses the clk_msg end's second
reset for one edge, raises ``alive`` and drops it again. The clk_msg end
catches the pulse, runs for one cycle and flushes on the fall, so both ends
wait in ``WAIT`` for the other's 1. An ``alive`` level cannot show whether the
partner has flushed since this end's reset.

With ``FIRST_SPEC`` and the synchronizer reset to 1 the power-up deadlock is
found (``traces/crossing_power_up_deadlock.txt``). With a reset value of 0 the
first error is a stale read (``traces/crossing_stale_read.txt``). The clk_smp
end flushes on the monitor, runs again on the clk_msg end's ``alive`` of 1
before the reset tree has cleared that end, and reads the word written in the
clk_msg edge just before the clear.

A two-bit state code in place of ``alive`` was tried next (``STATE_CODE``).
Each end drives its code to the partner in the Gray order ``IDLE`` (00),
``ARMED`` (01), ``RUN`` (11), ``DROP`` (10), and the partner synchronizes each
bit in ``dwo_sync``. The monitor is kept, ``running`` is high only in ``RUN``
while no partner reset is seen, and the pointers are cleared in every cycle in
which ``running`` is low.

.. list-table:: Moves of the state code
   :header-rows: 1

   * - from
     - to
     - condition on the partner's synchronized code ``P``
   * - ``IDLE``
     - ``ARMED``
     - ``P`` is ``IDLE`` or ``ARMED``, and no partner reset is seen
   * - ``ARMED``
     - ``RUN``
     - ``P`` is ``ARMED`` or ``RUN``
   * - ``RUN``
     - ``DROP``
     - ``P`` is ``IDLE`` or ``DROP``, or a partner reset is seen
   * - ``DROP``
     - ``IDLE``
     - ``P`` is ``IDLE`` or ``DROP``

.. list-table:: Constants of the state code
   :header-rows: 1

   * - constant
     - default
     - meaning
   * - ``CODE_SYNC_RESET``
     - 3 (``RUN``)
     - reset value of the synchronizer of the partner's code
   * - ``RESET_TO_DROP``
     - true
     - the own reset forces ``DROP``, and ``IDLE`` when false
   * - ``IDLE_CHECKS_MONITOR``
     - true
     - ``IDLE`` is left only while no partner reset is seen
   * - ``RUN_LEAVES_ON_ARMED``
     - false
     - ``RUN`` is left on any partner code other than ``RUN``
   * - ``ARMED_CHECKS_MONITOR``
     - true
     - ``ARMED`` moves to ``RUN`` only while no partner reset is seen
   * - ``MONITOR_HELD``
     - true
     - a flop holds the monitor output for one more cycle before a start
   * - ``ARMED_RETRACTS``
     - true
     - ``ARMED`` returns to ``IDLE`` when a partner reset is seen

.. list-table:: State code variants
   :header-rows: 1

   * - change
     - result
     - states
   * - as first proposed, reset to ``IDLE``, synchronizer reset to ``DROP``,
       ``RUN`` left on any code but ``RUN``
     - deadlock (``traces/crossing_code_run_leaves_on_armed.txt``)
     - 47,256
   * - ``RUN`` left only on ``IDLE``, ``DROP`` or a partner reset
     - stale read (``traces/crossing_code_stale_run.txt``)
     - 254,578
   * - monitor checked in ``ARMED`` and held one more cycle
     - word lost without a reset (``traces/crossing_code_uninformed_run.txt``)
     - 4,235,002
   * - reset to ``DROP``, synchronizer reset to ``RUN``, ``ARMED`` retracts to
       ``IDLE`` on a partner reset
     - word lost without a reset (``traces/crossing_code_retracted_armed.txt``)
     - 1,022,516

In the first run, an end that sees the partner still in ``ARMED`` leaves
``RUN`` at once, so both ends stop in ``DROP`` and ``ARMED``. In the second,
an end in ``ARMED`` moves to ``RUN`` on the partner's code from before the
partner's reset while that reset is already seen, and reads a pointer that the
reset has cleared. The last two fail for one reason. The monitor output is a
register, so at the first edge after the partner's raw reset is asserted the
end still decides on a partner code from before the reset, and it can take one
step that no longer matches the partner. If the partner's clock is stopped at
the assertion, this step comes after the reset end has left its own reset,
which cannot tell it from a start that answers its own code. Both ends then
run one step apart, and a ``DROP`` that belongs to the older pairing ends the
newer one with a word in flight.

Bench runs
~~~~~~~~~~

A sweep bench (``build/xfix/tb_sweep.sv``) holds one FIFO crossing and one
mirror. It asserts both raw resets together and releases them in either order
at every offset up to a span, with and without the late side's clock stopped
until 200 ns plus the offset after the release. It then requires all four
ends to run within 3 µs and every word written afterwards to arrive in order
within a drain time of 600 ns.

.. list-table:: Sweep, 800 cases (clk_msg and clk_smp periods, offsets 0 to 50 ns in steps of 0.25 ns)
   :header-rows: 1

   * - RTL
     - cases that never start
     - other errors
   * - ``alive`` sequence
     - 632
     - 0
   * - last state code variant
     - 0
     - 0
   * - unit reset
     - 0
     - 0

The unit reset was also swept over 60 ns in steps of 0.1 ns (2,400 cases) at
every pairing of the three clock periods, in both directions. Every case
starts. With pclk reading, 135 cases (clk_smp writing) and 104 cases (clk_msg
writing) still held one or two FIFO words at the end of the 600 ns drain. With
the drain set to 2 µs both pairings have no error, so the drain is too short
for a reader at 40 ns and no word is lost.

Two random benches (``tb_fifo.sv`` and ``tb_mirror.sv``) reset either side,
both sides within 30 ns, or stop either clock with or without a reset, 600
times a run. They check every word read for corruption, duplicates, order and
staleness, and every word not delivered against the last reset. Each was run
with seeds 1 to 200 at the six pairings of the three clock periods.

.. list-table:: Random benches, unit reset, 1,200 runs each
   :header-rows: 1

   * - bench
     - words written
     - words read
     - lost to a reset
     - errors
   * - ``tb_fifo``
     - 24,356,381
     - 22,952,069
     - 1,404,312
     - 0
   * - ``tb_mirror``
     - 7,086,895
     - 6,894,296
     - 192,599
     - 0

Left out
~~~~~~~~

- The mirror crossings (``dwo_cdc_mirror``) are not modeled. They take the
  same end reset, and the benches above cover them.
- Depth 8 and the real widths are replaced by two entries, the smallest depth
  at which the writer can find the crossing full while the reader reads.
- Metastability inside the local logic after an asynchronous clear is not
  modeled, only the synchronizers.
- Clock periods are not modeled. Every ordering of edges is allowed, which
  includes orders that the real clocks and reset tree cannot produce.
- Test mode, in which each domain takes its reset port directly and the
  partner-release synchronizers are not bypassed, is not modeled.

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

- both resets asserted together, ``rst_msg_n`` released first and clk_smp
  held stopped until the clk_msg end runs, then a stream of
  confirmations checked for arrival, and the same with the ends swapped;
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
