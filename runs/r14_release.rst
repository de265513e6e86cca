r14: release run of fd0a244
===========================

A fresh clone of fd0a244 beside the project's locked limits, with an empty
``build`` folder, was taken through ``make signoff``, then ``signoff run
signoff/dwo.toml --release`` and then ``make handoff``, on a machine shared
with other work.

``make signoff`` took 49.5 minutes. It rebuilt the layout of r13 exactly
(flow setup +0.376 ns, hold +0.138 ns, router DRC 0), and the sign-off command
and every own check passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 2260 s
   PASS  faults       6 of 6 items passed, 196 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dwo: 31 passed; not applicable: frozen, rebuilt, levels
   PASS port timing against the target insertion, every slack positive
   PASS flow results: router DRC 0, unrouted 0, unconstrained 0, setup WNS 0.376 ns, hold WNS 0.138 ns
   own checks: 0 failed

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
   * - func
     - +1.041
     - +2.036
     - +2.430
     - +0.402
     - +0.197
     - +0.114
   * - idle
     - +1.862
     - +4.549
     - +5.676
     - +0.548
     - +0.238
     - +0.128
   * - shift
     - +13.380
     - +16.851
     - +17.657
     - +0.402
     - +0.197
     - +0.114

Other figures of the run: power 215.1 mW and static IR drop 0.574% (10.3
mV), both estimates since the SRAMs have a typical view only; coverage
98.5% of lines and 96.4% of branches; mutants 90% of all modules (27 of 30)
and 85% of control (17 of 20); 75,089 synthesized cells, 92,899 placed,
57.7% of the core; die 6,489,600 um2.

CI (``.ci/run`` in a clean clone of fd0a244 with an empty HOME) passed all
14 steps in 36.7 minutes.

``signoff run signoff/dwo.toml --release`` then applied the release bars on
the same build, in 35 minutes, with the two release-only faults among the
eight:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1802 s
   PASS  faults       8 of 8 items passed, 283 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dwo: 31 passed; not applicable: frozen, rebuilt, levels

fd0a244 is tagged ``v1.0``. ``make handoff`` was then run in the same clone
(exit 0) and wrote ``dwo.gds``, ``dwo.lef``, ``dwo_ss_100C_1v60.lib``,
``dwo_ff_n40C_1v95.lib``, ``dwo.v``, ``dwo.spef`` and ``dwo_func.sdc``,
``dwo_idle.sdc`` and ``dwo_shift.sdc``. The abstract and the netlist are byte
for byte those of r13, whose views the integration notes describe and
runs/readback.rst reads back.
