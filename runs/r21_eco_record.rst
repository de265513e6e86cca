r21: whole sign-off run of the ECO, with --record
=================================================

``signoff run signoff/dwo_eco.toml --record --out build/so_record`` ran on the
ECO layout of ``make eco`` at 1dd6079 (the layout of r20), in this tree's
build folder, while CI ran beside it. Its own checks were run on the same
layout (``make own-checks-eco``: ``own checks of the ECO: 0 failed`` in 7 min
43 s, with ``XCHECK PASS``, ``crossing checks: 0 runs failed``, ``CROSSINGS
MATCH`` on the routed netlist, ``SCAN PASS``, both equivalence proofs
``EQUIVALENT``, the floorplan check, clocks, port timing and flow results).

.. code-block:: text

   PASS  lock, design 14 of 14, size, structure 7 of 7, crossings 10 of 10
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage, grid, placement, macros, parasitics, corners
   FAIL  electrical   25 of 28 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst eco_cell_19/B2 0.8245 ns (at most 0.75), load_slew23656/X 0.8244 ns (at most 0.75)
   PASS  slack        72 of 72 items passed
   PASS  lvs, constrained, clocks 30 of 30, exceptions, sdc, routing
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power, ir
   PASS  goals        13 of 13 items passed

The crossing-row fault, whose clean run failed in the run before this one,
now gives ``CROSSINGS MATCH`` clean and ``CROSSINGS DIFFER`` with the fault.
The run was stopped in the faults at the end of the session, so the faults
check, the verdict and the figures for runs/signoff.csv are not recorded.

The two pins over the slew limit lie on a net of the ECO that the
placement estimate of its repair had missed. The ECO stage now repairs once
more on the extracted wires (d22c86b). A trial variant of that stage gave
``PASS electrical 28 of 28``, and frozen, slack, clocks 30 of 30 and antenna
pass on it (``--only`` run). ``make eco`` at d22c86b rebuilt the layout in
this tree (``PASS flow results: router DRC 0, unrouted 0, unconstrained 0,
setup WNS 0.208 ns, hold WNS 0.110 ns``); no whole sign-off run was made on
it.

CI (``.ci/run``) on a clean clone of 5ba0097 with an empty HOME gave ``ci: 25
passed, 0 failed`` in 87 min 17 s.
