r08: whole sign-off run, recorded
=================================

``signoff run signoff/dwo.toml --record`` was run whole at commit 6984a70 on
the routed block of r06 and r07, with the testbench that catches 28 of the 30
mutants (runs/mutants.rst) and without the pending row for mutants. It took 34
minutes and wrote runs/signoff.csv.

The verdict is SIGNOFF PASS at level ``dwo``: 29 checks passed, and nothing
failed or is open in the command's view. The project's own list in
signoff/pending still holds one design item, ``partner_reset_clear``, which
the command does not judge.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 65 s
   PASS  crossings    8 of 8 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  gatesim      20 of 20 items passed, 433 s
   PASS  slack        72 of 72 items passed, 501 s
   PASS  mutants      2 of 2 items passed, 710 s
   PASS  clocks       30 of 30 items passed, 728 s
   PASS  ir           2 of 2 items passed, 742 s
   PASS  rtl          7 of 7 items passed, 1086 s
   PASS  lvs          10 of 10 items passed, 1145 s
   PASS  drc          3 of 3 items passed, 2029 s
   SIGNOFF PASS dwo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, r07 and r08
   :header-rows: 1

   * - figure
     - r07 (125b6dd)
     - r08 (6984a70)
   * - setup slack, every mode and corner
     - +0.991 ns
     - +0.991 ns
   * - hold slack, every mode and corner
     - +0.105 ns
     - +0.105 ns
   * - static IR drop, VDD
     - 0.575%
     - 0.586% (10.6 mV at ``u_delay_line.g_macro[5]``)
   * - power
     - 212.45 mW
     - 217.33 mW
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - coverage, lines and branches
     - 98.3%, 95.9%
     - 98.3%, 95.9%
   * - mutants, all modules
     - 22 of 30
     - 28 of 30 (93.3%, one more proved equivalent and replaced)
   * - mutants, control logic
     - 17 of 20
     - 17 of 20 (85%, two more proved equivalent and replaced)

The layout is the same as in r07, so slack, DRC and LVS are unchanged. Power
and IR drop follow the activity of the new workload run (both pairs of
satellites on one subframe). The bench figures are those of r07
(``replay_cycles`` 355, ``span_latency_epochs`` 26, ``stop_cycles`` 47,832).

Not run here
------------

The own checks were not repeated in this run. They ran on the same layout in
r07 (``make own-checks`` at 6c90341, all eight passing), and the testbench
change does not reach them. The release bars (``--release``) were not applied.
