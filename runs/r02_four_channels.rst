r02: four channels, floorplan and placement
===========================================

The RTL of commit 6dd5f6f (``CHANNELS`` = 4) was synthesized, proved equal to
its RTL and taken through detailed placement on the floorplan of the
specification. Every floorplan and scan check passed, and all clocks met setup
at ss with ideal clocks.

Synthesis
---------

Synthesis gave 71,150 cells, 18,654 of them flops, and 3.386 mm2 with the
macros. The netlist was proved equal to the RTL, with the nine SRAMs compared
at their pins (tools/log_excerpts.rst has both results). The estimate's worst
path ran from ``u_ingest.cor_ready`` to its port, 0.21 ns short with an
estimated tree in front of the 6.35 ns budget. It met after placement.

.. list-table:: Flops and chains by clock domain
   :header-rows: 1

   * - domain
     - flops
     - chains
     - ports
     - flops a chain
   * - clk_smp
     - 13,063
     - 16
     - ``scan_in[15:0]``
     - 816
   * - clk_msg
     - 4,447
     - 6
     - ``scan_in[21:16]``
     - 741
   * - pclk
     - 1,144
     - 2
     - ``scan_in[23:22]``
     - 572

This split of the 24 chains gives the shortest longest chain. With 18,654
flops a chain holds about 780 flops, not the 1,000 of the plan.

Outline
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells from synthesis
     - 0.825 mm2
   * - scan (17,164 ``dfrtp``, 1,432 ``dfxtp`` at 6.26 um2, 58 ``dfstp`` at 7.51 um2)
     - 0.117 mm2
   * - nine macros of 683.1 by 416.54 um
     - 2.561 mm2
   * - core at 55%
     - 6.368 mm2, 3,091 by 2,060 um at aspect 1.5
   * - die chosen, with a 10 um margin
     - 3,120 by 2,080 um (6.49 mm2), core 3,100 by 2,060 um

The delay line's lower row stands 63.3 um above the core's south edge and its
upper row 121.7 um above the lower one, since both top edges sit 0.8 um above
a multiple of 6.9 um. The store row ends 4.5 um below the north edge for the
same reason.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 86,414 (1.039 mm2), utilization 56.4%
   * - global placement overflow
     - 0.0991
   * - repair
     - 152 slew and 17 capacitance faults, 337 buffers, 156 resized
   * - run time, floorplan to detailed placement
     - 44 s with 8 threads

.. list-table:: Setup at ss, placement parasitics, ideal clocks
   :header-rows: 1

   * - group
     - endpoints
     - WNS (ns)
     - TNS (ns)
   * - clk_smp
     - 26,483
     - +0.541
     - 0
   * - clk_msg
     - 8,987
     - +4.087
     - 0
   * - pclk
     - 2,310
     - +13.869
     - 0
   * - asynchronous (recovery)
     - 17,204
     - +1.645
     - 0

The worst clk_smp paths run from ``obuf_ready`` to ``u_span_out.next_lag``
(+0.54 ns under the 4.4 ns budget) and inside the lane rotators, from
``p2_cosine`` and ``p2_q`` to the ``p3`` product registers (+0.75 ns). The
lane update path, from ``g_lane[2].u_lane.p5_select[14]`` to
``g_lane[2].u_lane.accumulator_i[282]``, arrives at 7.56 ns and has +1.22 ns,
inside the 8 ns budget of cells. The worst hold figure, +0.41 ns from
``cor_i[6]``, is with ideal clocks and means little yet.

The picture (r02_place.png) shows the read registers and the replay logic in
the east half of the read channel, the lanes in the band between the delay line
and the store, and a second body of clk_smp logic east of the delay line.

Not checked
-----------

- No clock tree was built, so insertion delay, skew, hold and the port budgets
  against the mean arrival are open. The clock report runs but reads only the
  unbuffered nets before the tree.
- The early sign-off checks (constrained, sdc, exceptions, taps) passed on the
  placed DEF only with port entries that ``signoff/dwo.toml`` still lacks:
  ``scan_*`` at 40% in every mode, and ``cor_*``, ``obuf_*``, ``trk_*``,
  ``apb_*``, ``rst_*`` and ``presetn`` in shift.
- The work tree held later edits of the phase evaluator, replay engine and lane
  that are not in this run.
