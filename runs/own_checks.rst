Own checks
==========

The project's own checks stand beside the sign-off command for what it does
not measure. Each one has been run on the design and once on a bad input. ``make
own-checks`` runs them all, and in r13 all nine passed. The sign-off
configuration also plants the bad inputs as faults (``[[fault]]`` in
signoff/dwo.toml), so that they are repeated by every sign-off run.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - on the design
     - on a bad input
   * - four-state reset check
     - ``make xcheck``
     - XCHECK PASS (r13)
     - with the reset of ``cor_ready`` removed from a copy of
       ``dwo_ingest``, ``x on a clk_smp control output at 122200: cor_ready x``
       and XCHECK FAIL
   * - flow results
     - ``python3 scripts/flow_results.py build/flow``
     - PASS, DRC 0, unrouted 0, setup +0.376 ns, hold +0.138 ns (r13)
     - four edited copies of the reports, each refused (runs/r03_clock_route.rst)
   * - floorplan and scan
     - ``make STAGE=3_place check``
     - all checks passed, 24 chains traced, 18,287 of 18,287 scan flops on
       chains (r13, and in CI)
     - the placed DEF of r06 with ``u_delay_line.g_macro[0]`` turned to FS:
       ``FAIL delay line: lower row N, upper row FS``, exit 1
   * - insertion, skew and mean port arrival
     - ``make STAGE=6_final clocks``
     - every clock within its limits on the extracted parasitics, clk_smp
       latest 3.434 ns and skew 0.331 ns at ss (r13)
     - ``make STAGE=3_place clocks``, the placed DEF without a tree: six
       clock and corner rows over their limits, exit 1
   * - ports against the target insertion
     - ``make STAGE=6_final outside``
     - every port group meets setup and hold at both corners on the
       extracted parasitics, worst ``scan_out`` hold +0.671 ns at ff and
       ``cor_*`` setup +0.588 ns at ss (r13)
     - the layout without the post-tree port hold: ``apb_*`` output hold
       -2.001 ns at ss and -0.943 ns at ff (runs/r06_port_hold.rst); the
       layout of r10: ``cor_*`` input setup -0.228 ns and ``scan_out`` hold
       -0.435 ns, ``FAIL port timing against the target insertion``, exit 1
       (runs/r10_crossing_rtl.rst)
   * - scan shift simulation
     - ``make scan-sim``
     - SCAN PASS, 24 chains (r13, and in CI)
     - ``make scan-sim-bad``: swapped, cut and tied scan inputs and a wrong
       chain length, each rejected (runs/scan_shift.rst)
   * - crossing list against the specification
     - ``make crossings``
     - CROSSINGS MATCH on the synthesized netlist (in CI) and on the routed
       one of r13
     - ``tests/cases/crossing_bad.sh``: ten cases, each exit 1, and the RTL
       of e4301e9, CROSSINGS DIFFER (runs/crossing_list.rst)
   * - equivalence of the routed netlist
     - ``make equivalence``
     - synthesized and routed netlists equivalent (r13, and in CI)
     - a copy of the routed netlist with one NAND2 made a NOR2: no proof
       (exit 2), so the step fails

   * - crossing-end assertions
     - ``make crossing-checks``
     - every run of the bench gives BENCH PASS and CROSSING CHECKS PASS, 11
       of 11 (r13, and in CI)
     - ``tests/cases/crossing_checks_bad.sh``: a FIFO copy whose write pointer
       its own reset clears at once, and one whose ``wr_ready`` takes the
       partner's raw reset, both caught (in CI)
   * - drop-in of release 1.3 for release 1.2
     - ``make handoff drop-in``
     - PASS, 269 pins and 9 macros as in release/1.2.pins (36d6e43, and in
       CI); it failed 134 pins on the first gated layouts, whose pins had
       moved along their edges
     - ``scripts/drop_in_check.py`` on a copy of the LEF with one pin moved
       by 2 um and on a copy of the DEF with one delay-line macro turned to
       FS: each line of difference printed and exit 1; a missing LEF: exit 1
   * - power breakdown
     - ``python3 scripts/power_breakdown.py`` (r24)
     - every table of r24, the recomputed instances within 0 W of r22's
     - ``tests/power/bad_inputs.sh``: eight spoiled inputs, each refused with
       exit 1
   * - open-span trace
     - ``tests/cases/open_span_replay.sh`` (r25)
     - the spans run at seed 4: only the replays held the span (in CI)
     - a lane that holds its replays until the span closes
       (``tests/cases/lane_replays_after_close.patch``) fails the check

The four-state check drives the resets from unknown to low after time zero,
because a reset that starts low gives the synchronizers no edge in a
four-state simulator and hides an unreset flop.
