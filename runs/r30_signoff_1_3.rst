r30: sign-off of release 1.3 with its fault mends
================================================

A clean clone of c408e10 beside the locked files, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` on the flow's 8 threads:
synthesis and layout of variant ``v13``, then the whole sign-off command and
the own checks side by side. It ended with exit 0 after 6,708 s, the layout
taking about four minutes and the sign-off command's ``faults`` check the
last 50 minutes.

The RTL is release 1.3's with the mends of six faults of the lanes, span
output, predictor and decoder, and of the reset hazard of the configuration
copies (commits 894fbb2, e35a18c and 517a1fc). The flow holds the SRAMs'
address and mask pins to 0.5 ns and repairs slew once more after global
routing, and its routed-slack check reads each failing endpoint (c408e10).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 1518 s
   PASS  slack        72 of 72 items passed, 1701 s
   PASS  mutants      2 of 2 items passed, 2870 s
   PASS  gatesim      24 of 24 items passed, 3384 s
   PASS  faults       6 of 6 items passed, 3150 s
   figures: ... synth_cells=76747 ... power_mw=141.13 period_ns=9.775 setup_slack_ns=0.068662 hold_slack_ns=0.12026 ... design_power_mw=69.127
   SIGNOFF PASS dwo: 30 passed; not applicable: frozen, rebuilt, levels, record
   own checks: 0 failed

The worst setup item is the recovery of a partner monitor, rst_smp_n to
``u_smp_cfg_mirror.src_link.monitor.echo_block`` SET_B, at +0.069 ns against
the bound of 8.0 ns. The flow's own report puts the same route 0.980 ns past
its 7.5 ns target, through some twenty buffers from the port to the pclk end,
and tb/pending lists that miss (flow_setup_slack). The worst register setup
is +0.560 ns, in ingest to a write gate of the delay line.

.. list-table::
   :header-rows: 1

   * - figure
     - r29 (d635054)
     - r30 (c408e10)
   * - setup, every mode and corner
     - +0.667 ns
     - +0.069 ns (reset recovery; registers +0.560 ns)
   * - hold, every mode and corner
     - +0.130 ns
     - +0.120 ns
   * - power in the workload, without the SRAM allowances
     - 142.6 mW, 70.6 mW
     - 141.1 mW, 69.1 mW
   * - static IR drop, VDD
     - 0.372% (6.7 mV)
     - 0.377% (6.8 mV)
   * - coverage, lines and branches
     - 98.5%, 96.4%
     - 98.3%, 96.3%
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - cells, synthesized (sign-off's count)
     - 75,829
     - 76,747
   * - scan flops on 24 chains
     - 18,347
     - 18,545
   * - flow's routed setup, hold
     - -0.276 ns, +0.144 ns
     - -0.980 ns, +0.127 ns
   * - SRAM address and mask pins, worst slew at ss
     - not measured
     - 0.338 ns, 161 of 198 above 0.04 ns, none above 0.5 ns

The own checks gave XCHECK PASS, the crossing checks of all twelve runs,
CROSSINGS MATCH, SCAN PASS with 18,545 of 18,545 scan flops on chains, both
equivalence proofs EQUIVALENT, the clocks within their insertion and skew
limits (clk_smp 3.260 to 3.605 ns at ss, skew 0.345 ns), port timing against
the target insertion with every slack positive (least: ``cor`` setup in,
+0.556 ns at ss), the flow results with the two pending rows, the hand-off
views, and ``PASS drop-in: size 3120 2080, 269 pins and 9 macros as in
release/1.2.pins``.

The mutants that survive are five of those listed in the test plan
(Mutation check). The locked bench's runs reach neither the lanes' nor the
span output's fault, so the sign-off command's checks did not judge those
mends; the case scripts of the test plan (Harnesses at the ports) did, in
CI.

CI on a clean clone of c408e10 with HOME unset: ``ci: 29 passed, 0 failed``,
wall time 1,921 s, of which the sign-off command's function checks took
1,919 s.

In the same clone afterwards, ``make rebuild-check-1.2`` rebuilt release
1.2 from its frozen sources in 305 s and matched the release's DEF, netlist
and SPEF (``6_final.def: OK``, ``6_final.v: OK``, ``6_final.spef: OK``), and
``make flat-timing`` passed on 1.3's hand-off views at both corners with the
written and with the project's constraints:

.. code-block:: text

   == dwo_func.sdc ss_100C_1v60
   reset bound: worst rst_smp_n to u_smp_cfg_mirror.src_link.monitor.echo_block$_DFF_PP1_/SET_B, slack 0.542 ns
   worst setup slack 0.496 ns, worst hold slack 0.498 ns
   == dwo_func.sdc ff_n40C_1v95
   worst setup slack 2.245 ns, worst hold slack 0.149 ns
   PASS flat timing: every path group and the reset bound met

Not run: the read-back of the hand-off views (runs/readback.rst) and the
release bars (``signoff run --release``).
