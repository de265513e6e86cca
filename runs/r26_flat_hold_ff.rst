r26: flat hold at the fast corner, the block's constraints against the written ones
===================================================================================

``make flat-timing`` was run at e7370cc on 4 threads (``THREADS=4``) with the
hand-off views of release 1.2 (``dwo.v``, ``dwo.spef`` and ``dwo_func.sdc``,
copied into the build folder). It repeats the earlier result. At ff the worst
hold slack is +0.099 ns with ``constraints/func.sdc`` and +0.116 ns with the
written ``dwo_func.sdc``, and at ss both give +0.443 ns. Each case was then
read again in a session of its own that reports the full worst paths, the
reference registers and their arrival, and writes the constraints back out.

Worst hold paths at ff
----------------------

Both sets put the worst hold path on the same input, ``cor_lag[2]`` into
``u_ingest.in_lag[2]$_DFF_PP0_/D`` (clk_smp). The data path from the port
(0.231 ns), the capture clock, the uncertainty and the hold time are the same
in both. Only the launch differs, which is the early arrival at the reference
register of the input delay.

.. list-table:: Worst hold path at ff (ns, r26)
   :header-rows: 1

   * - item
     - block's constraints
     - written constraints
   * - reference register (clk_smp)
     - ``u_span_out.obuf_i[12]$_DFFE_PP0P_/CLK``
     - ``u_span_out.hold_q[14]$_DFFE_PP0P_/CLK``
   * - launch at the reference, early
     - 1.2551
     - 1.2725
   * - minimum input delay
     - 0.0
     - 0.0
   * - data arrival
     - 1.4863
     - 1.5036
   * - capture clock at ``in_lag[2]``
     - 1.3934
     - 1.3934
   * - hold uncertainty
     - 0.050
     - 0.050
   * - library hold time
     - -0.0561
     - -0.0561
   * - slack
     - +0.0991
     - +0.1164

Neither path has a source latency or a reconvergence credit, and both
derate early delays by 0.95 and late delays by 1.05.

The clk_msg group moves further but stays above clk_smp. Its worst path is
``scan_in[21]`` into the ``SCD`` pin of ``u_msg_store.word_valid[1418]``, at
+0.133 ns with the block's constraints and +0.176 ns with the written ones.

Cause
-----

Both sets were written back out by the timer and compared command by
command. They hold the same 821 commands, and the only difference is the
``-reference_pin`` of the 521 port delays, one register per clock. The clock
uncertainty, the derates (0.95 and 1.05 on cell and net delays, 0.90 and 1.10
on the SRAM), the driving cells, the loads, the case analysis and the
exceptions are identical.

The block's constraints name no register. ``at_mean_arrival`` picks the
register nearest the clock's mean arrival in the session that reads them, at
the moment they are read. ``scripts/flat_timing.tcl`` reads the SDC before
the SPEF, so the pick is made on the netlist without any wire. At ff the
clk_smp mean is then 0.772 ns, and ``obuf_i[12]`` lies on it. Once the
parasitics are read, that register arrives 13 ps before the extracted mean.

The written constraints carry the registers that were picked when they were
written, in the router's session at ss on the routed database. That session
reads no parasitics either. At ss the flat run picks the same three
registers, and the two sets agree for that reason only. With the hand-off
parasitics, ``hold_q[14]`` arrives 65 ps after the mean at ss and 5 ps after
it at ff.

.. list-table:: Reference registers of clk_smp, midway between early and late, hand-off parasitics (ns, r26)
   :header-rows: 1

   * - register
     - picked by
     - ff
     - ss
   * - mean of the clk_smp registers
     -
     - 1.3342
     - 3.2701
   * - ``u_span_out.obuf_i[12]``
     - block's constraints read before the parasitics, ff
     - 1.3212
     - not read
   * - ``u_span_out.hold_q[14]``
     - written constraints, and block's constraints read before the
       parasitics at ss
     - 1.3394
     - 3.3354
   * - ``g_lane[3].u_lane.p5_select[89]``
     - block's constraints read after the parasitics, ff
     - 1.3342
     - not read
   * - ``g_lane[0].u_lane.accumulator_q[442]``
     - block's constraints read after the parasitics, ss
     - not read
     - 3.2701

For clk_msg the pick made before the parasitics
(``u_pred_fifo.rd_pointer_sync.middle[0]``) arrives at 0.9429 ns at ff
against a mean of 0.9825 ns, and the written register
(``g_channel[3].u_decoder.check_bits[16]``) at 0.9888 ns. For pclk the
figures are 0.7691 and 0.7623 ns against a mean of 0.7735 ns.

The specification (Floorplan and clocking) counts every port delay from the
clock's mean arrival at the port registers, and sign-off keeps that rule.
The target insertion is used only by the second timing run and by the layout
flow, so neither set should count from it, and neither does. The block's
constraints state the rule, but follow it only when the extracted parasitics
are loaded before they are read. The written constraints fix one register per
clock, so they can sit at the mean at one corner at most. Both sets hold
the limits' hold uncertainty of 0.050 ns and derate by 5%.

What sign-off checks
--------------------

The sign-off script of the func mode at ff reads the routed database and the
parasitics of its own ff extraction, then sources ``constraints/func.sdc``,
then reads the parasitics again. It therefore picks the register nearest the
extracted mean at the corner that it times, which is
``g_lane[3].u_lane.in_epoch[13]`` at 1.342 ns against its mean of 1.3420 ns. That is the method of the block's
constraints read after the parasitics. Its worst hold, +0.116 ns on the same
``cor_lag[2]`` path, equals that of the written set by coincidence. On the
hand-off parasitics the same method gives +0.111 ns.

Fix tried
---------

A copy of ``scripts/flat_timing.tcl`` with the SPEF read before the SDC and
again after it, as the sign-off script does, was run at both corners. The
same copy without the second read gave the same figures for the block's
constraints. A trial set of written constraints was also made with a copy
of ``flow/handoff_sdc.tcl`` that reads the flow's SPEF first. It names
``g_lane[0].u_lane.p5_select[102]``, ``g_channel[0].u_predictor.cache_valid``
and ``u_smp_stat_mirror.dst_data[7]``, and was timed with the script as it
stands, since its registers are fixed.

.. list-table:: Flat timing of the hand-off views (ns, r26, sign-off from its own record)
   :header-rows: 1

   * - script
     - constraints
     - hold ff / ss
     - setup ff / ss
     - reset bound ff / ss
   * - as it stands
     - block's
     - +0.099 / +0.443
     - +2.370 / +0.968
     - +5.372 / +1.391
   * - as it stands
     - written, release 1.2
     - +0.116 / +0.443
     - +2.390 / +0.968
     - +5.353 / +1.391
   * - parasitics first
     - block's
     - +0.111 / +0.381
     - +2.384 / +0.968
     - +5.359 / +1.459
   * - parasitics first
     - written, release 1.2
     - +0.116 / +0.443
     - +2.390 / +0.968
     - +5.353 / +1.391
   * - as it stands
     - written with the registers picked from extraction at ss (trial)
     - +0.129 / +0.381
     - +2.404 / +0.968
     - +5.339 / +1.459
   * - sign-off, own extraction per corner
     - block's
     - +0.116 / +0.402
     - +2.397 / +0.787
     - not read

With the parasitics first, the block's constraints count from the extracted
mean at each corner, and both corners pass. The worst ss hold falls from
+0.443 to +0.381 ns on the same ``cor_lag[2]`` path, so the agreement at ss
had hidden 62 ps of optimism in input hold. The reset bound at ss rises from
+1.391 to +1.459 ns, because the reset ports count from the same reference.

The written constraints of release 1.2 are optimistic on input hold by 5 ps
at ff and 62 ps at ss against the mean on the hand-off parasitics. Picking
their registers from extraction at ss makes ss exact but leaves ff 18 ps
optimistic. Only a set written for each corner would be exact at both, and
that was not tried.

What should change
------------------

``scripts/flat_timing.tcl`` should read the parasitics before the
constraints and again after them. The flat figures of the integration notes
(+0.44 ns hold and +1.39 ns on the reset bound at ss, +5.372 ns on the reset
bound at ff) then become those of the third row. The notes should also state
the offset of the written constraints' registers from the mean for the chip.
The released views stay as they are, and a change to the hand-off script
belongs to the next hand-off.

Not checked
-----------

``scripts/timing_report.tcl``, ``scripts/target_timing.tcl``,
``scripts/clock_report.tcl`` and ``flow/handoff.tcl`` also read the SDC
before the parasitics. Whether their figures move was not checked. The
reference registers at ss with the block's constraints read before the
parasitics were not timed at ff, and the sign-off extraction was not compared
with the hand-off SPEF. Every flat run warns 293 times about the antenna
diodes that the SPEF names and the netlist lacks, as the integration notes
describe. The block's constraints also give three warnings that the clock
pairs have no common period, which the written ones do not give. They were
not looked into.
