r05: second whole sign-off run, recorded
========================================

``signoff run signoff/dwo.toml --record`` was run whole on the same routed
block as r04, with the ``[[allow]]`` and ``[[crossing]]`` entries that r04
called for and the testbench of commit 7092e19 (nine runs). It took 33
minutes and wrote runs/signoff.csv.

The verdict is SIGNOFF OPEN: 28 checks passed, and mutants is open on the
pending list. Nothing else failed. The block is not signed off.

.. list-table:: Before and after
   :header-rows: 1

   * - check
     - r04
     - r05
   * - structure
     - 4 of 6 (``apb_pready``, ``apb_paddr[1:0]``)
     - 7 of 7
   * - crossings
     - 2 of 4 (707 unlisted in func, 103 in idle)
     - 8 of 8
   * - record
     - error, no row
     - written
   * - gatesim
     - 16 of 16
     - 20 of 20
   * - mutants
     - open, 19 of 30
     - open, 19 to 20 of 30

Every figure of r04 (slack, IR drop, DRC, LVS, power, coverage) is unchanged,
since the layout and RTL are the same. The bench gained a tenth run after
this record (commit of the mutant tests), which changes no recorded figure of
the workload run.
