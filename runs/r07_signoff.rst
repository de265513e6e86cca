r07: make signoff from a clean checkout
=======================================

``make signoff`` was run in a fresh clone of commit 125b6dd, with an empty
``build`` folder. It synthesized the RTL, ran the layout flow to the GDS, ran
the whole sign-off command and then every own check. It took 40 minutes on
this machine (200 minutes of CPU), of which the sign-off command took 34,
most of it DRC. The layout is the same as r06, cell for cell: the flow gave
the same setup and hold figures (+0.462 and +0.141 ns in its own report).

The verdict is SIGNOFF OPEN: 28 checks passed, and mutants is open on the
pending list, as in r05. The block is not signed off.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  slack        72 of 72 items passed, 470 s
   PASS  gatesim      20 of 20 items passed, 511 s
   PASS  clocks       30 of 30 items passed, 698 s
   OPEN  mutants      1 of 2 items passed, 747 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   PASS  ir           2 of 2 items passed, 777 s
   PASS  rtl          7 of 7 items passed, 1136 s
   PASS  lvs          10 of 10 items passed, 1187 s
   PASS  drc          3 of 3 items passed, 2005 s
   SIGNOFF OPEN dwo (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table:: Sign-off figures, r05 and r07
   :header-rows: 1

   * - figure
     - r05 (7092e19)
     - r07 (125b6dd)
   * - setup slack, every mode and corner
     - +1.114 ns
     - +0.991 ns
   * - hold slack, every mode and corner
     - +0.142 ns
     - +0.105 ns
   * - static IR drop, VDD and VSS
     - 0.56%
     - 0.575%, 0.574% (10.3 mV at ``u_delay_line.g_macro[5]``)
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - port register skew at ss, clk_smp / clk_msg / pclk
     -
     - 0.142 / 0.038 / 0.016 ns
   * - power
     -
     - 212.45 mW
   * - mutants, all and control
     - 22 of 30, 17 of 20
     - 22 of 30, 17 of 20

Setup and hold slack are a little smaller than in r05, on a layout that
changed with the scan pairing and the 198 hold buffers of r06. Both stay
positive in every mode and corner.

Own checks
----------

The own checks ran after the command. Seven passed: the four-state check, the
crossing list on the routed netlist, the scan shift simulation, the
equivalence of the synthesized and routed netlists, the clock script, the
port timing against the target insertion and the flow's results. The
floorplan check failed on the routed DEF::

   FAIL  chain 14 (clk_smp): 0 flops, 0 of another domain, ends at
   FAIL  chain 15 (clk_smp): 0 flops, 0 of another domain, ends at
   FAIL  16565 of 18137 scan flops on chains

The check followed chains through buffers and inverters of a few kinds only,
and hold repair had put ``clkdlybuf4s`` cells on ``scan_in[14]`` and
``scan_in[15]``. CI runs the check on the placed DEF, which has no hold
buffers, so this had not shown. Commit 6c90341 lets the check pass every
buffer and inverter kind of the kit. ``make own-checks`` in the same clone at
6c90341 then passed all eight checks (``own checks: 0 failed``), with 18,137
of 18,137 scan flops on chains.

Not run
-------

The release bars (``--release``) were not applied, and this run wrote no row
to runs/signoff.csv (``make signoff`` does not record).
