r29: whole sign-off run of release 1.3 with release 1.2's pins
==============================================================

A clean clone of d635054 with an empty build folder, outside the folder of
the locked files, ran ``make final``, ``signoff run signoff/dwo.toml
--record`` and ``make own-checks`` on 8 threads. The layout is the one that
the trial g9 of r28 judged: release 1.3's RTL, with the pins drawn from
release/1.2.pins. Its flow results were ``router DRC 0, unrouted 0,
unconstrained 0, setup WNS -0.276 ns, hold WNS 0.144 ns (pending:
flow_setup_slack)``.

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  clocks       30 of 30 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... synth_cells=75829 ... power_mw=142.6 period_ns=9.775 setup_slack_ns=0.66744 hold_slack_ns=0.13004 ... design_power_mw=70.597
   SIGNOFF PASS dwo: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Every other check passed as in r28 (faults 6 of 6, drc, lvs, equiv, mutants
27 of 30 and 17 of 20, coverage 98.5% and 96.4%, IR drop 0.372%, 6.7 mV,
an estimate). The lock check was not applicable, because the clone did not
lie beside the locked files; ``signoff lock`` in the project gives LOCK
PASS. The run's figures are committed as runs/signoff.csv for the release
run.

Against r28, whose layout had its pins where the pin placer put them, the
power rose from 142.1 to 142.6 mW, setup fell from +0.700 to +0.667 ns and
hold from +0.144 to +0.130 ns. The sign-off run took about two hours with
CI on the machine beside it for the first half hour.

``make own-checks`` then ended ``own checks: 0 failed``: XCHECK PASS, the
crossing checks of all 12 runs, CROSSINGS MATCH, SCAN PASS, both proofs
EQUIVALENT, the floorplan and scan check (18,347 of 18,347 scan flops on
chains), clocks within their insertion and skew limits, port timing against
the target insertion with every slack positive, the flow results with the
pending reset-route row, the hand-off views, and ``PASS drop-in: size 3120
2080, 269 pins and 9 macros as in release/1.2.pins``.
