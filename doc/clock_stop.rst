Reset and clock-stop sequence
=============================

The block has three asynchronous clocks and one active-low asynchronous reset
for each, and any domain may be stopped, reset and restarted while the others
run. Every word that a crossing accepts while both of its ends run arrives
once, and a reset discards only the words in flight at its crossings (the
specification, Crossings). The chip's clock controller is designed from this
page, and the testbench's powerup, resets, stops and restarts runs follow it.

.. list-table:: Times per domain
   :header-rows: 1

   * - domain
     - reset
     - period
     - minimum reset
     - release after the port rises
     - first transfer
   * - ``clk_smp``
     - ``rst_smp_n``
     - 9.775 ns
     - 19.6 ns, no edge needed
     - edge 8, at most 78.2 ns
     - ``cor_ready`` rises on edge 9, first lag sum taken on edge 10
   * - ``clk_msg``
     - ``rst_msg_n``
     - 24.437 ns
     - 48.9 ns, no edge needed
     - edge 5, at most 122.2 ns
     - ``trk_ready`` rises on edge 6, first bit taken on edge 7
   * - ``pclk``
     - ``presetn``
     - 40.0 ns
     - 80.0 ns, no edge needed
     - edge 3, at most 120.0 ns
     - APB access phase on edge 4 or later (one on edge 3 is lost)

Edges are rising edges of the domain's own clock after its reset port rose,
and the times assume that the clock runs. The minimum length is a time at the
port, for which the clock need not run, and the edges of the release are
counted once it runs (the specification, Resets).

A crossing runs again at most 5 (T_1 + T_2) + 2 D after the later of its
two domains' releases, with both clocks running at periods T_1 and T_2, where
D is the route bound of its request and echo (9.775 ns where clk_smp is an
end, 24.437 ns between clk_msg and pclk). The handshake takes four edges of
each end (the specification, Restart), and one more on each side covers a
synchronizer that resolves late. This gives 191 ns for clk_smp with clk_msg,
269 ns for clk_smp with pclk and 372 ns for clk_msg with pclk.

A STATUS bit is high once every end of its crossings runs (the interface
description, Registers). An end in clk_smp or clk_msg reaches the bit through
a flop of its own clock and a two-stage pclk synchronizer, which add one edge
of the source clock and three pclk edges (two stages and the phase of the
read) to the crossing's bound. Bit 2 has sources in both clocks, and the
slower one counts.

.. list-table:: STATUS bits after a release
   :header-rows: 1

   * - bit
     - high within
     - of the later release of
     - derivation
   * - 0
     - 399 ns
     - clk_smp and pclk
     - 269 + 9.775 + 3 x 40 ns
   * - 1
     - 517 ns
     - clk_msg and pclk
     - 372 + 24.437 + 3 x 40 ns
   * - 2
     - 336 ns
     - clk_smp and clk_msg
     - 191 + 24.437 + 3 x 40 ns

A pclk reset clears the synchronizers of bit 2 as well, so after one the bit
is high within its bound or three pclk periods after presetn's release,
whichever is later.

Within its bound after a reset, a bit can read high for one pclk period and
then fall again until its crossings restart, as the pclk end of a mirror
finishes a handshake on an echo from before the partner's reset (Protocol
models, STATUS of a mirror). A bit is therefore taken as settled only once its
bound has passed.

Power-up
--------

1. Hold all three resets low from power-up, each for at least its minimum
   length. The clocks may start at any time.
2. Release the resets in any order. Each domain leaves reset on edge K of its
   own clock (table).
3. From pclk edge 4 on, program each channel's P0, P1, P2, T0 and TIMING over
   APB and write its COMMIT register. A commit reaches each destination once
   its configuration crossing runs, within 372 ns of the later release, and
   STATUS bits 11:8 show the commits still pending.

``clk_smp`` may stay stopped with ``rst_smp_n`` low from power-up (the
``idle`` mode). Commits then reach clk_msg alone, and their bits in STATUS
stay set. Once clk_smp runs, its crossings start, every channel is sent to
clk_smp again and the bits clear (the interface description, Registers).

Stopping clk_smp between occultations
-------------------------------------

1. Deliver at least the first epoch of the next span of every channel, and
   confirm every bit of the last wanted span (or deliver 46 more epochs). A
   span closes only at the first lag sum of the next span, so the last span
   leaves on ``obuf_*`` only then. Wait until it has left. Spans still held at
   the reset are lost, the one that the extra epoch opened among them.
2. Pull ``rst_smp_n`` low. The domain is cleared at once, and ``cor_ready``
   and ``obuf_valid`` fall asynchronously, so neither neighbour may count on a
   transfer in that cycle.
3. Stop ``clk_smp`` low, before or after the assertion. The block is then in
   the ``idle`` mode, and ``clk_msg`` and ``pclk`` run on.

Restarting clk_smp
------------------

1. Start ``clk_smp`` with ``rst_smp_n`` low, or raise ``rst_smp_n`` first and
   start the clock later. The reset must have been low for at least 19.6 ns.
2. ``cor_ready`` rises on edge 9 after the port rose, and the first lag sum is
   taken on edge 10.
3. Resume the correlator bank at any point of an epoch. The lanes start at the
   first epoch whose lag 0 is taken after the release, and the first span
   carries the partial flag. Until the configuration crossing has restarted
   and sent every channel again, the lanes use the configuration that clk_smp
   held before the reset. The resend carries the values in the registers,
   writes not yet committed among them, and each channel applies them at its
   next lag 0 after they arrive.
4. With ``clk_msg`` and ``pclk`` running, STATUS bits 0 and 2 are high again
   within their bounds of the release.

Stopping a clock without a reset
--------------------------------

Any clock may stop low and restart without a reset, at any phase. Its domain
keeps its state. A crossing whose partner is stopped keeps its words, and its
far end waits. The APB registers never wait, and a status read returns the
last value delivered. STATUS bits 0 to 2 stay high across such a stop, so
they do not show a stopped clock.

Resetting one domain while the others run
-----------------------------------------

A reset of any length from the minimum up, in any phase of traffic, clears its
own domain and holds the partner ends of its crossings from their second or
third edge after the assertion. A word that a partner end accepts on those
edges is discarded with the words in flight. The ends resume once the reset
domain has been released and has answered their handshake. A partner whose
clock is stopped meanwhile only delays that start.

- ``rst_msg_n`` clears the decoders, predictors and the store's validity, so
  predictions stop until a subframe's HOW has been decoded again (up to 6 s).
  Confirmations in flight to the lanes are lost.
- ``presetn`` returns the registers to their reset values, which disables
  every channel in all domains. Program and commit the channels again from
  pclk edge 4 after the release.

Recovery
--------

The raw resets must come from glitch-free flops of the clock controller. A
reset pulse shorter than its minimum can reach a domain's reset chain and not
the partner monitors, or the reverse, so the domain's crossings can lose or
repeat words. After such a pulse, reset all three domains together, each for
at least its minimum length, because every domain has crossings with both
others.

Each STATUS bit is watched while the clocks of its two domains run. A bit
that is low later than its bound after the later release of those domains
shows a held crossing end, such as one whose ``pending`` or partner monitor
was upset (the design review, RV2-5). Every one of the twelve ends lowers
one bit when it is held. Reset the two domains of the bit together, each for
at least its minimum length:

.. list-table::
   :header-rows: 1

   * - STATUS bit low
     - reset together
   * - 0
     - ``rst_smp_n`` and ``presetn``
   * - 1
     - ``rst_msg_n`` and ``presetn``
   * - 2
     - ``rst_smp_n`` and ``rst_msg_n``

Program and commit the channels again when presetn was among the resets. In
the ``idle`` mode clk_smp is stopped in reset, so bits 0 and 2 read low by
design and bit 1 alone is watched.
