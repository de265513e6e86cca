r18: crossing ends held by an upset
===================================

The Recovery runs of the testbench (90457e2) set ``pending`` of each of the
twelve crossing ends to 1 for one edge in mid-traffic, as an upset would, and
act as the clock controller of the reset and clock-stop sequence. The RTL is
that of release 1.1. Every end then holds its crossing for good, and the
sequence's recovery (reset both domains of the crossing) recovers every one.
The controller, however, sees the hold in STATUS only at the four pclk ends
of the mirrors. At the other eight the run fails, for example::

  297144280 ERROR pending of the u_pred_fifo write end (clk_msg) set by an upset: STATUS bits 0 and 1 stayed high for 20 us, so the controller is not told to recover
  299984280 ERROR pending of the u_smp_cfg_mirror destination (clk_smp) set by an upset: STATUS bits 0 and 1 stayed high for 20 us (commits 0f still pending), so the controller is not told to recover

.. list-table:: Upset of ``pending`` at each end (tests/cases/upset_runs.sh, CI of 5961f3d)
   :header-rows: 1

   * - ends
     - seen in STATUS
     - result
   * - ``u_smp_cfg_mirror``, ``u_msg_cfg_mirror`` sources, ``u_smp_stat_mirror``,
       ``u_msg_stat_mirror`` destinations (pclk)
     - bit 0 or 1 low
     - passes
   * - both ends of ``u_pred_fifo`` and ``u_conf_fifo``, the configuration
       mirrors' destinations, the status mirrors' sources
     - no; the configuration destinations show only commits that stay pending
     - fails, listed in signoff/pending as ``upset_runs.N``

The crossing model with an upset rule loses a word in the same way
(``crossing_single_upset``, 176,132 states in 123 s, which must fail).

Two fixes were proposed and reviewed on copies of the project. Neither has
been applied.

.. list-table::
   :header-rows: 1

   * - proposal
     - checks
     - outcome
   * - ``pending`` in three flops read through their majority vote
     - crossing model with upsets, no error (2,754,015 states in 281 s);
       review with upsets injected at every end
     - rejected: an upset of the monitor's ``first``, ``middle`` or
       ``partner_reset_seen`` holds the end in the same way, unseen at the
       same eight ends
   * - every end outside pclk taken into one flop of its domain for each
       group, brought to pclk through a two-stage synchronizer and ANDed into
       STATUS, with bounds of 399, 336 and 517 ns
     - review on a patched copy with a changed bench: all 48 upsets
       (``pending`` and the three monitor flops at every end) seen and
       recovered, bounds met with at least 81 ns to spare for bit 0; with the
       bench unchanged, upset_runs ``8 of 25 failed`` (the bounds) and
       ``make crossings`` gave ``CROSSINGS DIFFER``
     - to be revised: a STATUS bit of its own for the FIFOs, so that the
       ``restarts`` run and a late clk_msg keep their meaning, a recovery
       per bit, the new level crossings in the specification, the crossing
       list and the sign-off configuration, and the bench's bounds

The fix is to be made as a functional ECO on the routed layout of release
1.1 (design review, RV2-5). Until then the eight runs stay listed, and
release 1.2 is not made.
