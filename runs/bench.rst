Testbench runs
==============

The testbench (tb/dwo_tb.sv with the reference model model/dwo_ref.sv) was
built with Verilator and run once for each of its eight runs at seed 1, on the
RTL of commit 9beedf7 with the bench of the following commit. Every run ended
with BENCH PASS. Each span word on ``obuf_*`` is checked against the model.

.. list-table::
   :header-rows: 1

   * - run
     - spans checked
     - figures
     - wall time (s)
   * - ``workload``
     - 35
     - ``replay_cycles`` 355, ``ingest_stalls`` 0, ``span_latency_epochs`` 19
     - 3.5
   * - ``stops``
     - 6
     - ``stops_smp`` 145, ``stops_msg`` 140, ``stops_pclk`` 141, ``stop_cycles`` 48,099
     - 0.8
   * - ``resets``
     - 47
     -
     - 4.0
   * - ``spans``
     - 48
     -
     - 4.9
   * - ``wrap``
     - 29
     -
     - 3.6
   * - ``apb``
     - 30
     -
     - 3.7
   * - ``decoder``
     - 38
     -
     - 3.3
   * - ``powerup``
     - 8
     -
     - 1.3

The eight runs take about 25 s together. The ``stops`` run checks six whole
spans, because most spans there are cut by a clk_smp reset, and its replay
probes are zero. The ``resets``, ``stops`` and ``spans`` runs make no replay,
so replays are exercised by ``workload`` and ``wrap`` only (doc/testplan.rst).

Before commit 9beedf7 the bench failed ``powerup`` (the crossings never started
when rst_smp_n was released before presetn), ``resets`` and ``stops`` (the first
span after a clk_smp reset began one epoch late, or only once pclk ran again,
because the configuration copies were cleared by a clk_smp reset), and
``workload`` and ``wrap`` (the dropped flag was set one span late). The
crossing fix follows the protocol model (doc/models.rst), and the two lane
fixes follow the specification's rules.
