r10 to r12: layouts of the crossing change
==========================================

These runs took the RTL in which a partner's reset clears a crossing end
only on the end's own edge (Reset of a crossing) through synthesis and the
layout flow to the GDS, and judged each layout with the own checks and with
partial sign-off runs (``signoff run --only``, each into a folder of its
own). Each layout took 2 to 4 minutes from synthesis to the GDS on eight
threads.

r10: the RTL of 6e62591
-----------------------

The flow met setup by 0.528 ns and hold by 0.136 ns, with router DRC 0.
``make own-checks`` passed all nine checks. The partial sign-off run of the
logic, timing and layout groups failed two checks:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
         fail reset/presetn: presetn to u_msg_cfg_mirror.dst_link.monitor.echo_block: logic between
         stage 1 (u_msg_cfg_mirror.dst_link.monitor.echo_block) and u_msg_cfg_mirror.dst_link.echo
         takes u_msg_cfg_mirror.dst_link.pending, u_msg_cfg_mirror.dst_link.req_sync.q (a clear or
         an enable goes under gated_by) ... and 9 more
   FAIL  electrical   25 of 28 items passed
         fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer4858/A 0.7521 ns (at most 0.75)

The echo block reaches the echo flop through the AND with the end's own
``pending`` and synchronized partner request, which are its enables, so the
reset crossing of the sign-off configuration now names them under
``gated_by``, and the crossings check passed 9 of 9 on the same netlist. The
slew was one net of the phase evaluator, which the flow's estimate had put
under the limit. Repair now aims 10% under it (``SLEW_MARGIN``).

The port check, read again with the routed parasitics in place of placement
estimates, failed this layout. The estimates had put the clk_smp tree
0.46 ns later than extraction, and the script had only printed its slacks.

.. code-block:: text

   ports  corner  setup in  setup out  hold in  hold out
   cor    slow    -0.228    1.965      1.608    0.931
   scan   slow    -         13.296     -        -0.435
   scan   fast    -         14.182     -        -0.270
   FAIL port timing against the target insertion: 3 negative or missing

Hold repair had put a 1.2 ns delay cell on ``cor_i[3]``, whose budget from
the chip's clock at 4.0 ns the flow did not see, and the scan outputs of the
clk_msg and pclk chains were not among the outputs held past the mean
arrival. The script now reads the SPEF of a routed stage and exits 1 on a
negative or missing slack.

r11: 661ad3c
------------

With the slew margin the electrical and slack checks passed (28 of 28 and
72 of 72). Setup was +0.579 ns and hold +0.140 ns in the flow.
``make signoff`` from a clean clone of this commit passed 28 checks and
failed only ``record``, since the figures had moved from r08 (setup +0.392
ns against +0.991, 34 exceptions against 32). Mutants were caught as in r08,
with survivors 1, 2, 3 and 16 of all modules and 93, 104 and 107 of control.

r12: the review findings and the port fixes
-------------------------------------------

The review of the settled detail (Design review, RV2-4 to RV2-11) added the
monitor's middle stage and three-stage pointer and toggle synchronizers
(2dcdd74). The flow now raises each input's maximum delay by the gap
between the target insertion and the tree's mean arrival, after the tree
and again after global routing, and holds ``scan_out`` past the mean arrival
with the other outputs (d369976). Three more runs followed, each fixed at its
cause:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cause and fix
   * - r12a
     - flow setup -0.28 ns on ``rst_msg_n`` to a pclk monitor's ``SET_B``
       (8.28 ns against 8.0)
     - the route of 20 buffers grew after detailed routing; repair aims the
       reset routes to the monitors at 7.5 ns (d369976)
   * - r12b
     - crossings: ``rst_smp_n to u_conf_fifo.rd_binary[0]: stage 1 of 2
       ... must feed one flip-flop``; electrical: ``4 ports meet logic with
       no buffer or pad between: trk_epoch[0], trk_epoch[13], ...``
     - synthesis merged the test-mode term of ``state_clear`` so that case
       analysis no longer cut the raw port, so the clear now comes from the
       chain alone (2b79908); the setup repair after global routing had
       removed input buffers, and now leaves them (a7d9bcd)
   * - r12c
     - crossings 9 of 9, structure 7 of 7, electrical 28 of 28, slack 72 of
       72; flow setup +0.376 ns, hold +0.138 ns, router DRC 0
     - none

The port check passed on r12c with its parasitics:

.. code-block:: text

   clock    mean slow  mean fast  ratio  target slow  target fast
   clk_smp  3.264      1.343      0.412  4.00         1.65
   clk_msg  3.053      1.263      0.414  4.50         1.86
   pclk     1.726      0.756      0.438  5.00         2.19
   cor    slow    0.431     1.890      1.447    0.967
   scan   fast    -         13.628     -        0.330
   PASS port timing against the target insertion, every slack positive

Global routing ended with 2,835 tracks over the adjusted capacity and no
edge short of tracks (8,094 in r10 and 8,483 in r11). The layout picture was
not looked at in these runs. The rest of r12c's sign-off was left to the
whole run of its commit (r13).
