Protocol models
===============

Two Murphi models check the protocols of the block. ``model/crossing.m``
follows the RTL of one clock-domain crossing flop by flop, a Gray-pointer FIFO
or a mirror with its two ``dwo_cdc_link`` ends, under independent resets and
clock stops. ``model/lane.m`` covers the lane's update pipeline with its
tables and the replay engine. Both are run by rumur, and ``make model``
(``model/model.mk``) builds them into ``build/model`` (``MODEL_BUILD``),
compiles the verifiers with ``cc -std=c11 -O2 -mcx16``, runs them on eight
threads (``MODEL_THREADS``) and fails if any check fails. The target runs
outside CI.

.. list-table:: Results, ``make model`` at eight threads
   :header-rows: 1

   * - run
     - size
     - states
     - rules fired
     - time
     - result
   * - ``crossing``
     - FIFO of two entries, clk_msg (K = 5) to clk_smp (K = 8)
     - 2,754,015
     - 20,719,750
     - 166 s
     - no error
   * - ``crossing_mirror``
     - mirror, pclk (K = 3) to clk_smp (K = 8)
     - 5,679,333
     - 43,645,372
     - 277 s
     - no error
   * - ``crossing_status``
     - mirror, clk_smp (K = 8) to pclk (K = 3)
     - 5,759,280
     - 44,214,769
     - 286 s
     - no error
   * - ``crossing_power_up_source``
     - as ``crossing``, every flop of the source end without a reset at any value at power-up, one clock rate
     - 3,255,970
     - 20,309,259
     - 101 s
     - no error
   * - ``crossing_power_up_destination``
     - as above for the destination end
     - 3,198,466
     - 19,991,476
     - 108 s
     - no error
   * - ``crossing_mirror_power_up_source``
     - as ``crossing_mirror``, source end free at power-up
     - 5,860,141
     - 38,650,969
     - 134 s
     - no error
   * - ``crossing_mirror_power_up_destination``
     - as ``crossing_mirror``, destination end free at power-up
     - 5,828,409
     - 38,478,401
     - 140 s
     - no error
   * - ``crossing_traces``
     - as ``crossing``, guided by the earlier counterexamples
     - 269
     - 320
     - 0 s
     - no error, every trace replayed
   * - ``crossing_unit_reset``
     - as ``crossing``, reset as in the RTL before revision 2, one thread
     - 69
     - 297
     - 0 s
     - output changed off its own clock edge, as required
   * - ``crossing_no_echo_block``
     - as ``crossing``, echo not blocked, one thread
     - 559,486
     - 3,444,674
     - 241 s
     - word lost without a reset, as required
   * - ``crossing_single_echo_block``
     - as ``crossing``, echo block of one edge as in release 1.0, one thread
     - 527,845
     - 3,224,220
     - 211 s
     - word lost without a reset, as required
   * - ``crossing_held_cleared``
     - as ``crossing_mirror``, held word cleared by the source's reset as in release 1.0, one thread
     - 405,365
     - 2,483,454
     - 134 s
     - held word captured as it changes, as required
   * - ``crossing_single_upset``
     - as ``crossing``, upsets of ``pending``, one thread
     - 176,132
     - 1,565,975
     - 130 s
     - word lost without a reset, as required
   * - ``crossing_status_bit``
     - STATUS of the clk_msg status mirror, clk_msg (K = 5) to pclk (K = 3), one clock rate
     - 5,631,022
     - 37,695,757
     - 225 s
     - no error
   * - ``crossing_status_upset``
     - as ``crossing_status_bit``, one upset of ``pending`` at the clk_msg end
     - 5,696,709
     - 38,027,496
     - 238 s
     - no error
   * - ``crossing_status_pclk_end``
     - as ``crossing_status_upset``, STATUS of release 1.1, one thread
     - 5
     - 4
     - 0 s
     - STATUS high with an end down, as required
   * - ``crossing_status_early_rise``
     - as ``crossing_status_bit``, the bit kept high from any rise, one thread
     - 298,871
     - 1,553,570
     - 73 s
     - STATUS fell without a reset, as required
   * - ``lane``
     - one lane, 2 lags, bits of 2 epochs, spans of 1 bit
     - 1,440,323
     - 13,606,832
     - 25 s
     - no error
   * - ``lane_two_bits``
     - as ``lane`` with spans of 2 bits
     - 6,615,851
     - 75,838,152
     - 134 s
     - no error

The whole ``make model`` ran once, at its default of eight threads (one for
the runs that must fail), on a machine of 15 cores with a load average of
about 8 from testbench runs. It took 34.5 minutes, compiling included, and
its longest run took 286 s (``crossing_status``). Every run gave the result
in the table. ``crossing_single_upset`` was added afterwards and made on its
own, beside the other four runs that must fail, which gave the same states
again. The four STATUS runs were added later still and were made on their
own, one at a time. When ``crossing_status_bit`` and ``crossing_status_upset``
started, the load average was 8 to 9 from other work, and at their end it
was about 13, their own eight threads included. ``crossing_traces``,
``crossing_unit_reset`` and ``crossing_single_upset`` were made again with
the STATUS code in place and gave the states and rules in the table.

Times are those that each verifier reports, and each run can be made on its
own by naming its log, for example ``make -f model/model.mk
build/model/crossing_mirror.log``. The crossing runs after ``crossing`` are
variants written into the build folder by setting the constants of
``model/crossing.m`` named in ``model/model.mk``, and a variant fails if a
constant is not found. The seven runs that must fail pass only if the verifier
stops with the named error, so a run with no error, another error or a crash
fails. They search on one thread, which finds the same trace on every run, and
write it beside their log. The counterexamples kept in ``model/traces/`` name
the constants of their run on their first line.

Crossing model
--------------

The model holds one crossing between two domains, each with its raw reset,
its ``dwo_reset_sync`` chain of K flops and one end of the crossing with its
``dwo_cdc_link``. Side 0 writes or loads and side 1 reads or takes. With
``MIRROR`` false the crossing is a ``dwo_cdc_fifo`` of two entries with 2-bit
Gray pointers, and with ``MIRROR`` true it is a ``dwo_cdc_mirror``. The K of
each side is set by ``SOURCE_STAGES`` and ``DESTINATION_STAGES`` as in
``dwo`` (clk_smp 8, clk_msg 5, pclk 3). Each end has these registers:

.. list-table:: Registers of one end
   :header-rows: 1

   * - register
     - RTL
     - reset
   * - ``reset``
     - raw reset port (``rst_msg_n``, ``rst_smp_n`` or ``presetn``) asserted
     - port
   * - ``chain``
     - ``chain`` of the domain's ``dwo_reset_sync``, as the count of ones
       shifted in
     - 0, by the own port
   * - ``first``, ``echo_block``
     - ``monitor.first``, ``monitor.echo_block`` (also
       ``monitor.echo_block_first``, which always holds the same value)
     - set by the partner's port
   * - ``middle``, ``seen``, ``seen_late``, ``pending``
     - ``monitor.middle``, ``partner_reset_seen``, ``seen_late``, ``pending``
     - none
   * - ``echo_block_late``
     - ``monitor.echo_block_late``
     - none
   * - ``req_first``, ``req_sync``, ``echo_first``, ``echo_sync``
     - ``req_sync`` and ``echo_sync`` (``dwo_sync``)
     - none
   * - ``req``, ``echo``, ``done``
     - ``req``, ``echo``, ``done``
     - 0, by the own domain reset
   * - ``pointer``
     - ``wr_binary`` or ``rd_binary`` (the Gray pointer is derived), or
       ``src_request`` or ``dst_acknowledge``
     - none, cleared on ``state_clear`` or ``hold``
   * - ``sync_first``, ``sync_middle``, ``sync``
     - the three stages of ``rd_pointer_sync`` or ``wr_pointer_sync``, or of
       ``acknowledge_sync`` or ``request_sync``
     - 0, by the own domain reset
   * - ``was_running``
     - ``src_was_running``
     - 0, by the own domain reset
   * - ``holding``, ``data``
     - ``dst_held``, ``dst_data``
     - 0, by the own domain reset

Storage has no reset and holds a tag for each entry. The mirror's held word
(``src_held``) is a tag, ``CLEARED`` or ``CORRUPT``. It is kept through a
reset, and with ``HELD_KEPT`` false it is cleared on ``state_clear``. ``state_clear`` is true while the chain holds K - 1 ones and
the port is released, so the state that the partner samples is cleared on the
K-th edge after the port rises, and the control flops and synchronizers leave
reset after that edge. ``hold``, ``run`` and every end output (``wr_ready``,
``rd_valid``, ``rd_data``, ``src_ready``, ``src_flushed``, ``dst_valid``,
``dst_data``, ``dst_partner_reset_seen`` and the running flags) are formed as
in the RTL. The tags of outstanding words are renamed in their order of
writing, and the destination forgets a word once it is taken or dropped, as
nothing reads it before the next capture.

Each clock edge is one rule, so any interleaving of the two clocks is
explored, and a stopped clock is one whose edges do not fire. A raw reset can
be asserted and released at any moment until the model decides that resets
have ended, with either clock stopped, also at power-up. The start state has
both ports asserted, the monitors' first stages set and the flops without a
reset at 0, or at every value with ``POWER_UP_FREE``.

A bit of the partner that changed since an end's last edge can be taken at
its new or its previous value on that edge, bit by bit, which covers the
synchronizers of the pointers, toggles, ``req`` and ``echo``. A rule that
lets the sampling windows pass ends this for every bit. The first stage of a
monitor and its echo block are set at the assertion of the partner's port,
and each of ``middle``, ``echo`` and ``echo_block_late`` can miss them on
the end's next edge only, and only while the port is asserted.

The reset tree's clear of the control flops and synchronizers is part of the
assertion. An assertion can also cut an own edge that was writing or loading
(``cut``). The cut edge leaves the Gray pointer or the toggle at its old or its
new value and the storage entry or held word ``CORRUPT``.

The resets can end once the sampling windows have passed. One rule then
releases the asserted ports and runs rounds of edges, with the reading side
taking every valid word and nothing new written or loaded, until both ends
run with every word that may not be dropped delivered, for at most 64 rounds.
The settled state is stored and the rounds are not, and a state that has not
settled goes on by a rule of its own. A round has one edge of each clock, or
three edges of one clock and one of the other, and each of these three rates
is tried (``SCHEDULES``).

Assumptions
~~~~~~~~~~~

The model takes the timing of the clear (specification, Reset of a
crossing) as these orderings:

.. list-table:: Orderings
   :header-rows: 1

   * - ordering
     - condition in the specification
     - how the model holds it
   * - the partner is isolated before the state that it samples changes
     - route bound B of the raw reset to the monitors and K isolation,
       (K - 1) T > T_P + B + M
     - precondition of the K-th edge of an own reset: the partner's
       ``partner_reset_seen`` or ``pending`` is high, or its ``first`` or
       ``middle`` is set, which its next edges take
   * - no stale echo is seen rising from edge K - 1 on
     - (K - 1) T > T_P + B + M + D
     - precondition of edge K - 1: an echo that has risen is not taken at its
       old value
   * - a cut write is seen by the partner only after its monitor
     - B + M < T_Y
     - a monitor set is missed by one partner edge at most
   * - a reset pulse outlasts a sampling window
     - minimum length (specification, Resets)
     - a monitor set is missed only while the port is asserted

The first two are preconditions of the edge rules. Before the middle stages
were modeled, ``crossing`` and ``crossing_mirror`` explored the same number
of states without them, so they removed no state; this was not run again on
the current model. In the model they follow from the first stage being set at
the assertion and from the length of the pulse, so the margins of K are not
exercised here.

Checks
~~~~~~

For the FIFO:

- every word read is outstanding, and every older word that it passes over
  may be dropped, so nothing is read twice or out of order;
- a word may be dropped only if a raw reset was asserted after it was written,
  or if it was written while a raw reset was asserted or while the writer's
  monitor held a partner reset in ``first`` or ``middle``, that is on the
  writer's edges before ``partner_reset_seen`` holds it (the Reset and
  clock-stop sequence, Resetting one domain while the others run);
- no entry is read that was never written, was already read, was written
  before the writer last cleared its pointer (a stale word), or was left
  corrupt by a cut write;
- no entry is read before a reader edge has passed since its write;
- the writer never has more than four words outstanding.

For the mirror:

- a word taken is the load in flight, never a cut or cleared held word, and
  is taken once;
- a new load while one is in flight comes only after a reset has dropped the
  one in flight and the source has flushed since;
- a held word captured as it changes is never valid, which holds because the
  destination's monitor rises on the same edge.

For both:

- the observer: in a domain out of its own reset, every output of its end
  changes only on that domain's clock edge, and not at the partner's reset,
  release or edge;
- liveness: from every state, once the resets have ended and both clocks
  run, a state can be reached in which both ends run and every word that may
  not be dropped has arrived (for the mirror, or has been dropped by a reset
  after which the source flushed).

.. list-table:: Constants
   :header-rows: 1

   * - constant
     - default
     - meaning
   * - ``MIRROR``
     - false
     - ``dwo_cdc_mirror`` in place of ``dwo_cdc_fifo``
   * - ``SOURCE_STAGES``, ``DESTINATION_STAGES``
     - 5, 8
     - K of side 0 and side 1
   * - ``POWER_UP_FREE``
     - false
     - every start state with the flops that have no reset (``middle``, ``seen``,
       ``seen_late``, ``pending``, the handshake synchronizers and the pointer
       or toggle) at any value
   * - ``POWER_UP_SIDE``
     - 0
     - the end whose flops power up free, 0 for the source and 1 for the
       destination
   * - ``HELD_KEPT``
     - true
     - the source's reset leaves the mirror's held word as it is
   * - ``UPSET``
     - false
     - any edge of an end can be taken after an upset that flips its
       ``pending`` flop
   * - ``UPSET_SIDE``
     - 2
     - the end whose edges can take an upset, 2 for either
   * - ``STATUS``
     - false
     - the STATUS bit of a mirror as in the ECO on release 1.1, with one
       upset at most
   * - ``STATUS_SIDE``
     - 1
     - the end in pclk, which enters the bit directly and clocks the
       synchronizer
   * - ``STATUS_ENDS``
     - true
     - the other end enters the bit through its flop and synchronizer, false
       for STATUS as in release 1.1
   * - ``STATUS_CLEAR_RISE``
     - true
     - the bit must stay high only from a rise while neither monitor holds a
       partner reset in ``first`` or ``middle``, false for any rise
   * - ``ROUNDS``, ``SPEED``
     - 64, 3
     - rounds of edges run at most within the rule that ends the resets, and
       edges of the faster clock in a round
   * - ``SCHEDULES``
     - 3
     - clock rates tried after the resets end, 1 for equal rates only
   * - ``TRACES``
     - false
     - guided runs of the earlier counterexamples
   * - ``ECHO_BLOCK``
     - true
     - the echo looks at the monitor's ``echo_block``
   * - ``ECHO_BLOCK_LATE``
     - true
     - the echo also looks at ``echo_block_late``, which keeps the block for
       one more edge
   * - ``UNIT_RESET``
     - false
     - the reset of the previous RTL, in which either raw reset clears both
       ends at once, each end leaving reset two edges after the later release

Previous reset
~~~~~~~~~~~~~~

In the previous RTL each end was reset by its domain's reset and by a
``dwo_reset_sync`` of the partner's raw reset, so the partner's port cleared
the end, its pointers and its running flag asynchronously. The model of that
scheme passed without the observer. With ``UNIT_RESET`` the observer fails
(``traces/crossing_unit_reset_observer.txt``, written again by ``make -f
model/model.mk build/model/crossing_unit_reset.log``). Both ports are
released, and the clk_msg end runs from its third edge. ``rst_smp_n`` is then
asserted, and ``wr_running`` and ``wr_ready`` fall at once, at a time unrelated
to clk_msg, so the clk_msg logic that samples them can see them change inside
its setup window.

Echo block
~~~~~~~~~~

With ``ECHO_BLOCK`` false a word is lost without a reset
(``traces/crossing_no_echo_block_lost_word.txt``, written again by ``make
-f model/model.mk build/model/crossing_no_echo_block.log``), and with
``ECHO_BLOCK_LATE`` false, which is the monitor of release 1.0, the same
sequence loses the same word (``traces/crossing_single_echo_block_lost_word.txt``,
from ``crossing_single_echo_block``). The clk_msg end has left its reset and
requests, and the clk_smp end, two edges short of its release, has the
request in its synchronizer. ``rst_msg_n`` is asserted inside the setup
window of the next clk_smp edge, so ``middle`` misses ``first`` and the
request synchronizer keeps the request, and clk_smp then stops. The clk_msg
end is released and counts four of its five edges. The next clk_smp edge
releases the clk_smp end, clears ``echo_block`` and takes ``first`` into
``middle``. On the edge after it ``partner_reset_seen`` is still low, and the
end answers the request from before the reset with ``echo``. The clk_msg end
completes its handshake on that echo, runs and writes a word. The clk_smp end
holds from that edge on, discards the word, and then waits for a request
that the clk_msg end, being done, never raises.

The monitor takes two edges from ``first`` to ``partner_reset_seen``, so after
a release during a stop the echo must be blocked on two edges. In the first
model, without ``middle``, one edge was enough, and the single echo block
passed. Once the stages of the RTL were modeled, ``crossing`` failed with
this trace, and ``echo_block_late`` was added to the RTL and the model.

Held word
~~~~~~~~~

With ``HELD_KEPT`` false, the mirror of release 1.0 in which the source's
reset clears the held word on its K-th edge, a cleared word is captured
(``traces/crossing_held_cleared_capture.txt``, from
``crossing_held_cleared``). The source loads a word and toggles its request,
and the destination's synchronizer takes the toggle. The source's reset is
then asserted, and the destination's next edge, inside the setup window,
misses the monitor's ``first`` while the last stage of the synchronizer
takes the toggle. The source is released and runs its K edges, clearing its
request and the held word, before the destination's next edge (the
destination's clock is slow or stopped). On that edge the destination,
seeing the toggle of the load and not yet holding, captures the cleared
word, and ``middle`` takes ``first``. The word is valid for one cycle before
``partner_reset_seen`` rises. With the word kept the destination takes the load that was in flight,
which a reset may deliver.

Sequences that failed
~~~~~~~~~~~~~~~~~~~~~

The traces below were found by earlier versions of the model, on the restart
sequences tried before the unit reset, and the constants named with them are
those of these versions. Each is
replayed against the current RTL by ``crossing_traces``: the run takes the
resets and edges of each trace in order, with every choice of sampling,
writes and reads, and then lets the resets end. An own edge that the earlier
model took between a raw reset and the reset tree's clear comes just before
the assertion. Every trace is replayed to its end with no error, and both ends
then run with every word delivered.

Before the unit reset, each end was reset only by its own domain and ran the
``alive`` sequence of the former ``dwo_cdc_alive``. That sequence deadlocks
after both resets (``traces/crossing_release_deadlock.txt``). Both raw resets
are released. The clk_msg end leaves reset, its monitor clears because
``rst_smp_n`` is high, and its synchronizer shows the clk_smp end's ``alive``
at 0, because that end is still held by its reset synchronizer. The clk_msg
end raises ``alive`` and waits in ``READY`` for a 1. The clk_smp end then
leaves reset with its partner-alive synchronizer at 1, samples the clk_msg
end's 1 and waits in ``IDLE`` for a 0 that never comes. The monitor cannot
help, because it watches the raw reset, which ended before the clk_smp end
could sample. The same holds with the ends swapped, for example at power-up
with one clock stopped until its reset is released. Replayed, both ends run
after the restart handshake.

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
partner has flushed since this end's reset. Replayed, the clk_smp end is held
by its monitor and ``pending`` until the clk_msg end's new request, and both
run.

With ``FIRST_SPEC`` and the synchronizer reset to 1 the power-up deadlock is
found (``traces/crossing_power_up_deadlock.txt``), which has the events of the
release deadlock and replays as it does. With a reset value of 0 the first
error is a stale read (``traces/crossing_stale_read.txt``). The clk_smp end
flushes on the monitor, runs again on the clk_msg end's ``alive`` of 1 before
the reset tree has cleared that end, and reads the word written in the clk_msg
edge just before the clear. Replayed, the word is never read, because the
clk_smp end is held by its monitor before the write shows through its pointer
synchronizer.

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
newer one with a word in flight. Replayed, the four sequences end with both
ends running. In the current RTL an end answers only a request seen after its
monitor has been low for two edges, and its echo block covers the first edge
after a stop, so no answer belongs to an older pairing.

Bench runs
~~~~~~~~~~

These runs were made on the RTL of the ``alive`` sequence, of the state code
and of the unit reset. A sweep bench (``build/xfix/tb_sweep.sv``) holds one
FIFO crossing and one mirror. It asserts both raw resets together and releases
them in either order at every offset up to a span, with and without the late
side's clock stopped until 200 ns plus the offset after the release. It then
requires all four ends to run within 3 µs and every word written afterwards to
arrive in order within a drain time of 600 ns.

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

Upsets of pending
~~~~~~~~~~~~~~~~~

``pending`` has no reset and holds itself, so an upset that sets it after the
partner has finished its handshake holds the end (design review, RV2-5). With
``UPSET`` any edge of either end can be taken after an upset, which flips
``pending`` just before the edge. Until that edge the flop reaches only the
end's own outputs, which its domain samples on the edge, so taking the upset
there loses nothing. The upset is allowed wherever the edge is, in every
phase of the resets and with either clock stopped, and a run can hold any
number of them, except with ``STATUS`` (below). The rounds run after the
resets end take none.

``crossing_single_upset`` loses a word and writes
``traces/crossing_single_upset_lost_word.txt``. Both ends leave reset and
complete the handshake, and the clk_msg end writes a word. The next clk_smp
edge finds ``pending`` flipped to 1, so the clk_smp end holds, clears its read
pointer and drops the word. The hold for good of the design review needs the
upset after the synchronizer has seen the request fall. It would show as a
liveness failure, which the verifier checks only after the search, so the
run stops at the lost word first. A first fix, ``pending`` in three voted
flops, gave no error with upsets in this model (2,754,015 states in 281 s,
and the mirror at one clock rate), but its review rejected it, because upsets
of the monitor's flops, which the model does not flip, hold the end as well.

STATUS of a mirror
~~~~~~~~~~~~~~~~~~

With ``STATUS`` the model adds to a mirror the STATUS bit of the functional
ECO on release 1.1 (design review, RV2-5). The end in pclk, named by
``STATUS_SIDE``, enters the bit through its running flag, as in release 1.1.
The running flag of the other end is taken into a flop on that end's own
edges, and the flop is cleared with the end's control flops. A two-stage
synchronizer in pclk, cleared with the pclk end, brings it to the bit, which
is the AND of the two. In the block, bit 0 ANDs the two mirrors between pclk
and clk_smp, and bit 1 ANDs the two between pclk and clk_msg, so one mirror
is one term of that AND. With ``STATUS_ENDS`` false the other end is left
out, which gives STATUS as in release 1.1.

The synchronizer is clocked by the edges of the pclk end. In the RTL both
are clocked by pclk, so the model needs no third clock. The first stage can
take a flop that changed after the last pclk edge at its old value, as for
the other bits that cross. This also covers a runt pulse of the flop when
an edge meets the reset tree's clear.

The checks are:

- the bound: the bit is never high once the end outside pclk has been down
  (running low) on one of its own edges and three pclk edges have followed
  with the end still down, which is the flop's edge, the two stages and the
  phase;
- from a rise while neither monitor holds a partner reset in ``first`` or
  ``middle``, the bit stays high until the next raw reset (checked in the
  runs without upsets);
- liveness: once the resets end and both clocks run, a state can be reached
  in which both ends run and the bit is high or, after an upset, an end is
  down and the bit is low.

With ``STATUS`` a run takes one upset at most. The upset sets ``pending`` of
an end that runs, at an edge of that end (``UPSET_SIDE``), and no raw reset
is asserted or released after it until the resets end. The bound and the
liveness check together show that a held end brings the bit low within the
bound, and that it stays low while the end is held. Words are not checked
from the upset on, because the upset can lose them or deliver them twice.
In an earlier version of this model the upset held a clk_smp source that had
a load in flight. Its hold toggled the request back, and the destination
took the held word a second time.

``crossing_status_bit`` and ``crossing_status_upset`` hold the clk_msg status
mirror (clk_msg to pclk, K = 5 and 3), which is one term of bit 1, at one
clock rate. The upset is taken at the clk_msg end. Both pass. The clk_smp
status mirror (K = 8) was tried only with the first form of the upset rule,
in which the upset could clear ``pending`` and resets could follow it. With
upsets at either end and three rates it passed 4,890,000 states in 405 s
without finishing, and with upsets at the clk_smp end and one rate it passed
7,340,000 states in 319 s without finishing. The clk_msg mirror with that
rule did not finish in five minutes either, so the rule was cut to the form
above.

``crossing_status_pclk_end`` (STATUS of release 1.1) fails the bound at the
first release and writes ``traces/crossing_status_pclk_end_down.txt``. Both
ports are released together. The pclk end leaves its reset after three
edges, completes its handshake and runs, while the clk_msg end, with five
edges, still waits for the echo through its synchronizer. The bit reads only
the pclk end, so it is high while the clk_msg end is down. A clk_msg end
held by an upset is the lasting form of the same miss. The run stops at the
first error before it reaches that case. With the bound taken out of the
same variant, the liveness check fails instead (5,704,110 states in 237 s on
eight threads, made once by hand and not part of ``model/model.mk``). The
upset holds the clk_msg end just before the resets end, and the bit stays
high while the end stays held.

With ``STATUS_CLEAR_RISE`` false the bit must stay high from any rise, and
``crossing_status_early_rise`` fails, which writes
``traces/crossing_status_early_rise_fell.txt``. No upset is involved. Both
ends leave reset, and the clk_msg end completes its handshake on the edge on
which it echoes the request of the pclk end. Its next edge, which puts its
running flag into the flop, is cut by an assertion of ``rst_msg_n``, so the
flop is high only until the clear. The next pclk edge falls inside the setup windows of
both the monitor and the synchronizer. It misses ``first`` and takes the
flop at its old value, high. The resets then end. The pclk end completes its
handshake on the echo from before the reset and runs, and the synchronizer
still shows high, so the bit is high for one pclk period. The next pclk edge
raises ``partner_reset_seen``, the pclk end holds, and the bit falls until
the restart completes. The running flag of the pclk end, which is the bit of
release 1.1, is high in the same period, and the ECO's synchronizer does not
mask it because it still carries the state from before the reset. A
controller that polls the bit just after a reset can therefore read the
crossing as up one pclk period before it restarts. The sequence page and the
bench should allow for this.

Left out
~~~~~~~~

- The FIFO term (bit 2), in which pclk samples both ends of a crossing
  between clk_msg and clk_smp, needs a third clock and is not modeled. Bit 2
  is covered by the bench only.
- STATUS runs hold one mirror, the clk_msg status mirror, at one clock rate.
  The clk_smp mirrors (K = 8), the configuration mirrors with pclk at the
  source, and the AND of two mirrors are not run.
- With ``STATUS``, upsets only set ``pending``, only at the clk_msg end, only
  while it runs, at most once, and with no reset after them. Upsets at the
  pclk end, whose running flag enters the bit directly as in release 1.1,
  upsets that clear ``pending``, and recovery by a reset are not modeled.
- The bound is counted in edges. The bounds of the sequence in ns, and the
  three pclk periods after presetn's release before bit 2 may rise, are not
  checked.
- Upsets of flops other than ``pending`` (``first``, ``middle``, ``seen``,
  ``seen_late``, the handshake synchronizers, pointers and toggles) are not
  modeled.
- Depth 8 and the real widths are replaced by two entries, the smallest depth
  at which the writer can find the crossing full while the reader reads, and
  by tags for the words.
- Clock periods and delays are not modeled. Every ordering of edges is
  allowed, which includes orders that the real clocks cannot produce, and the
  timing of the clear enters only as the orderings above.
- The reset tree is one step. Pulses of a control flop within the tree's skew,
  and a pulse shorter than the minimum length, are not modeled.
- Metastability inside the local logic after an asynchronous clear is not
  modeled, only the synchronizers and the monitor's stages.
- ``echo_block_first`` is set and cleared with ``echo_block`` and is held as
  one flop. ``echo_block_late`` starts at 0 and not at every value, because
  until the first edge after the power-up resets ``echo_block`` blocks the
  echo whatever it holds, and the state merges ``echo_block_late`` wherever
  the next edge cannot read it.
- Liveness is checked on the three clock rates above, and with one rate in
  the power-up runs.
- The power-up runs free the flops without a reset of one end at a time
  (``POWER_UP_SIDE``), with those of the other end at 0. With both ends free
  at once, ``crossing_power_up`` explored 9,624,982 states in 564 s on four
  threads, past the five minutes that a run may take, so start states in
  which both ends power up with such flops set are not explored.
- Test mode, in which each domain takes its reset port directly and the
  monitors are not set by the partners' ports, is not modeled.
- Each run holds one crossing. The logic outside the ends that samples their
  outputs, the configuration copies cleared by ``dst_partner_reset_seen`` and
  the resend of every channel after ``src_flushed`` are not modeled.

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
   * - replay requests waiting
     - 4 (one a lane)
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
applied sign of each of its bits.

Decisions
~~~~~~~~~

- A confirmation that finds the model's replay queue full is refused,
  counted and flagged in the span's status (bit 2), and the bit counts as
  resolved. In the block each lane passes one request at a time to the
  engine, so no request is refused for want of room there.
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
