Testbench runs
==============

The testbench (tb/dwo_tb.sv with the reference model model/dwo_ref.sv) was
built with Verilator by the sign-off command and run once for each of its ten
runs, on the frozen RTL of commit 9beedf7. Every run ended with BENCH PASS.
Each span word on ``obuf_*`` is checked against the model.

.. list-table::
   :header-rows: 1

   * - run
     - spans checked
     - other checks
     - time (s)
   * - ``workload +even_prn=6 +same_subframe``
     - 37
     - 13 predicted bits held to their sign, 9 replay probes
     - 3.8
   * - ``stops``
     - 11
     -
     - 0.7
   * - ``stops +seed=3``
     - 10
     -
     - 0.7
   * - ``resets``
     - 54
     -
     - 6.3
   * - ``spans``
     - 51
     - 4 open-span probes, 4 releases timed
     - 4.4
   * - ``wrap``
     - 28
     - 3 replay probes
     - 3.4
   * - ``apb``
     - 30
     -
     - 3.0
   * - ``decoder``
     - 28
     -
     - 2.6
   * - ``powerup``
     - 9
     - words after a clk_msg reset with pclk stopped
     - 1.4
   * - ``spans +span_bits=1555``
     - 34
     - 4 open-span probes, 4 releases timed
     - 5.0

The ten runs took 31.5 s together in that sign-off run and 37.2 s in an
earlier one on a busier machine, within the 40 s that the sign-off command
allows. The figures were ``replay_cycles`` 355, ``ingest_stalls`` 0,
``span_latency_epochs`` 26, ``stops_smp`` 154, ``stops_msg`` 141,
``stops_pclk`` 140 and ``stop_cycles`` 47,832. Every open-span probe found its
span offered 14 cycles after the next span's first lag sum, against a bound
of 110.

Coverage of all runs together was 98.3% of lines (1,977 of 2,011) and 95.9%
of branches (662 of 690).

The ``resets`` run now waits for a whole span after each presetn of its commit
sweep instead of a fixed 25 epochs, which shortens it by about 20 epochs.

``+test=spans +span_bits=1555 +seed=5`` fails with ``model: 8232 outcomes for
span ch2 epoch 30620`` on the bench before and after these changes, because
the model limits a span to 8,192 outcome combinations. That seed is not one
of the ten runs.

The four-state simulator (``make sim``) passed ``powerup``, ``workload +even_prn=6
+same_subframe`` and ``spans +span_bits=1555``, the runs that hold the new
checks. The other seven were not run there after these changes.
