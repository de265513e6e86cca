Own checks
==========

The project's own checks stand beside the sign-off command for what it does
not measure. Each one has been run on the design and once on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - on the design
     - on a bad input
   * - four-state reset check
     - ``make xcheck``
     - XCHECK PASS (commit 9beedf7)
     - with the reset of ``cor_ready`` removed from a copy of
       ``dwo_ingest``, ``x on a clk_smp control output at 122200: cor_ready x``
       and XCHECK FAIL
   * - flow results
     - ``python3 scripts/flow_results.py build/flow``
     - PASS, DRC 0, unrouted 0, setup +1.182 ns, hold +0.146 ns (r03c)
     - four edited copies of the reports, each refused (runs/r03_clock_route.rst)
   * - floorplan and scan
     - ``make STAGE=3_place check``
     - all checks passed, 24 chains traced (r02, and in CI)
     - not yet run on a bad input
   * - insertion, skew and mean port arrival
     - ``make STAGE=6_final clocks``
     - within limits at r03b, clk_smp skew 24 ps over at r03c
     - the r03c result is itself a failing case
   * - ports against the target insertion
     - ``make STAGE=6_final outside``
     - fails at ff (listed in signoff/pending)
     - the design is the failing case
   * - scan shift simulation
     - not written yet
     - listed in signoff/pending
     -
   * - crossing list against the plan
     - not written yet; the sign-off run's crossings check covers the
       structure, not the plan's table
     -
     -

The four-state check drives the resets from unknown to low after time zero,
because a reset that starts low gives the synchronizers no edge in a
four-state simulator and hides an unreset flop.
