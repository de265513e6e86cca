Scan shift simulation
=====================

The routed block carries 18,137 scan flops on 24 chains, stitched by location
after the first global placement. Chains 0 to 15 are clocked by ``clk_smp``,
16 to 21 by ``clk_msg`` and 22 and 23 by ``pclk``. This check traces every
chain in the routed netlist and then shifts data through all of them in the
simulator at gate level.

Method
------

``scripts/scan_chains.py`` reads the netlist and follows each chain from
``scan_in[i]`` through SCD and Q to ``scan_out[i]``, through buffers and
inverters. It traces each flop's clock back to a port and each SCE to
``scan_en``. It fails if a chain is broken, forks, loops, mixes clock domains,
ends on a synchronizer first stage or has a first stage that is not followed
by its own second stage, or if some scan flop is on no chain. It writes the
lengths, clocks and polarity of the chains as ``build/scan/scan_chains.svh``
for the testbench.

``tests/scan/dwo_scan_tb.sv`` holds ``test_mode``, ``scan_en`` and the three
resets high and every functional input low, and runs all three clocks at
40 ns with phases of 3, 11 and 29 ns. Each domain shifts 2L + 64 bits, where L
is its longest chain, from one xorshift generator a chain. Inputs change and
outputs are sampled at the falling edge. Every output bit after the chain has
filled is compared with the input delayed by exactly the traced length, and a
mismatch or an unknown is an error. The result is SCAN PASS only if every chain
compared its whole window without error.

The cell models run in their functional form with a flop clock-to-output delay
of 1 ns and no delay in any other cell, so that a clock that arrives late
through the tree or a clock gate can't race the scan data. The SRAM macro runs
on its own model. The
commands are ``make scan-sim`` (``NETLIST_FINAL=...`` selects another netlist)
and ``make scan-sim-bad``. Both use four threads.

Results
-------

The first run used the routed netlist of commit 979b28e. Every chain shifted
correctly, but the trace failed with ten errors of this kind::

  error: chain 16: synchronizer first stage u_pred_fifo.rd_pointer_sync.first[3]$_DFF_PN0_ is followed by u_pred_fifo.rd_pointer_sync.first[2]$_DFF_PN0_, which is not its second stage
  error: chain 16: synchronizer first stage u_pred_fifo.rd_pointer_sync.first[0]$_DFF_PN0_ is followed by u_rst_msg_sync.first$_DFF_PN0_, which is not its second stage

The 16 first stages of the four pointer synchronizers (``rd_pointer_sync``
and ``wr_pointer_sync`` of ``u_conf_fifo`` and ``u_pred_fifo``) had been
stitched as lone flops, because the database keeps the brackets of their names
escaped (``first\[0\]``) and the stitch script's patterns did not match them.
Ten of the 16 ended up beside a flop other than their second stage, so their Q
also drove an unrelated scan input. The stitch script now matches the name
with the escapes removed (commit 32f333a).

On the layout of r06 (commit 95129a9) the trace and the simulation both pass.

.. list-table:: Chains of r06, seed 1
   :header-rows: 1

   * - chains
     - clock
     - length
     - compared bits a chain
     - mismatches
   * - 0 to 15
     - ``clk_smp``
     - 786
     - 850
     - 0
   * - 16, 17, 18, 20, 21
     - ``clk_msg``
     - 739
     - 803
     - 0
   * - 19
     - ``clk_msg``
     - 738
     - 804
     - 0
   * - 22, 23
     - ``pclk``
     - 564
     - 628
     - 0

The traced lengths equal those that the flow printed when it stitched the
chains, and their sum equals the number of scan flops (18,137). Every one of
the 41 synchronizer first stages is followed by its own second stage. No chain
inverts its data. The simulation compared 19,675 bits and printed SCAN PASS,
with no unknown in any window. The simulation covers 65.4 us, and
``make scan-sim`` takes about 5 s of wall time, of which the trace takes about
3 s and the simulator 1.2 s (0.34 GB).

Bad inputs
----------

``make scan-sim-bad`` runs ``tests/scan/bad_inputs.py``, which writes faulty
copies into ``build/scan/bad``, and passes only if every one is rejected.

.. list-table::
   :header-rows: 1

   * - input
     - change
     - result
   * - ``swap.v``
     - SCD of ``g_lane[0].u_lane.request_epoch[11]`` and
       ``g_lane[1].u_lane.accumulator_q[65]`` exchanged
     - trace fails: ``chain 7: ends at g_lane[1].u_lane.accumulator_i[365]$_DFFE_PP0P_
       (flop 775), which drives scan_out[15]``, and the same for chain 15
   * - ``cut.v``
     - SCD of ``u_msg_store.word_valid[1107]`` on an undriven wire
     - trace fails: ``comes from undriven scan_cut``, ``chain 17: broken after
       u_msg_store.word_valid[82]$_DFFE_PP0P_ (flop 600)`` and 139 flops on
       no chain
   * - ``tie.v``
     - SCD of ``g_lane[2].u_lane.p5_select[125]`` tied to ``1'b0``
     - trace fails (``comes from constant 1'b0``, chain 10 broken after flop
       521, 265 flops on no chain). Simulated with the include of the good
       netlist, chain 10 has 402 mismatches in 850 bits, SCAN FAIL
   * - ``length/scan_chains.svh``
     - chain 19 given 739 flops in place of 738
     - chain 19 has 406 mismatches in 803 bits, the first ``scan_out bit 0 is
       1, expected 0``, SCAN FAIL

A loop of two flops off every chain and a chain that mixes ``clk_smp`` with
``clk_msg`` flops were also made by hand once, and the trace rejected both.

Not checked
-----------

Only shifting was simulated. Capture (``scan_en`` low in test mode), the
reset path in test mode with a reset asserted, and the block with
``test_mode`` low were not run. The simulation has no real delays, so it says
nothing about setup or hold on the scan paths, skew between domains or the
shift timing of the shift constraints. The clock gates were seen only to pass
the clock while ``scan_en`` is high.
