r06: port hold at the target insertion, scan pairing, own checks
=================================================================

The layout was rebuilt from synthesis at commit 95129a9, with two changes to
the flow: the scan stitch script pairs the first stages of the pointer
synchronizers with their second stages (commit 32f333a), and hold repair after
the tree sees the outputs against the chip's clock at the target insertion
(commit 95129a9). The run took 8 minutes on 8 threads to the routed DEF.

Scan pairing
------------

The scan shift simulation (runs/scan_shift.rst) traced the chains of the
previous layout and found ten synchronizer first stages that were followed by
a flop other than their own second stage::

  error: chain 16: synchronizer first stage u_pred_fifo.rd_pointer_sync.first[3]$_DFF_PN0_ is followed by u_pred_fifo.rd_pointer_sync.first[2]$_DFF_PN0_, which is not its second stage

The stitch script found first stages by name, and the database keeps the
brackets of the pointer bits escaped (``first\[3\]``), so the 16 bits of the
four pointer synchronizers were stitched as lone flops. The script now matches
the name with the escapes removed. In r06 all 41 first stages are chained into
their own second stage, and the trace passes.

Port hold at the target insertion
---------------------------------

``scripts/target_timing.tcl`` times the ports against the chip's clock at the
target insertion. With the targets scaled to the fast corner by the tree's own
ratio (specification, Floorplan and clocking), the previous layout still failed
output hold on ``apb_*``::

  ports  corner  setup in  setup out  hold in  hold out
  apb    slow    11.337    25.128     3.562    -2.001
  apb    fast    18.798    24.609     1.409    -0.943

The pclk tree reaches its registers at 2.14 ns against a target of 5.0 ns, and
``apb_prdata`` leaves its flop through a buffer or two. The post-tree hook now
gives each output group a negative minimum output delay of the gap at the fast
corner (0.26, 0.84 and 1.33 ns for clk_smp, clk_msg and pclk at the tree
stage), and hold repair inserted 198 buffers. Sign-off reads the constraints
under ``constraints/``, where the budget stays 0 ns from the mean arrival.

.. list-table:: Worst port slack with the chip's clock at the target insertion (ns)
   :header-rows: 1

   * - ports
     - corner
     - setup in
     - setup out
     - hold in
     - hold out, before
     - hold out, r06
   * - ``cor_*``
     - slow / fast
     - +0.803 / +2.284
     - +1.423 / +2.725
     - +0.943 / +0.339
     - +1.061 / +0.357
     - +1.400 / +0.475
   * - ``obuf_*``
     - slow / fast
     - +1.265 / +3.715
     - +2.804 / +4.389
     - +1.281 / +0.506
     - +0.993 / +0.320
     - +1.075 / +0.356
   * - ``trk_*``
     - slow / fast
     - +4.910 / +9.067
     - +8.641 / +10.929
     - +3.024 / +1.167
     - +0.864 / +0.273
     - +2.809 / +0.950
   * - ``apb_*``
     - slow / fast
     - +11.337 / +18.798
     - +18.787 / +22.454
     - +3.562 / +1.409
     - -2.001 / -0.943
     - +3.574 / +1.000

The "before" column is the layout of the same commit without the post-tree
change. Every port group now meets setup and hold at both corners.

Clock trees
-----------

The clock script read skew as the late maximum less the early minimum over
all registers, which counts the 5% derates on the whole insertion and gave
0.620 ns for clk_smp. It now reads each register's arrival midway between
early and late, as sign-off's mean-arrival helper does, and lists the derated
range beside it. It exits 1 when a clock is over a limit, and it does so on
the placed DEF, which has no tree.

.. list-table:: Insertion and skew at the registers, r06 (ns)
   :header-rows: 1

   * - clock
     - registers
     - slow min / max
     - slow skew
     - fast min / max
     - derated range, slow
     - target / skew limit
   * - clk_smp
     - 12,588
     - 3.622 / 3.867
     - 0.245
     - 1.449 / 1.571
     - 3.441 to 4.060
     - 4.0 / 0.6
   * - clk_msg
     - 4,439
     - 2.841 / 2.911
     - 0.071
     - 1.201 / 1.240
     - 2.699 to 3.057
     - 4.5 / 0.7
   * - pclk
     - 1,128
     - 2.124 / 2.148
     - 0.024
     - 0.902 / 0.919
     - 2.018 to 2.256
     - 5.0 / 0.8

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flow results (``scripts/flow_results.py``)
     - router DRC 0, unrouted 0, unconstrained 0, setup +0.462 ns, hold +0.141 ns
   * - sign-off ``--only slack,electrical``
     - PASS, setup +0.991 ns, hold +0.105 ns (r05: +1.114 and +0.142), 28 of
       28 electrical items
   * - equivalence, synthesized and routed netlist
     - both equivalent, 34 s
   * - crossing list (``make crossings``, synthesized and routed)
     - CROSSINGS MATCH
   * - scan shift simulation (``make scan-sim``)
     - SCAN PASS, 24 chains, 19,675 bits compared
   * - clock script
     - every clock within its limits
   * - hand-off views (``make handoff``)
     - written in 42 s

The whole sign-off command was not run on this layout; r07 does that. DRC,
LVS and IR drop of r06 are therefore not yet known. The synthesized netlist
has 75,000 cells, as before, and the layout's 142,557 standard cells (without
fill and taps) include the 198 new hold buffers.
