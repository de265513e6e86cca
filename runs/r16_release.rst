r16: release run of 0b4e749 (release 1.1)
=========================================

A fresh clone of 0b4e749 beside the project's locked limits, with an empty
``build`` folder, was taken through ``make signoff``, then ``signoff run
signoff/dwo.toml --release`` and then ``make handoff``. 0b4e749 holds the RTL
of ce6852a, which fixes the two crossing faults of release 1.0
(runs/r15_crossing_faults.rst), and the figures that r15 recorded.

``make signoff`` took 53 minutes. It rebuilt the layout of r15 exactly (flow
setup +0.209 ns, hold +0.110 ns, router DRC 0), and the sign-off command and
every own check passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2388 s
   PASS  faults       6 of 6 items passed, 245 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dwo: 31 passed; not applicable: frozen, rebuilt, levels
   all clocks within their insertion and skew limits
   PASS port timing against the target insertion, every slack positive
   PASS flow results: router DRC 0, unrouted 0, unconstrained 0, setup WNS 0.209 ns, hold WNS 0.110 ns
   own checks: 0 failed

The slack by mode and corner is that of r15 (runs/r15_crossing_faults.rst):
setup +0.787 ns at ss in ``func``, hold +0.116 ns at ff. Power 216.0 mW and
static IR drop 0.579% (10.4 mV) are estimates, since the SRAMs have a typical
view only. Coverage 98.5% of lines and 96.4% of branches, mutants 86.7% of all
modules (26 of 30) and 85% of control (17 of 20), 75,524 synthesized cells,
92,900 placed, 57.7% of the core.

.. list-table:: Clocks at the registers, extracted (own clock script)
   :header-rows: 1

   * - clock
     - registers
     - ss, min to max
     - skew at ss
     - ff, min to max
   * - clk_smp
     - 12,650
     - 3.131 to 3.378
     - 0.247
     - 1.263 to 1.367
   * - clk_msg
     - 4,498
     - 2.195 to 2.325
     - 0.130
     - 0.927 to 1.005
   * - pclk
     - 1,181
     - 1.752 to 1.804
     - 0.053
     - 0.750 to 0.778

.. list-table:: Worst port slack against the target insertion (ns)
   :header-rows: 1

   * - ports
     - corner
     - setup in
     - setup out
     - hold in
     - hold out
   * - cor
     - ss / ff
     - 0.636 / 2.210
     - 1.841 / 2.915
     - 1.274 / 0.476
     - 1.009 / 0.288
   * - obuf
     - ss / ff
     - 1.046 / 3.569
     - 2.788 / 4.496
     - 2.420 / 0.899
     - 0.689 / 0.199
   * - trk
     - ss / ff
     - 4.295 / 8.854
     - 9.596 / 11.304
     - 3.508 / 1.415
     - 1.900 / 0.624
   * - apb
     - ss / ff
     - 10.435 / 18.648
     - 19.179 / 22.569
     - 3.970 / 1.591
     - 3.290 / 0.845

``signoff run signoff/dwo.toml --release`` then applied the release bars on
the same build, in 49 minutes, with the two release-only faults among the
eight:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2596 s
   PASS  faults       8 of 8 items passed, 343 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dwo: 31 passed; not applicable: frozen, rebuilt, levels

0b4e749 is tagged ``v1.1``. ``make handoff`` was then run in the same clone
(exit 0, 59 s) and wrote every view. Their read-back is in runs/readback.rst.

CI (``.ci/run`` in a clean clone of de8781f with an empty HOME, which differs
from 0b4e749 only in the model, documents and runs/signoff.csv) passed all 16
steps in 36.9 minutes.
