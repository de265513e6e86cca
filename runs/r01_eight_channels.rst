r01: first synthesis and placement at eight channels
====================================================

The RTL of commit a959680 (``CHANNELS`` = 8) was synthesized and placed twice,
once on an outline sized for 55% utilization and once on the 7 mm2 outline of
the size goal. It decided that eight channels don't fit, and the RTL went to
four channels in 33a1743.

Synthesis
---------

Synthesis gave 127,220 cells, 32,294 of them flops, and 4.007 mm2 with the
macros (the log lines are in tools/log_excerpts.rst). The cells take 1.446 mm2 and the nine macros 2.561 mm2. Swapping every flop
for its scan twin adds 6.26 um2 a flop (7.51 for ``dfstp``), 0.202 mm2 in all,
so the cells with scan come to 1.648 mm2. At 55% the core needs 7.65 mm2,
against the 1.29 mm2 of cells that a 7 mm2 die allows.

.. list-table:: Flops by clock domain
   :header-rows: 1

   * - clk_smp
     - clk_msg
     - pclk
   * - 23,907
     - 6,692
     - 1,695

Placement
---------

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - utilization after placement
     - clk_smp WNS (ns)
     - worst path
   * - r01a
     - 3,420 x 2,280 (7.80 mm2)
     - 57.1%
     - +0.172
     - ``u_ingest.in_epoch[7]`` to ``csb0`` of delay-line bank 0
   * - r01b
     - 3,240 x 2,160 (7.00 mm2)
     - 63.9%
     - -1.158
     - ``u_phase_eval.s3_t[7]`` to ``u_phase_eval.s4_phase_rows[31]``

Both reached detailed placement in under 90 s with 8 threads. The smaller die
placed the phase evaluator across the lane band and lost 1.3 ns on one
multiplier path, and repair inserted 1,004 buffers against 682. The lane
update path met at 7.71 ns of arrival (+1.09 ns) on r01a.

Not checked
-----------

Clocks were ideal and hold was not looked at. The 24 chains held up to 1,407
flops, well over the 1,000 that the plan names.
