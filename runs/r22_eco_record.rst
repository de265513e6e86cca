r22: whole sign-off run of the ECO layout of d22c86b, with --record
====================================================================

``make eco`` rebuilt release 1.1's routed layout and the ECO on it from an
empty build folder at 258d042 (the ECO stage of d22c86b), in 10 minutes on 8
threads, and gave ``PASS flow results: router DRC 0, unrouted 0,
unconstrained 0, setup WNS 0.208 ns, hold WNS 0.110 ns`` (``make
eco-flow-results``). ``signoff run signoff/dwo_eco.toml --record --out
build/so_record2`` then ran on that layout for 116 min 42 s, and ``make
own-checks-eco`` beside it gave ``own checks of the ECO: 0 failed`` in
7 min 32 s. The run wrote the 20 figures of dwo-eco into runs/signoff.csv,
which the release run's record check compares with.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 511 s
   PASS  equiv        6 of 6 items passed, 1655 s
   PASS  bench        17 of 17 items passed, 1786 s
   PASS  electrical   28 of 28 items passed, 2125 s
   PASS  slack        72 of 72 items passed, 2128 s
   PASS  lvs          10 of 10 items passed, 2276 s
   PASS  coverage     3 of 3 items passed, 2380 s
   PASS  clocks       30 of 30 items passed, 2480 s
   PASS  mutants      2 of 2 items passed, 3058 s
   PASS  drc          3 of 3 items passed, 3323 s
   PASS  gatesim      24 of 24 items passed, 3471 s
   PASS  ir           2 of 2 items passed, 3596 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       6 of 6 items passed, 3390 s
   SIGNOFF PASS dwo-eco: 31 passed; not applicable: rebuilt, levels, record

Every other check (lock, design, size, structure, crossings 10 of 10,
placement, antenna, grid, macros, parasitics, corners, constrained,
exceptions, sdc, routing, rtl, power) passed as well. The two pins that r21
found over the slew limit are mended: electrical passes 28 of 28.

Figures: setup +0.787 ns and hold +0.116 ns over every mode and corner,
power 216.0 mW and static IR drop 0.579% (10.4 mV) on VDD and 0.578% on VSS
(estimates, since the SRAMs have a typical view only), coverage 98.5% of
lines and 96.4% of branches, mutants 90% of all modules (27 of 30) and 85%
of control (17 of 20), 75,870 synthesized cells of the patched copy. The
ECO's targets: 291 cells added (at most 320), 126 removed (150), 0 resized
(10), 0 moved (0), 838 nets rerouted (900).

The mutant ``u_smp_cfg_mirror.src_link.monitor.echo_block_late`` stuck at 0,
which survived release 1.1's draw, is no longer among the survivors: those
are 1, 2 and 4 of all modules and 93, 103 and 106 of control (the test
plan, Mutation check).

The bench took about 29 minutes of this run, nearly all of it in compiling
the simulation model of the bench; the same bench on 1.1's RTL alone
(``signoff run signoff/dwo.toml --only bench``) passed 17 of 17 in 28 min 51 s
with the figures of release 1.1 (stop_cycles 47,832 against 47,824).
