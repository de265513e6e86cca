Mutants
=======

``signoff run signoff/dwo.toml --only lock,design,bench,coverage,mutants`` on
commit 279947d (the RTL of 9beedf7 and the eight bench runs) passed lock,
design, bench and coverage, and failed mutants: 20 of the 30 mutants drawn over
all modules were caught (bar 85%), and 17 of the 20 in control logic (bar 70%).

.. list-table:: Survivors
   :header-rows: 1

   * - mutant
     - change
     - what the bench misses
   * - 1
     - ``u_replay.replay_slot[0]`` stuck at 1 on abort
     - no replay is abandoned in the bench
   * - 2
     - ``request_tag`` of lane 3 stuck at 0
     - no stale replay start meets a cancelled request
   * - 3
     - status mirror from clk_smp, ``dst_valid`` stuck at 1
     - counters read over APB are not compared after each change
   * - 18
     - store address bit 5 of macro 0 stuck at 0
     - the satellites in use never differ in that bit
   * - 19
     - presetn monitor of the clk_msg configuration stuck at 0
     - no presetn while clk_msg runs is followed by a check of the decoders
   * - 20, 110
     - lane 2 bit-position search for confirmations
     - confirmations of the open span's later bits on lane 2
   * - 24, 93
     - ``bit_started`` and ``new_span`` in lanes 1 and 2
     - five-bit spans with confirmations of the fifth bit
   * - 26
     - a constant of the age check inverted (lane 1)
     - too-old release of a long span is not timed by the bench
   * - 27
     - decoder ``check_follows`` stuck at 1 after restart
     - a word after a gap that follows a restart
   * - 29
     - configuration mirror to clk_msg, request toggle inverted
     - the bench checks sums with the true signs, so a block that never
       predicts still passes; predictions are not required
   * - 106
     - lane 3 prediction queue condition stuck at 1
     - as for 29

Better tests
------------

Three checks were added to the bench after this run, each shown on a build of
the mutated netlist with the one mutant switched on (not yet by the sign-off
command):

.. list-table::
   :header-rows: 1

   * - check, run
     - catches
     - message with the mutant
   * - SPANS held through a clk_smp reset (``resets``)
     - 3
     - ``SPANS read 00000000 in a clk_smp reset, 00000004 before it``
   * - WORDS unchanged while presetn is held (``decoder``)
     - 19
     - ``WORDS went from 00000016 to 00000017 while presetn was held``
   * - five-bit spans with every bit confirmed while open (``spans +span_bits=1555``)
     - 24
     - ``span ch2 epoch 47034 ... match no outcome``

A function-only sign-off run on the bench with these checks then caught 22 of
30 over all modules (73%), still under the bar of 26.
Mutants 1, 2, 18, 20, 26, 27, 29, 93, 106, 110 and 14 still survive. For 29
and 106 the bench's counters are the same with and without the mutant,
because a block that predicts nothing still gives the right sums after its
replays, and the bench does not yet require a prediction where the store
holds the subframe. The ten runs take 31 to 37 s together in Verilator.
