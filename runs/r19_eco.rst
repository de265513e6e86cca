r19: the functional ECO on 1.1's routed database
================================================

The fix of RV2-5 (design review) is a functional ECO on release 1.1. The RTL
of 1.1 stays in rtl/, and eco/status_ends.patch adds twelve flops: one flop
in clk_smp or clk_msg for each group of crossing ends outside pclk, and a
two-stage pclk synchronizer for each, into STATUS bits 0 to 2. ``make eco``
synthesizes the patched copy, computes the patch against 1.1's routed netlist
and applies it to 1.1's routed database as a stage of its own (flow/eco.tcl),
then writes the final database, DEF, netlist, parasitics and GDS of the
variant ``eco``.

Patch
-----

scripts/eco_patch.py simulated both netlists on 4,096 shared random values and
gave the 39,368 endpoints whose cones differ in structure to a SAT solver.
Five registers change, the APB read data bits 0, 1 and 2 (STATUS) and 8 and 9
(the ID version), and twelve are new. The random values alone had found at
most two of the five, because a read of STATUS needs one address of 1,024, so
the solver decides every endpoint. The cones of the 17 registers were copied
from the patched synthesis back to the first routed nets proved equal (181
nets), which gave 130 gates, and the 126 gates of the old read cones were
swept. Every routed net that the patch reuses is proved equal by the solver.

.. code-block:: text

   endpoints compared: 53685 new, 53649 routed
   endpoints of different structure, compared by the solver: 39368
   changed endpoints: 5
   new registers: 12
   new cells: 130
   nets matched in the routed netlist: 181
   chain insertions: 8

The new flops take their scan twins and enter the chain of their domain after
the nearest routed flop whose output is a plain chain link, a synchronizer's
two stages together. Clock, reset and scan enable come from the nearest
routed register that shares the net in the patched synthesis, and each new
flop joins a different clock leaf, near its buffer and in its cluster.

Layout
------

The cells of 1.1 are locked while the new ones are legalized, and keep their
sizes during repair, which sees only the nets that the ECO touched. Repair
added 146 buffers for slew and load on the new long nets, with margins of 40%
(slew) and 20% (load), because the placement estimate read those nets about
25% short of the routed extraction. Global and detailed routing are
incremental, the wires of the 508 touched nets being destroyed first, and
antenna repair and fill follow. The stage takes about 4 minutes on 8 threads,
the final report and GDS another 40 s.

.. list-table:: Partial sign-off runs of the ECO while it was made
   :header-rows: 1

   * - run
     - change
     - result
   * - so_eco1
     - first ECO, hold repair only, every new flop on the leaf of its
       nearest sibling
     - electrical 13 of 28 (293 pins over at ss, worst 4.39 ns); clocks 27
       of 30 (286.48 ps at tt on a pclk leaf with six new flops); frozen
       fails on the 126 removed gates, which are then listed under except;
       equiv, antenna, crossings, placement, slack 72 of 72 and routing pass
   * - so_eco2
     - slew and load repair with the flow's 10% margin
     - electrical 16 of 28 (55 pins over at ss, worst 1.809 ns at a clock
       pin of a synchronizer placed 1 mm from its loads, a pclk leaf at
       234 fF against 198.7 fF)
   * - so_eco3
     - one new flop a leaf, synchronizer stages placed at their loads
     - electrical 25 of 28 (48 pins at ss, worst 0.919 ns on a new net);
       clocks 28 of 30 (155.83 ps at tt at a new clk_smp flop 107 um from
       its leaf buffer)
   * - so_eco4
     - repair margins 40% and 20% with the nets of 1.1 held, each new flop
       in the cluster of its leaf
     - electrical 28 of 28, clocks 30 of 30, slack 72 of 72; frozen 6 of 7,
       two input buffers moved by one site, because firm cells were not
       locked
   * - whole run on 1dd6079
     - firm cells locked as well
     - every check passed up to the faults but goals (nets_rerouted 836,
       at most 600); the crossing-row fault's clean run could not read 1.1's
       synthesized netlist; the run was stopped in the faults

Setup slack at ss in so_eco4 was +0.787 ns and hold +0.116 ns, as for 1.1.
The first estimate of rerouted nets, 600, counted the nets that the patch
creates. The sign-off count also holds the 420 nets of 1.1 that feed the
copied cones and the 126 nets of the removed gates (290 new, 420 changed, 126
removed), and the target was set to 900 with that reason in
signoff/dwo_eco.toml. A smaller patch would need the read multiplexer's old
cone kept and corrected at the register, which the cone copy does not find.

Not done here: a reduction of the copied cones, and a picture that marks the
ECO's cells.
