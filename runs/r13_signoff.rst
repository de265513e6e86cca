r13: the record run of a7d9bcd
==============================

``make signoff CONFIG="signoff/dwo.toml --record"`` was run in a fresh clone
of a7d9bcd beside the project's locked limits, with an empty ``build``
folder. It synthesized the RTL, ran the layout flow to the GDS, ran the whole
sign-off command with ``--record`` and then every own check, in 80 minutes on
a machine that was running other work (load average up to 26 on 15 cores).

The sign-off command failed one check, the mutation check, and passed the
other 28. The configuration of that commit had no ``[[fault]]`` yet.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1790 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 2566 s
   PASS  lvs          10 of 10 items passed, 2666 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dwo (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record
   own checks: 0 failed

Two survivors of the draw were caught by a better bench (25372de): channel
0 now follows its pair in the ``resets`` run, so that its predictions reach
the lanes, and a clk_msg reset in test mode must leave STATUS bit 1 high. The
design was not changed. ``signoff run --only
design,bench,coverage,mutants,gatesim --record`` on the same layout with that
bench then passed all five checks, with 27 of 30 mutants of all modules and
17 of 20 of control caught, and renewed the bench figures, which did not
move.

.. list-table:: Figures against r08
   :header-rows: 1

   * - figure
     - r08 (6984a70)
     - r13 (a7d9bcd)
   * - setup slack, worst mode and corner
     - +0.991 ns
     - +1.041 ns
   * - hold slack, worst mode and corner
     - +0.105 ns
     - +0.114 ns
   * - power in the workload (estimate: SRAMs typical only)
     - 217.3 mW
     - 215.1 mW
   * - synthesized cells
     - 74,991
     - 75,089
   * - wire length
     - 4.64 m
     - 4.83 m
   * - exceptions, excepted endpoints
     - 32, 3,558
     - 34, 2,094
   * - clk_smp latest insertion and skew at ss, extracted
     - not read on extracted parasitics
     - 3.434 ns, 0.331 ns
   * - worst port slack against the target insertion, extracted
     - not read on extracted parasitics
     - +0.152 ns (``obuf_*`` output hold at ff)

The clock report read 3.434, 2.174 and 1.804 ns as the latest insertion at
ss (targets 4.0, 4.5 and 5.0 ns) and skews of 0.331, 0.117 and 0.066 ns
(limits 0.6, 0.7 and 0.8 ns). The full report.json of the whole run was not
kept: the partial run that renewed the bench figures was first started into
the same folder and emptied it, so the figures by mode and corner of this
layout are given by the release run (r14), which rebuilt it.
