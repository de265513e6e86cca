r28: first layouts of release 1.3 and the first whole sign-off run
==================================================================

Release 1.3's RTL (the specification, Power) was laid out from synthesis as
the flow variant ``v13`` on release 1.2's floorplan, and each layout that
decided something was copied to a trial variant and judged with ``signoff
run signoff/dwo.toml -D variant=NAME --only ...``, each with its own
``--out``. The first, g1, had the gates of the plan before its review (no
edge after a macro access, bank gates below the lane gates, the store's port
1 tied low). From g2 on the RTL is that of fd1b6e5 with the review's fixes.

.. list-table:: Trial layouts (flow results at 8 threads, sign-off checks as named)
   :header-rows: 1

   * - trial
     - change
     - flow setup / hold (ns)
     - sign-off
   * - g1
     - gated RTL before the review
     - +0.268 / +0.122
     - power 144.26 mW; slack 72 of 72, clocks 30 of 30; electrical fails
       ``port_buffers`` on ``trk_epoch[2]``, whose buffer repair removed
   * - g3
     - review's RTL, nets from the ports to their buffers kept from repair
     - +0.184 / +0.148
     - slack 72 of 72; electrical fails slew on ``presetn`` (1.245 ns), whose
       buffer the placer drew away from the pin
   * - g4, g5
     - the port buffers kept instead, then the reset ports left to repair
     - +0.526 / +0.130, +0.443 / +0.103
     - power 148.44 mW (g4); electrical 28 of 28; slack fails removal in
       shift, ``rst_msg_n`` to ``u_rst_msg_sync.chain[3]``, -0.131 ns at ss
   * - g6
     - repair after the tree sees the reset chains' removal in shift
       (flow/shift_removal.tcl)
     - -0.080 / +0.122
     - slack 72 of 72 (setup +0.700, hold +0.144, removal in shift +0.610 at
       ss), electrical 28 of 28, clocks 30 of 30
   * - g9
     - release 1.2's pins drawn from release/1.2.pins (flow/pin_plan.tcl)
     - -0.276 / +0.144
     - slack 72 of 72, electrical 28 of 28; ``make drop-in`` passes

Removal in shift fails because the tester drives the resets there like scan
data straight to the reset chains, while the functional constraints that
repair reads leave hold from the reset ports out. Repair after the tree is
now shown those checks. It pads the reset trunks, and the flow's own target
for the reset routes to the partner monitors, 7.5 ns, is then missed by
0.080 ns (g6) and 0.276 ns (g9), which tb/pending lists. Sign-off's bound is
8.0 ns, and its worst recovery slack was +0.700 ns on g6.

The CI run of 9360275 (22 of 23 steps passed, 2,032 s) failed the drop-in
check: the pin placer had put 134 of the west, east and south pins at other
places along their edges than in 1.2, by the placement. The pins are now
drawn from release 1.2's list in database units.

Whole sign-off run
------------------

A clean clone of 9360275 with an empty build folder ran ``make final``, then
``signoff run signoff/dwo.toml --record`` and ``make own-checks``, on 8
threads, beside CI and the trials. Its layout is g6's, byte for byte in the
DEF and netlist. The lock check was not applicable, since that clone did not
lie beside the locked files.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 1860 s
   PASS  slack        72 of 72 items passed, 2213 s
   PASS  gatesim      24 of 24 items passed, 3318 s
   PASS  power        5 of 5 items passed, 3377 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       6 of 6 items passed, 3503 s
   SIGNOFF PASS dwo: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

.. list-table:: Power in the workload, tt 1.8 V (sign-off power check)
   :header-rows: 1

   * - figure
     - release 1.2 (r22)
     - release 1.3 (r28)
   * - ``power_mw``
     - 216.0 mW
     - 142.1 mW (goal 165)
   * - less the 72 mW of SRAM allowances
     - 144.0 mW
     - 70.1 mW (goal 93)
   * - clock network
     - 38.7 mW
     - 29.0 mW
   * - sequential
     - 66.3 mW
     - 38.8 mW
   * - combinational
     - 1.5 mW
     - 1.7 mW
   * - macros' own Liberty power
     - 37.5 mW
     - 0.6 mW
   * - static drop
     - 0.579% (10.4 mV)
     - 0.354% (6.4 mV)

The other figures: setup +0.700 ns and hold +0.144 ns over every mode and
corner, coverage 98.5% of lines and 96.4% of branches, mutants 27 of 30 and
17 of 20, 75,829 synthesized cells (8,171 under the plan's 84,000), 95,088
placed, 58.0% of the core, and the bench figures of 1.2 (replay 356 cycles,
stalls 0, span latency 26 epochs, stops 151, 141 and 144, stop cycles
47,832). All figures that rest on the SRAMs are estimates, since their views
are typical only.

``make own-checks`` passed every check but the drop-in check (the pins
above): XCHECK PASS, crossing checks 12 of 12, CROSSINGS MATCH, SCAN PASS,
both proofs EQUIVALENT, the floorplan and scan check (18,347 of 18,347 scan flops on chains), clocks
within their limits, port timing against the target insertion, and the flow
results with the pending reset-route row.
