r03: clock trees, routing and finish
====================================

The netlist of commit cc8516c (the clk_smp timing RTL of 2b7795b, mapped for
speed) was taken from the placement of r02 through the clock trees, global and
detailed routing, fill, the final database and the GDS. Later commits up to
d389033 change no RTL, synthesis script or constraints, so the layout stands
for them too. The first tree run (r03a) used the netlist of 6dd5f6f, as r02
did. The routed run is r03b.

Clock trees
-----------

With the buffer distance of r02 (100 um) the clk_smp tree came out 45 to 56
cells deep and 7.5 to 7.6 ns late, twice its target, and the reset and port
paths that count from the mean arrival missed by up to 2 ns. The tree builder placed a
small buffer every 100 um or so on the way from the south pins across the die.
``CTS_BUF_DISTANCE`` was raised to 800 um, which cut clk_smp to 10 to 13 levels
and took clk_msg and pclk down with it. 500 um gave much the same clk_smp tree
with later clk_msg and pclk trees. A skew bound on the tree builder only made
every tree later.

.. list-table:: Tree builder's own figures, before and after
   :header-rows: 1

   * - clock
     - depth at 100 um
     - latency at 100 um (ns)
     - depth at 800 um
     - latency at 800 um (ns)
   * - clk_smp
     - 45 to 56
     - 7.46 to 7.63
     - 10 to 13
     - 3.20 to 3.33
   * - clk_msg
     - 41
     - 5.30 to 5.34
     - 8
     - 2.67 to 2.71
   * - pclk
     - 38
     - 3.63 to 3.65
     - 9
     - 1.97 to 1.98

The clock report (``scripts/clock_report.tcl``) counts derates into insertion
and skew, so that skew includes the 5% early and late spread. On the routed
block, with the flow's extracted parasitics, every clock is within its limits.
Estimated from placement, the same tree read 3.34 to 4.08 ns for clk_smp, a
skew of 0.74 ns, so the estimate is about 0.7 ns pessimistic on clock wires.

.. list-table:: Insertion and skew at the registers, routed block
   :header-rows: 1

   * - clock
     - corner
     - registers
     - earliest (ns)
     - latest (ns)
     - skew (ns)
     - limits (ns)
   * - clk_smp
     - slow
     - 12,602
     - 2.770
     - 3.347
     - 0.577
     - 4.0, 0.6
   * - clk_smp
     - fast
     - 12,602
     - 1.103
     - 1.398
     - 0.295
     - 4.0, 0.6
   * - clk_msg
     - slow
     - 4,453
     - 2.349
     - 2.748
     - 0.399
     - 4.5, 0.7
   * - clk_msg
     - fast
     - 4,453
     - 0.974
     - 1.156
     - 0.182
     - 4.5, 0.7
   * - pclk
     - slow
     - 1,144
     - 1.709
     - 1.917
     - 0.208
     - 5.0, 0.8
   * - pclk
     - fast
     - 1,144
     - 0.721
     - 0.832
     - 0.111
     - 5.0, 0.8

The register counts include the SRAM clock pins. All 15 of them are in their
domain's tree, and their mean arrival at the slow corner lies between 2.92 and
3.07 ns (delay line) and between 2.47 and 2.52 ns (store). The four lane clock
gates sit about 1.2 ns into the clk_smp tree at ss, and their registers are
balanced with the rest of the domain.

.. list-table:: Mean arrival at the port registers against the target insertion
   :header-rows: 1

   * - ports
     - clock
     - registers
     - slow (ns)
     - fast (ns)
     - target (ns)
   * - ``cor_*``
     - clk_smp
     - 41
     - 3.060
     - 1.225
     - 4.0
   * - ``obuf_*``
     - clk_smp
     - 73
     - 3.086
     - 1.231
     - 4.0
   * - ``trk_*``
     - clk_msg
     - 24
     - 2.568
     - 1.056
     - 4.5
   * - ``apb_*``
     - pclk
     - 582
     - 1.814
     - 0.786
     - 5.0

Every mean arrival is under its target, by 0.9 ns (clk_smp) to 3.2 ns (pclk)
at the slow corner. Port budgets count from the mean arrival, so the sign-off
checks below pass. ``scripts/target_timing.tcl`` times the ports a second time
against outside clocks at the target insertion, the same at both corners.
Input setup loses what the tree is early by, and output hold the same.

.. list-table:: Worst port slack with the outside clock at the target insertion (ns)
   :header-rows: 1

   * - ports
     - corner
     - setup in
     - setup out
     - hold in
     - hold out
   * - ``cor_*``
     - slow
     - +0.005
     - +2.599
     - +1.451
     - +0.293
   * - ``cor_*``
     - fast
     - -0.329
     - +5.590
     - +2.917
     - -2.357
   * - ``obuf_*``
     - slow
     - +0.665
     - +3.551
     - +1.991
     - +0.382
   * - ``obuf_*``
     - fast
     - +1.006
     - +7.133
     - +3.159
     - -2.288
   * - ``trk_*``
     - slow
     - +3.848
     - +10.783
     - +3.240
     - +0.831
   * - ``trk_*``
     - fast
     - +6.223
     - +14.435
     - +3.879
     - -2.422
   * - ``apb_*``
     - slow
     - +10.205
     - +25.886
     - +3.948
     - -2.342
   * - ``apb_*``
     - fast
     - +15.704
     - +27.755
     - +4.423
     - -3.933

At the slow corner only the ``apb_*`` outputs fail, by 2.3 ns, and the
``cor_*`` inputs meet by 5 ps. At the fast corner every output fails hold,
because the tree there is under half the slow corner's target. The
specification gives no target for the fast corner, so these figures are
recorded and not yet acted on.

Resets
------

Each domain's release leaves the second stage of its ``dwo_reset_sync`` and
reaches every flop through the test-mode multiplexer and a buffer tree built
by repair for slew. In functional mode the clk_smp release arrives with 4.29 ns
of recovery slack at ss, inside one 9.775 ns cycle, and removal holds by at
least 0.56 ns at ff. Recovery and removal are timed in every mode at every
corner, and none is excepted (table below). The tree is a chain of large
buffers along the die rather than a balanced tree, which costs about 5 ns of
the cycle but no check.

Global and detailed routing
---------------------------

Global routing keeps the layer adjustments of ``flow/global_route.tcl`` (met1
0.5, met2 0.45, met3 0.35, met4 0.1). No gcell edge is short of real tracks.
3,731 tracks on 3,593 edges (0.6% of the demand of 657,331) run over the
adjusted capacity, spread over the lane band and the centre of the delay line,
not at the macro gaps. Lower adjustments removed that reading (29 tracks at
0.3, 0.3, 0.25 and 0.1) but raised the tightest area from 99% to 105% of what
detailed routing can fill, so the adjustments were kept. Antenna repair after
global routing added 69 diodes, and the router repaired the rest. Detailed
routing on met1 to met4 ended with no violation from the sixth pass on.

.. list-table:: Routed block (cc8516c)
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 92,332 (1.048 mm2), 18,181 scan flops in 24 chains
   * - utilization, cells and macros over the core
     - 56.5%
   * - global placement overflow
     - 0.0986
   * - clock buffers and inverters
     - 2,860
   * - wire length
     - 4,583,539 um (met1 1,582,286, met2 1,517,694, met3 1,004,825, met4 478,733)
   * - vias
     - 799,526
   * - router DRC violations, antenna violations, unrouted nets
     - 0, 0, 0
   * - floorplan and every scan chain (``make check``)
     - all checks passed
   * - run time with 8 threads
     - floorplan 5 s, placement 16 s, trees and repair 25 s, global route 10 s, detailed route 11 s, GDS merge 17 s, final report 13 s

Timing
------

.. list-table:: Setup at ss on the routed block, ``scripts/timing_report.tcl`` with the flow's SPEF
   :header-rows: 1

   * - group
     - endpoints
     - WNS (ns)
     - TNS (ns)
   * - clk_smp
     - 25,537
     - +0.688
     - 0
   * - clk_msg
     - 8,987
     - +4.321
     - 0
   * - pclk
     - 2,310
     - +13.305
     - 0
   * - asynchronous
     - 17,179
     - +4.291
     - 0

The worst clk_smp paths run from ``cor_i`` and ``cor_q`` to the ingest
registers, within the 6.35 ns budget. The lane update path has +1.81 ns.

The sign-off checks ``slack``, ``electrical`` and ``clocks`` ran on the routed
DEF and all passed (72, 28 and 30 items). So did ``macros`` and ``antenna``
with the flow's copy of the SRAM LEF, ``grid`` with the feed at the met5 strap
ends, and ``routing`` (no marker, open or short).

.. list-table:: Worst slack by mode and corner from the sign-off run (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - recovery
     - removal
   * - func
     - ss
     - +0.718
     - +0.389
     - +1.581
     - +1.702
   * - func
     - tt
     - +1.934
     - +0.189
     - +5.210
     - +0.893
   * - func
     - ff
     - +2.356
     - +0.102
     - +6.727
     - +0.557
   * - idle
     - ss
     - +4.488
     - +0.549
     - +16.243
     - +1.993
   * - idle
     - tt
     - +8.515
     - +0.239
     - +19.872
     - +1.049
   * - idle
     - ff
     - +9.670
     - +0.128
     - +21.218
     - +0.661
   * - shift
     - ss
     - +13.272
     - +0.389
     - +15.806
     - +0.810
   * - shift
     - tt
     - +17.312
     - +0.189
     - +19.435
     - +0.477
   * - shift
     - ff
     - +17.996
     - +0.102
     - +20.754
     - +0.318

Clock-pin slew at tt is at most 103.6 ps (limit 150), and the port registers
of each clock lie within 0.154 ns of their mean. The worst slew of an SRAM
address or mask pin is 0.547 ns at ss, under the 0.75 ns of the SDC.

Flow results
------------

``scripts/flow_results.py build/flow`` reads the router's DRC count and report,
the final report's unconstrained endpoints and unrouted nets
(``flow/final_checks.tcl``, with ``test_mode`` and ``scan_en`` held as in
functional mode) and the routed setup and hold slack. On this run it passed::

    PASS flow results: router DRC 0, unrouted 0, unconstrained 0, setup WNS 0.750 ns, hold WNS 0.114 ns

On a copy of the reports it failed once for each edit: a hold slack set to
-0.021 ns, then a DRC marker added, then a garbled count, then the final
report's metrics removed::

    FAIL flow results: routed hold WNS -0.021 ns, TNS 0.000 ns
    FAIL flow results: router DRC: 1 violations; routed hold WNS -0.021 ns, TNS 0.000 ns
    FAIL flow results: .../6_checks.rpt has an unexpected line: 'unrouted nets: two'
    FAIL flow results: .../6_report.json is missing

The final checks list ``apb_paddr[1:0]`` as unread inputs, not as unconstrained
endpoints, since the bus is word-addressed and the two bits drive nothing.

Commit 279947d
--------------

Commit 279947d changed the crossings and the reset monitors. Its netlist
(75,000 cells, 18,137 flops) was run through the same flow in the variant
``c279947d`` (r03c) and routed with no DRC violation, no unrouted net and no
unconstrained endpoint. The flow's own figures are +1.182 ns of setup and
+0.146 ns of hold, with 4,679,953 um of wire. The clock report on its SPEF puts
clk_smp at 2.653 to 3.277 ns at the slow corner, a skew of 0.624 ns, which is
24 ps over the limit. clk_msg (0.377 ns) and pclk (0.211 ns) are within theirs.
A skew bound on the tree builder made it worse (3.111 to 3.867 ns, 0.756 ns),
since the derates then act on a later tree. No sign-off check was run on this
variant.

Not checked
-----------

- The port timing against an outside clock at the target insertion fails
  (above). It needs a target for the fast corner, and then either later trees
  or delay on the outputs, before it can close.
- IR drop, DRC and LVS of the GDS, and the rest of the sign-off run. Only
  ``--early`` on the placed DEF and the checks named above on the routed DEF
  were run.
- Equivalence of the routed netlist with the RTL.
- The reset trees are not balanced (see Resets).
- At 279947d the clk_smp skew at the slow corner is over its limit.
