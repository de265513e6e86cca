r04: first whole sign-off run
=============================

``signoff run signoff/dwo.toml`` was run once, whole, on the routed block of
run r03c rebuilt in the base variant from commit 7092e19's RTL (the RTL of
9beedf7), after ``make synth final`` (2 min 12 s to GDS on 8 threads). It took
37 minutes, most of it in the DRC deck.

The verdict was SIGNOFF FAIL: 26 checks passed, three failed and one was open
on the pending list.

.. list-table:: Checks that did not pass
   :header-rows: 1

   * - check
     - report
     - cause and fix
   * - structure
     - ``constant_output: apb_pready``, ``unread_input: apb_paddr[0], apb_paddr[1]``
     - both are as the interface specifies (no wait states, word addresses);
       listed under ``[[allow]]`` with their reasons
   * - crossings
     - 707 crossings with no ``[[crossing]]`` entry in func, 103 in idle
     - the Gray pointers and toggles, the raw resets, the mirrors' held words
       and the FIFO storage were listed by scheme, from the drafts of this run
   * - record
     - ``runs/signoff.csv has no row for dwo``
     - the second whole run (r05) is made with ``--record``
   * - mutants (open)
     - 19 of 30 caught over all modules (63%, bar 85%)
     - listed in signoff/pending; better tests follow (runs/mutants.rst)

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - cells synthesized, placed
     - 74,991, 92,465
   * - die, utilization
     - 6.49 mm2, 57.5%
   * - setup slack, hold slack (worst of every mode and corner)
     - +1.114 ns, +0.142 ns
   * - clock latency, skew (sign-off's figures)
     - 3.29 ns, 0.392 ns
   * - port skew, clock-pin slew at tt
     - 0.200 ns, 103 ps
   * - power on the workload
     - 211.5 mW (estimate: the SRAMs have a typical view only)
   * - static IR drop
     - 0.56% (10.1 mV), against 3%
   * - router violations, DRC, LVS
     - 0, clean, clean
   * - coverage of lines, branches
     - 98.1%, 95.7%
   * - bench figures
     - ``replay_cycles`` 355, ``span_latency_epochs`` 26, ``stops_smp`` 154, ``stop_cycles`` 47,832

Power and IR drop use 8 mW in every macro, as the limits state. The drop is
small because each met5 strap is fed at both ends.
