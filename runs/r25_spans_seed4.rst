r25: open-span probe of the spans run at seed 4
===============================================

The ``spans`` run at seed 4, which is not in the list of bench runs, fails
in the simulator on e7370cc with one error::

  2198305794 ERROR span ch2 epoch 36769 sent 207 cycles after the next span began, its last bit 36769 confirmed while open
  2535671600 test spans seed 4: 51 spans checked whole (50 with one possible outcome), 6 predicted bits held to their sign, 0 replay probes, 5 open-span probes (longest 207 cycles), 2 releases timed, 1 errors

Channel 2 has spans of one bit here, so span 36769 holds bit 36769 alone and
ends with epoch 36788. The run was repeated with a trace module bound into
the testbench (``tests/cases/dwo_span_trace.sv``), which changes no
stimulus and gives the same error. Cycles are the testbench's count of clk_smp
edges, the count behind its 207 cycles.

.. list-table:: Trace of ch2 bit 36769
   :header-rows: 1

   * - cycle
     - event
   * - 221188
     - handshake of ch0 bit 36769, value 1, an ordinary early confirmation
   * - 221890
     - handshake of ch2 bit 36769, value 1, the open-span probe (epoch 36783)
   * - 221900
     - lane 2 takes the confirmation, the bit wants a replay
   * - 224169
     - lane 0 takes lag 15 of epoch 36788, its request reaches the replay engine first
   * - 224178 to 224508
     - replay of ch0 bit 36769 running
   * - 224200
     - lane 2 takes lag 15 of epoch 36788, the last lag sum of the bit
   * - 224203
     - lane 2 raises its replay request, which waits behind ch0
   * - 224511
     - the replay engine loads the ch2 request (three cycles after ch0 ended)
   * - 224515
     - replay of ch2 bit 36769 running
   * - 224660
     - first lag sum of ch2 epoch 36789, the next span, at the port
   * - 224667
     - lane 2 takes it, span 36769 becomes the closing span, unresolved
   * - 224860
     - replay of ch2 ends, the bit is resolved
   * - 224861
     - span 36769 released (every bit resolved)
   * - 224862
     - the span is offered to the span output, which starts it a cycle later
   * - 224867
     - lag 0 of span 36769 offered on ``obuf_*``, 207 cycles after 224660

Cause
-----

A running replay held the span, as the specification allows (Span rotation,
release and drop, and the interface description, Requests that meet). The
probed bit is the last of its span, so its replay can start only after the
lane has taken the bit's last lag sum in the span's last epoch. Channel 0 had
a wrong confirmation of its own bit 36769, sent 702 cycles before the probe's
handshake, and lane 0 took lag 15 of epoch 36788 31 cycles before lane 2, so
the engine served channel 0 first. The replay of channel 2 started 312 cycles
after its request and was still running when the next span began. The span
was released on the cycle after that replay ended and offered 6 cycles later.
Nothing else held it, and no RTL change is needed.

Each replay fits the specification's 400 cycles. Channel 0's ran for 330
cycles and channel 2's for 345, during which ingest took epoch 36789 into lane
2 ahead of the replay. Channel 2's replay ended 660 cycles after the bit's
last lag sum, within 400 cycles for each of the two replays.

The bench's premise does not hold. The correlator waits 600 cycles after the
probe's handshake before the next epoch, but the replay's 400 cycles run from
the later of the handshake and the bit's last lag sum, which comes five
epochs after the handshake. A replay of another lane from a confirmation sent
before the handshake can also be ahead of it. Both were the case here.

Bound
-----

Counted from the next span's first lag sum, the first word of the probed span
must be offered within ``400 * C + 6 + 16 * C + 40`` cycles, which is 1710
cycles for the four channels (``C``). The replay engine holds one request a
lane and serves them in order of arrival, so at most ``C - 1`` replays of
other lanes are ahead of the probed bit's own. Each of them and the bit's own
replay take at most 400 cycles, counted from the bit's last lag sum, which
comes before the next span's first lag sum. The span is then released as its
replay ends, and the 110 cycles of the present bound cover the path, the words
of the other lanes and the span output. A bound of 1710 cycles would no longer
catch a replay that the design holds back until the span closes. The copy of
``tests/cases/lane_replays_after_close.patch`` does that and sends the same
span 705 cycles after the next span began. The 110 cycles stay right if the
correlator holds the next epoch for ``400 * C`` cycles after the bit's last
lag sum instead of 600 cycles after the handshake.

Runs
----

.. list-table:: Runs on e7370cc (the simulator unless noted, at most 4 threads)
   :header-rows: 1

   * - run
     - result
   * - ``+test=spans +seed=4``
     - BENCH FAIL, 1 error, open-span probes longest 207 cycles
   * - ``+test=spans``, seeds 1 to 3 and 5 to 12
     - BENCH PASS, 0 errors, open-span probes longest 14 cycles at every seed
   * - ``+test=spans``, seeds 1 to 12, Verilator build of the testbench
     - BENCH PASS at every seed (seed 4 draws other stimulus there), longest
       probe 46 cycles at seed 10
   * - ``+test=spans +span_bits=1555``, seeds 1 to 12
     - BENCH PASS, longest probe 14 cycles
   * - ``+test=workload +even_prn=6 +same_subframe``
     - BENCH PASS, 0 errors
   * - ``tests/cases/open_span_replay.sh``
     - trace check passes on the RTL, and the copy with replays held back
       until the span closes fails it (request 470 cycles after the bit's last
       lag sum, no replay running when the next span began)

Not checked
-----------

Only one replay of another lane was seen ahead of a probe, so the bound for
three was derived and not run. The bench was not changed, so seed 4 still
fails. The trace check is not part of CI. The simulator exits with 0 on
``BENCH FAIL``, so ``make sim`` alone does not show the failure, and only the
``BENCH`` line does.
