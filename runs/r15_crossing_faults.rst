r15: two crossing faults found by the model, fixed, and the layout recorded
==========================================================================

The crossing model of release 1.0 held one stage fewer than the RTL on each
side: its monitor took ``first`` into ``partner_reset_seen`` directly and its
pointer and toggle synchronizers had two stages. With ``middle`` and the third
synchronizer stage added (46e97e0), the model failed twice on the RTL of
release 1.0 (fd0a244). Both failures are review findings RV2-12 and RV2-13 and
are described with their traces in the protocol models (Echo block, Held
word).

``crossing`` lost a word. After a clk_msg reset that ends while clk_smp is
stopped, the one-flop echo block clears on the first clk_smp edge, and
``partner_reset_seen`` rises only on the second, on which the clk_smp end
answered a request from before the reset. The clk_msg end then ran while the
clk_smp end held and waited for a request that never came. The bench's new
``echo_block`` run showed the same in RTL simulation on the monitor of
release 1.0::

  849977629 ERROR span ch1 epoch 28643 lag 0 status 00010: sums -321 -710 match no outcome (1 outcomes, 0 match the sums alone, first expects 321 710)

``crossing_mirror`` and ``crossing_status`` captured a cleared held word: a
destination stopped with a load's toggle in its synchronizer took the held
word on its first edge after the stop, before its monitor held it, while the
source's reset had cleared it::

  Assertion failed: crossing_mirror.m:799.3-59: held word captured as it changes

Fixes (ce6852a): the monitor has a third flop set by the partner's port,
``echo_block_first``, taken through ``echo_block_late``, which blocks the echo
on the second edge, and the mirror's held word is no longer cleared by the
source's reset. A first attempt fed ``echo_block`` itself into the second flop.
The sign-off crossings check failed it, because a first stage must feed one
flop only::

  fail reset/presetn: presetn to u_msg_cfg_mirror.dst_link.monitor.echo_block: stage 1 of 2 (u_msg_cfg_mirror.dst_link.monitor.echo_block) must feed one flip-flop of its own clock and nothing else, and feeds u_msg_cfg_mirror.dst_link.echo, u_msg_cfg_mirror.dst_link.monitor.echo_block_late

A second attempt chained two flops both set by the port, and the crossing list
failed it, because the second is no first stage (``the flop is not a first
stage that a reset of another domain reaches``). The fix as committed passes
both, and the partner-reset table of the specification lists the new first
stages.

With the fixes every crossing run of the model passes, and three runs that must
fail keep the faults (``crossing_single_echo_block``, ``crossing_held_cleared``,
``crossing_no_echo_block``). The crossing assertions no longer require a
mirror's held word to be zero after the release edge.

Layout and record
-----------------

The flow rebuilt the block from the new netlist in about three minutes (router
DRC 0, flow setup +0.209 ns, hold +0.110 ns). The whole sign-off run with
``--record``, in the project's own build of de8781f (RTL of ce6852a), passed,
and its figures were committed as runs/signoff.csv (0b4e749). It took 62
minutes, 55 of them in DRC while CI ran beside it::

  PASS  slack        72 of 72 items passed, 1017 s
  PASS  crossings    9 of 9 items passed, 387 s
  PASS  mutants      2 of 2 items passed, 1217 s
  PASS  drc          3 of 3 items passed, 3329 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dwo: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table:: Before (r13, a7d9bcd) and after (r15)
   :header-rows: 1

   * - figure
     - r13
     - r15
   * - setup slack, func ss (ns)
     - +1.041
     - +0.787
   * - hold slack, func ff (ns)
     - +0.114
     - +0.116
   * - synthesized cells
     - 75,089
     - 75,524
   * - registers
     - 18,287
     - 18,311
   * - excepted endpoints
     - 2,094
     - 2,170
   * - power (mW, estimate)
     - 215.1
     - 216.0
   * - static IR drop (estimate)
     - 0.574%
     - 0.579%
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20

.. list-table:: Slack by mode and corner in r15 (ns)
   :header-rows: 1

   * - mode
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
   * - func
     - +0.787
     - +1.993
     - +2.397
     - +0.402
     - +0.193
     - +0.116
   * - idle
     - +2.258
     - +4.782
     - +5.843
     - +0.654
     - +0.284
     - +0.148
   * - shift
     - +13.409
     - +17.496
     - +18.112
     - +0.402
     - +0.193
     - +0.116

The worst setup path at ss is now a lane's clock-gate enable
(``g_lane[1].u_lane.p5_write[9]`` to ``g_lane[1].u_clock_gate.gate/GATE``).
Synthesis mapped the whole netlist afresh for the 24 added flops, and its own
estimate of the worst slack fell from 0.56 to 0.30 ns. The placed cells are
92,900 at 57.7% of the core.

The mutation draw changed with the netlist. A new survivor is
``u_smp_cfg_mirror.src_link.monitor.echo_block_late`` stuck at 0. The only run
that exercises an echo block on its second edge is ``echo_block``, which is
outside the sign-off list and reaches the clk_smp ends of the FIFOs, not the
pclk end of a mirror. A run that stops pclk with the clk_smp end's request in
its synchronizer is the better test that this mutant needs, and it is not
written yet (the test plan, Mutation check).
