r23: release run of f10ce2c (release 1.2), and the figures of its layout
=========================================================================

Release run
-----------

A fresh clone of f10ce2c beside the project's locked limits, with an empty
``build`` folder (a link to an empty folder elsewhere), was taken through
``make signoff``, ``signoff run signoff/dwo_eco.toml --release --out
build/so_release`` and ``make handoff``, on 8 threads. CI ran on another
clone of f10ce2c at the same time.

``make signoff`` rebuilt release 1.1's routed layout and the ECO on it in
about 5 minutes, with ``PASS flow results: router DRC 0, unrouted 0,
unconstrained 0, setup WNS 0.208 ns, hold WNS 0.110 ns`` for the ECO. Its
sign-off run passed lock, design, size and structure and was then killed by
the kernel for want of memory (``Killed``), with the release run and CI on
the machine beside it; ``make signoff`` then ran the own checks (``own checks
of the ECO: 0 failed``, with ``XCHECK PASS``, ``CROSSINGS MATCH``, ``SCAN
PASS``, both proofs ``EQUIVALENT``, the floorplan check, clocks, port timing
and flow results) and exited with 2 after 942 s. A swap file was added to the
machine, and ``make signoff`` was run again in the same clone at 14:36, with
every layout stage up to date. Its sign-off run ended ``SIGNOFF PASS
dwo-eco: 32 passed; not applicable: rebuilt, levels`` (faults 6 of 6, record
22 of 22), the own checks again ``own checks of the ECO: 0 failed``, and
``make signoff`` exited with 0 after 8,121 s.

To keep within the session, the release run was started as soon as the first
``make signoff`` had begun its sign-off run (300 s in), on the layout that it
had built, not after ``make signoff`` had ended. It judged that layout alone
and ran for 7,788 s (2 h 10 min):

.. code-block:: text

   PASS  lock, design 14 of 14, size, structure 7 of 7, crossings 10 of 10
   PASS  frozen       7 of 7 items passed, 509 s
   PASS  equiv        6 of 6 items passed, 1928 s
   PASS  bench        17 of 17 items passed, 2172 s
   PASS  electrical   28 of 28 items passed, 2437 s
   PASS  slack        72 of 72 items passed, 2440 s
   PASS  lvs          10 of 10 items passed, 2699 s
   PASS  clocks       30 of 30 items passed, 2936 s
   PASS  mutants      2 of 2 items passed, 3419 s
   PASS  gatesim      24 of 24 items passed, 3816 s
   PASS  ir           2 of 2 items passed, 3880 s
   PASS  drc          3 of 3 items passed, 3994 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       8 of 8 items passed, 3767 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dwo-eco: 32 passed; not applicable: rebuilt, levels

The other checks (placement, grid, antenna, parasitics, corners, macros,
coverage, routing, exceptions, constrained, sdc, rtl, power) passed too. The
faults check planted the two faults that are kept for a release besides the
six of every run. The figures are those of r22: setup +0.787 ns and hold
+0.116 ns over every mode and corner, 216.0 mW and 0.579% of static drop
(estimates), coverage 98.5% of lines and 96.4% of branches, mutants 27 of 30
and 17 of 20, 75,870 synthesized cells, 93,067 placed, 57.7% of the core, and
the ECO's targets 291 added, 126 removed, 0 resized, 0 moved and 838 nets
rerouted.

``make handoff`` then wrote the views in 45 s. The netlist, SPEF, LEF, both
Liberty views and the three SDCs have the same sha256 as the views of the
measurement below; the two GDS files differ in their bytes.

CI (``.ci/run`` in a clean clone of f10ce2c, with an empty HOME) ended ``ci:
25 passed, 0 failed`` in 5,409 s (90 min).

Release 1.2 is tagged ``v1.2`` on f10ce2c.

Figures of the released layout
------------------------------

The integration notes take their figures from this section. They were
measured on a build of f10ce2c in the project's own tree (``make eco``, then
the commands below, on 4 to 8 threads while the release run went on beside
them). Its ECO layout is byte for byte that of the release run: the
``6_final`` DEF, netlist, SPEF and database have the same sha256 in both
build folders (the GDS files differ in their bytes, since the writer stamps
them, and were not compared shape by shape).

``make own-checks-eco`` gave ``own checks of the ECO: 0 failed`` in 7 min
32 s on this layout. Its clock and port scripts printed:

.. code-block:: text

   clock    corner  registers  min      max      skew     target  skew limit
   clk_smp  slow        12652  3.131    3.378    0.247    4.00    0.60
   clk_smp  fast        12652  1.263    1.367    0.104    4.00    0.60
   clk_msg  slow         4500  2.197    2.326    0.128    4.50    0.70
   clk_msg  fast         4500  0.930    1.005    0.075    4.50    0.70
   pclk     slow         1189  1.759    1.840    0.081    5.00    0.80
   pclk     fast         1189  0.755    0.794    0.039    5.00    0.80
   all clocks within their insertion and skew limits

   clock    mean slow  mean fast  ratio  target slow  target fast
   clk_smp  3.270      1.334      0.408  4.00         1.63
   clk_msg  2.284      0.983      0.430  4.50         1.94
   pclk     1.792      0.774      0.432  5.00         2.16

   ports  corner  setup in  setup out  hold in  hold out
   cor    slow    0.636     1.841      1.274    1.009
   cor    fast    2.210     2.915      0.476    0.288
   obuf   slow    1.046     2.743      2.419    0.689
   obuf   fast    3.569     4.479      0.899    0.199
   trk    slow    4.259     9.595      3.498    1.901
   trk    fast    8.842     11.304     1.411    0.625
   PASS port timing against the target insertion, every slack positive

The scan check traced 18,323 of 18,323 scan flops on the 24 chains (lengths
790, with 789 on chains 4 and 12 and 791 on chains 10 and 15; 750, 749 and
748 on clk_msg; 591 and 598 on pclk), and the shift simulation compared
19,917 bits with no mismatch or unknown (``SCAN PASS``). Both equivalence
proofs of the ECO ended ``EQUIVALENT``, and the crossing list on the routed
netlist ``CROSSINGS MATCH``.

``make handoff`` wrote the views in 47 s. ``scripts/readback_views.tcl``,
one corner a session, found 269 pins with 871 shapes in the abstract, the
GDS and both timing views in agreement with it, and ended ``READBACK PASS``
at both corners:

.. code-block:: text

   ports  setup in  setup out  hold in  hold out      (ss)
   cor    0.637     1.835      1.273    1.010
   obuf   1.045     2.739      2.416    0.689
   trk    4.257     9.593      3.498    1.902
   apb    10.198    19.128     3.948    3.329
   scan   1.928     3.257      1.456    0.797
   reset  3.713     -          -        -

   ports  setup in  setup out  hold in  hold out      (ff)
   cor    2.211     2.913      0.476    0.288
   obuf   3.569     4.477      0.899    0.199
   trk    8.841     11.300     1.411    0.626
   apb    18.472    22.549     1.584    0.864
   scan   4.133     4.876      0.532    0.282
   reset  7.225     -          -        -

The pins lie as the integration notes give them (``cor_*`` on met3 at the
west edge, y 1,050.110 to 1,248.970 um; ``obuf_*`` on met3 at the east edge,
y 1,381.950 to 1,486.970 um; ``apb_*`` and ``trk_*`` on met2 at the north
edge; 56 pins on met2 at the south edge, x 2,259.680 to 2,858.740 um; VDD and
VSS on met5 with 150 and 152 strap ends on each side edge). The rise values
of the views' clock-tree paths at zero input slew lie 0.27, 0.13 and 0.33 ns
below the extracted insertion of clk_smp, clk_msg and pclk.

``make flat-timing`` (scripts/flat_timing.tcl, new here) read the hand-off
netlist and parasitics flat, one corner a session, with the written
``dwo_func.sdc`` and with ``constraints/func.sdc``:

.. code-block:: text

   == dwo_func.sdc ss_100C_1v60
   set pins: 36
   reset bound: worst rst_smp_n to u_smp_cfg_mirror.src_link.monitor.echo_block$_DFF_PP1_/SET_B, slack 1.391 ns
   worst setup slack 0.968 ns, worst hold slack 0.443 ns
   == dwo_func.sdc ff_n40C_1v95
   reset bound: ... slack 5.353 ns
   worst setup slack 2.390 ns, worst hold slack 0.116 ns
   == constraints/func.sdc ss_100C_1v60
   reset bound: ... slack 1.391 ns
   worst setup slack 0.968 ns, worst hold slack 0.443 ns
   == constraints/func.sdc ff_n40C_1v95
   reset bound: ... slack 5.372 ns
   worst setup slack 2.370 ns, worst hold slack 0.099 ns

Every run ended ``PASS flat timing``. The worst setup path at ss is
``g_lane[0].u_clock_gate.gate/GATE`` (+0.97 ns), the recovery at a domain
release +3.97 ns, and hold +0.44 ns (``u_ingest.in_lag[2]``). At ff the
project's own constraints give +0.099 ns of hold on the flow's single
extraction, 17 ps less than the sign-off command's +0.116 ns on its own
extraction and less than the +0.116 ns of the written constraints; the cause
of the difference between the two constraint files at ff was not looked
into. The script was seen to fail on a missing parasitics file (``FAIL flat
timing: ... is missing``, exit 1) and on the written constraints with
clk_smp's period cut to 8.0 ns (``worst setup slack -0.807 ns``, ``FAIL flat
timing``, exit 1).

Power and IR come from the whole sign-off run r22 on the same layout: 216.0
mW in the workload (tt, 1.8 V), static drop 0.579% (10.4 mV) on VDD and
0.578% on VSS at ``u_delay_line.g_macro[5]``, both estimates, since the
SRAMs have a typical view only.

Every figure above equals the one that r20 gave for the ECO layout before
its last repair, which changed one cell and three nets.

The layout picture runs/r23_route.png was drawn by the floorplan check on
this layout (``PICTURE_SCALE=3 make VARIANT=eco STAGE=6_final THREADS=4 check
PICTURE=build/r23_route.png``, ``all checks passed``).
