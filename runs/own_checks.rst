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
     - PASS, DRC 0, unrouted 0, setup +0.462 ns, hold +0.141 ns (r06)
     - four edited copies of the reports, each refused (runs/r03_clock_route.rst)
   * - floorplan and scan
     - ``make STAGE=3_place check``
     - all checks passed, 24 chains traced (r06, and in CI)
     - the placed DEF of r06 with ``u_delay_line.g_macro[0]`` turned to FS:
       ``FAIL delay line: lower row N, upper row FS``, exit 1
   * - insertion, skew and mean port arrival
     - ``make STAGE=6_final clocks``
     - every clock within its limits, clk_smp 3.867 ns and 0.245 ns at ss (r06)
     - ``make STAGE=3_place clocks``, the placed DEF without a tree: six
       clock and corner rows over their limits, exit 1
   * - ports against the target insertion
     - ``make STAGE=6_final outside``
     - every port group meets setup and hold at both corners (r06)
     - the layout without the post-tree port hold: ``apb_*`` output hold
       -2.001 ns at ss and -0.943 ns at ff (runs/r06_port_hold.rst)
   * - scan shift simulation
     - ``make scan-sim``
     - SCAN PASS, 24 chains, 19,675 bits (r06, and in CI)
     - ``make scan-sim-bad``: swapped, cut and tied scan inputs and a wrong
       chain length, each rejected (runs/scan_shift.rst)
   * - crossing list against the specification
     - ``make crossings``
     - CROSSINGS MATCH on the synthesized netlist (in CI) and on the routed
       one of r06
     - ``tests/cases/crossing_bad.sh``: six cases, each exit 1
       (runs/crossing_list.rst)
   * - equivalence of the routed netlist
     - ``make equivalence``
     - synthesized and routed netlists equivalent (r06, and in CI)
     - a copy of the routed netlist with one NAND2 made a NOR2: no proof
       (exit 2), so the step fails

The four-state check drives the resets from unknown to low after time zero,
because a reset that starts low gives the synchronizers no edge in a
four-state simulator and hides an unreset flop.
