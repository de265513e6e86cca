Mutants
=======

``signoff run signoff/dwo.toml --only lock,design,bench,coverage,mutants`` on
commit 279947d (the RTL of 9beedf7 and the eight bench runs) passed lock,
design, bench and coverage, and failed mutants: 20 of the 30 mutants drawn over
all modules were caught (bar 85%), and 17 of the 20 in control logic (bar 70%).
Three checks added after that run (SPANS held through a clk_smp reset, WORDS
unchanged while presetn is held, five-bit spans confirmed while open) raised
this to 22 of 30.

Most survivors were left because the bench never required a result at the
moment the specification fixes it. A prediction read from the wrong
satellite, a replay delayed until its span closes, or a span released two
epochs early all give the right sums in the end, and the bench accepted them.
Four checks and three changes of stimulus were written from the
specification to close these gaps. The RTL was not changed.

New checks
----------

.. list-table::
   :header-rows: 1

   * - check (run)
     - rule
     - message with the mutant on
   * - pairs on satellites 6 and 7 at the same place of one subframe 1 to 3
       (``workload +even_prn=6 +same_subframe``)
     - Message store address, Predictors
     - 18: ``span ch1 epoch 49711 lag 0 status 01000: sums 1260 277 match no
       outcome``
   * - a span whose last bit is confirmed while the span is open is offered
       within 110 cycles of the next span's first lag sum (``spans`` runs)
     - Replay reads (400 cycles), Span rotation, release and drop (rule 1)
     - 20: ``span ch2 epoch 47054 sent 364 cycles after the next span began,
       its last bit 47134 confirmed while open``
   * - one of the last two bits of some long spans is never confirmed, and a
       span that the next span or the drop timer passes unsent is judged as
       a drop (``spans`` runs)
     - Span rotation, release and drop (rule 2 and the drop)
     - 26: ``span ch1 epoch 47271 dropped while the output was ready``
   * - no span offered before its unconfirmed bits are too old (all runs)
     - Span rotation, release and drop (rule 2)
     - 30: ``span ch2 epoch 21560 sent at epoch 21574, before its unconfirmed
       bit 21554 was too old``
   * - clk_msg reset with pclk stopped, then the next two words of every
       channel, WORDS and PREDICTIONS exact (``powerup``)
     - Configuration copies, Resets (rst_msg_n leaves the clk_msg copy)
     - 29 and 27: ``after a clk_msg reset: 4 words without their previous
       word, model 6``

Each check was shown to fail on a build of the mutated netlist with only its
mutant switched on, and the sign-off command then confirmed the catches. For
mutant 29 the register file's resend after a clk_msg reset repaired the
clk_msg copy within about 350 ns, before any confirmation reached a decoder,
so the resets in the ``stops`` and ``resets`` runs could not show it. Stopping
pclk over the reset removes the resend, and channel 0 then stays disabled in
clk_msg. Mutant 30 replaced mutant 14, which the proof now finds equivalent.
The ``resets`` run also waits for a whole span after each presetn instead of
a fixed 25 epochs, to pay for the new steps.

Result
------

``signoff run signoff/dwo.toml --only design,bench,coverage,mutants`` with
these changes passed design, bench and coverage (lines 98.3%, branches
95.9%). The mutant bars are met. The check failed only because the pending row
``dwo:mutants`` was still listed ("nothing fails under the pending row
dwo:mutants: remove the row"), and the row was removed.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - bar
   * - all modules
     - 22 of 30
     - 28 of 30 (one more proved equivalent and replaced)
     - 26
   * - control logic
     - 17 of 20
     - 17 of 20
     - 14

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason
   * - 1
     - ``u_replay.replay_slot[0]`` stuck at 1 on abort
     - No output can show it. An abort clears ``replay_valid`` in the same
       cycle, and the next load writes ``replay_slot`` before it is used.
   * - 2
     - ``request_tag`` of lane 3 stuck at 0
     - Needs a request cancelled in the three cycles between the replay
       engine's load and its decision, with a new request of the same lane
       made at once. No run provokes that timing.
   * - 93
     - ``new_span`` of lane 1 stuck at 1 for ``open_valid``
     - Shows only when lane 1 is disabled and then takes confirmations of its
       discarded open span. The ``spans`` runs disable channel 2 only.
   * - 106
     - lane 3 prediction queue takes an epoch every cycle
     - Corrupts an entry only when the queue is full, which the runs do not
       reach with a predicted 1 that the bench holds to its sign.
   * - 110
     - ``open_valid`` of lane 2 stuck at 0 for one bit position
     - The open-span probes of lane 2 in the ``spans +span_bits=1555`` run did
       not meet a replay of the affected position.
