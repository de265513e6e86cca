Reset and clock-stop sequence
=============================

This page is for the chip's clock controller. The block has three
asynchronous clocks (``clk_smp``, ``clk_msg``, ``pclk``) and one active-low
asynchronous reset for each (``rst_smp_n``, ``rst_msg_n``, ``presetn``). Any
domain may be stopped, reset and restarted while the others run. The sequences
below keep every word at the crossings, except those that a reset discards by
design (doc/spec.rst, Crossings).

Power-up
--------

1. Hold all three resets low from power-up. Start ``clk_msg`` and ``pclk``.
2. Keep each reset low for at least its minimum length with its clock
   running: 2 periods of ``clk_smp`` (19.6 ns), of ``clk_msg`` (48.9 ns) and
   of ``pclk`` (80 ns).
3. Release the resets in any order. Each domain leaves reset two edges of its
   own clock after its reset rises.
4. Program each channel's P0, P1, P2, T0 and TIMING over APB and write its
   COMMIT register. STATUS bit 0 shows that the clk_smp crossings run, bit 1
   the clk_msg crossings, and bits 11:8 the commits still pending.

``clk_smp`` may stay stopped with ``rst_smp_n`` low at power-up (the ``idle``
mode). The configuration reaches the lanes once the domain runs.

Stopping clk_smp between occultations
-------------------------------------

1. Let the last span leave on ``obuf_*`` (``obuf_valid`` low), or accept that
   held spans are lost.
2. Pull ``rst_smp_n`` low. The domain is cleared at once. ``cor_ready`` falls
   asynchronously, so the correlator bank must not rely on a transfer in that
   cycle.
3. Stop ``clk_smp``. The block is now in the ``idle`` mode. ``clk_msg`` and
   ``pclk`` run on, decoding confirmed bits into the message store.

Restarting clk_smp
------------------

1. Start ``clk_smp`` with ``rst_smp_n`` still low, and let it run for at least
   2 periods.
2. Raise ``rst_smp_n``. ``cor_ready`` rises at the third ``clk_smp`` edge after
   the release (two for the synchronizer, one for the ready flop).
3. Resume the correlator bank at any point of an epoch. The lanes start at the
   first epoch whose lag 0 is taken after the release, with the configuration
   they held before the reset. No lead time beyond the ingest pipeline is needed,
   so the plan's L is zero cycles from the first accepted lag 0, and the first
   span after the restart carries the partial flag.
4. Predictions resume within three bits, once the predictors see the
   prediction crossing run again.

Stopping a clock without a reset
--------------------------------

Any clock may simply stop and restart. Its domain keeps its state. A crossing
whose partner is stopped holds its words, and its far end waits. The APB
registers never wait, and a status read returns the last value delivered, with
STATUS bit 0 or 1 low while that domain's crossings are not running.

Resetting clk_msg or pclk alone
-------------------------------

``rst_msg_n`` clears the decoders, predictors and the store's validity, so
predictions stop until a subframe's HOW has been decoded again (up to 6 s).
``presetn`` returns the registers to reset values, which disables every
channel in all domains. Program and commit the channels again after it.
