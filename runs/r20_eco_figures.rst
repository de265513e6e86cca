r20: figures of the ECO layout
==============================

The layout of release 1.2 is the one that ``make eco`` builds at 758a608,
release 1.1's routed layout with the ECO of r19. It was built on this machine
(15 cores) before that commit was made, and was read in place, not rebuilt.
The inputs that the ECO stage recorded (the patched copy's synthesized
netlist, 1.1's routed netlist and database, ``scripts/eco_patch.py``,
``flow/eco.tcl``, ``flow/config.mk`` and the make include) all match those of
758a608 (``sha256sum -c``). The RTL of the patched copy is that of
``eco/status_ends.patch`` applied to 758a608, and its other synthesis inputs
equal 758a608's. The layout was measured with the own scripts, the sign-off
command's power and IR checks alone and the read-back of hand-off views
written from it. Every output went to a build folder of this run (``build``
below), into which the SRAM views were copied as build/flow/views, where the
scripts look for them. Each session ran on 4 threads while a whole sign-off
run of the ECO went on beside it. The integration notes take their layout
figures from this run.

The ECO's final report gives setup WNS 0.208 ns and hold WNS 0.110 ns with
no negative slack, 18,323 sequential cells and 57 antenna diodes (55 in 1.1).
Its router ended with 0 violations and its antenna check with 0 net and 0 pin
violations. ``scripts/flow_results.py`` with ``--variant eco``, as ``make
eco-flow-results`` runs it, failed on this layout before it judged anything,
because the ECO stage writes no ``5_2_route.json``::

  FAIL flow results: /var/cache/dwo/build/flow/logs/sky130hd/dwo/eco/5_2_route.json is missing

At 5ba0097 the script takes the router's count from the ECO stage's own log,
and on the same layout it gives::

  PASS flow results: router DRC 0, unrouted 0, unconstrained 0, setup WNS 0.208 ns, hold WNS 0.110 ns

Clocks and ports
----------------

The two scripts read the ECO's DEF with its extracted parasitics, as ``make
VARIANT=eco STAGE=6_final clocks`` and ``outside`` run them, but with the DEF
linked into the run's build folder, since ``target_timing.tcl`` writes its
copy of the constraints beside the DEF:

.. code-block:: sh

   ECO=/var/cache/dwo/build/flow/results/sky130hd/dwo/eco
   ln -s $ECO/6_final.def build/eco/6_final.def
   LAYOUT_DEF=build/eco/6_final.def SPEF_SLOW=$ECO/6_final.spef SPEF_FAST=$ECO/6_final.spef \
       openroad -no_init -exit -threads 4 scripts/clock_report.tcl
   LAYOUT_DEF=build/eco/6_final.def SPEF=$ECO/6_final.spef \
       openroad -no_init -exit -threads 4 scripts/target_timing.tcl

.. code-block:: text

   clock    corner  registers  min      max      skew     target  skew limit  derated min  derated max
   clk_smp  slow        12652  3.131    3.378    0.247    4.00    0.60        2.975        3.547
   clk_smp  fast        12652  1.263    1.367    0.104    4.00    0.60        1.200        1.435
   clk_msg  slow         4500  2.197    2.326    0.128    4.50    0.70        2.088        2.442
   clk_msg  fast         4500  0.930    1.005    0.075    4.50    0.70        0.884        1.056
   pclk     slow         1189  1.759    1.840    0.081    5.00    0.80        1.671        1.932
   pclk     fast         1189  0.755    0.794    0.039    5.00    0.80        0.717        0.833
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
   apb    slow    10.197    19.138     3.951    3.333
   apb    fast    18.475    22.549     1.582    0.866
   scan   slow    -         10.969     -        2.201
   scan   fast    -         13.476     -        0.593
   PASS port timing against the target insertion, every slack positive

Both scripts exited with 0. The twelve new flops are in the register counts
(2 on clk_smp, 2 on clk_msg, 8 on pclk). clk_smp is unchanged from r17 to
the picosecond, and clk_msg moved by at most 3 ps. The latest pclk register
arrives 36 ps later at ss (1.840 against 1.804 ns), so pclk's skew rose from
0.053 to 0.081 ns against its limit of 0.8 ns. The ratios are those of r17
to three places, so the fast targets stay at 1.63, 1.94 and 2.16 ns. The
worst port slack is still +0.199 ns, output hold of ``obuf_*`` at ff. The
largest change is ``apb_*`` input setup at ss, +10.197 ns against +10.435.

The 8.0 ns bound of the raw resets to the monitors was timed as in r17, on
the ECO's DEF with its extracted parasitics, one corner a session, by the
same short OpenROAD script pointed at the ECO's files (``report_checks
-path_delay max`` from the three reset ports to every ``SET_B`` pin of a
monitor). It found 36 pins (``set pins: 36``). The worst path at both
corners is still ``rst_smp_n`` to
``u_smp_cfg_mirror.src_link.monitor.echo_block``, with +1.391 ns at ss and
+5.372 ns at ff (+5.373 ns in r17):

.. code-block:: text

   u_smp_cfg_mirror.src_link.monitor.echo_block$_DFF_PP1_/SET_B (sky130_fd_sc_hd__sdfstp_1)    8.33    6.94    1.39 (MET)   (ss)
   u_smp_cfg_mirror.src_link.monitor.echo_block$_DFF_PP1_/SET_B (sky130_fd_sc_hd__sdfstp_1)    8.11    2.74    5.37 (MET)   (ff)

Hand-off views
--------------

The views were written from the ECO's results into the run's build folder,
and the netlist, the parasitics and the GDS with its pins were added as
``make handoff`` does:

.. code-block:: sh

   make -f tools/tools.mk handoff-views VARIANT=eco BUILD=/var/cache/dwo/build/flow \
       HANDOFF=build/handoff THREADS=4
   cp $ECO/6_final.v build/handoff/dwo.v
   cp $ECO/6_final.spef build/handoff/dwo.spef
   $PYTHON_EXE scripts/gds_pins.py $ECO/6_final.gds build/handoff/dwo.gds
   VIEWS=build/handoff VIEW_CORNER=ss_100C_1v60 READBACK_OUT=build/readback_ss_100C_1v60 \
       openroad -no_init -exit -threads 4 scripts/readback_views.tcl
   VIEWS=build/handoff VIEW_CORNER=ff_n40C_1v95 READBACK_OUT=build/readback_ff_n40C_1v95 \
       openroad -no_init -exit -threads 4 scripts/readback_views.tcl

The views took 35 s, the GDS 8 s (``871 pin shapes copied to datatype
20``) and each read-back 8 s. The fast targets of the read-back (0.408, 0.430
and 0.432) are the ratios of this layout as well. Both corners end in
``READBACK PASS``:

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

The abstract has 269 pins with 871 shapes, and the GDS and both views agree
with it on every pin. It is identical to the abstract of r17, so the spans
of every pin group are those of 1.1 (``obuf_*`` y 1,381.95 to 1,486.97 um on
the east edge, ``cor_*`` y 1,050.11 to 1,248.97 um on the west).

The chip's allowed latency window was derived from these slacks as in r17,
each edge of the window moved from the target (at ff the target rounded to
10 ps) by the smaller of the two slacks that a move in that direction spends,
and rounded inwards to 10 ps. Against r17 the window moved for ``trk_*`` at
ss (1.01 to 6.40 ns, was 1.00 to 6.40) and for ``apb_*`` (1.06 to 8.32 ns at
ss, was 1.04 to 8.28, and 0.58 to 3.02 ns at ff, was 0.57 to 3.00). The other
edges are unchanged.

``dwo.v``, ``dwo.spef`` and ``dwo_func.sdc`` were read flat at ss in another
short OpenROAD session, with the kit's Liberty and the SRAM view, and again
with ``constraints/func.sdc`` in place of the written constraints
(``report_checks -group_path_count 1``). The worst slack of every path group,
in ns, was the same with both:

.. code-block:: text

   setup  asynchronous  u_phase_eval.s3_x[26]$_DFF_PP0_/RESET_B                          3.97
   setup  path delay    u_smp_cfg_mirror.src_link.monitor.echo_block$_DFF_PP1_/SET_B     1.39
   setup  clk_msg       u_track_in.remainder[15]$_DFFE_PP0P_/D                           4.82
   setup  clk_smp       g_lane[0].u_clock_gate.gate/GATE                                 0.97
   setup  pclk          u_apb_regs.apb_prdata[10]$_DFF_PP0_/D                           13.34
   hold   asynchronous  u_msg_cfg_mirror.src_link.req$_DFF_PP0_/RESET_B                  0.83
   hold   clk_msg       u_msg_store.word_valid[1418]$_DFFE_PP0P_/SCD                     0.68
   hold   clk_smp       u_ingest.in_lag[2]$_DFF_PP0_/D                                   0.44
   hold   pclk          u_apb_regs.p2[112]$_DFFE_PP0P_/D                                 0.63

Only the pclk groups and clk_msg setup differ from r17 (pclk setup 13.34
against 13.57 ns, now at read data bit 10, pclk hold 0.63 against 0.66 ns,
clk_msg setup 4.82 against 4.83 ns). The parasitics gave 293 warnings on the
57 antenna diodes, which the netlist leaves out.

At zero input slew the timing views' clock-tree paths at ss lie 0.27 ns
(clk_smp), 0.13 ns (clk_msg) and 0.33 ns (pclk) below the extracted
insertion, as in r17.

Power and IR
------------

Run from the project's root, with the outputs in the run's build folder::

  signoff run signoff/dwo_eco.toml --only power,ir --out build/so_power -j 4

It ended in ``SIGNOFF PARTIAL dwo-eco (not signed off): 2 passed`` (power
2,082 s, IR 2,244 s, 37 min in all), with these items::

  total: 216 mW on the run test=workload,even_prn=6,same_subframe, mode func, corner tt_025C_1v80
  drop/VDD: 0.57944 % (at most 3), 10.4 mV at u_delay_line.g_macro[5].sram.macro (1877.87, 820.63)
  drop/VSS: 0.57844 % (at most 3), 10.4 mV at u_delay_line.g_macro[5].sram.macro (1877.87, 820.63)

``power_mw`` in the report is 216.01 (215.97 in r17), and the drops are
those of r17 within 0.0001%. The ECO's twelve flops and 146 buffers change
the total by 0.04 mW and leave the drops as they were. The figures rest on
the SRAMs' typical view and the 8 and 3 mW given for each SRAM, so they are
estimates. This is a partial run, not a sign-off.

Most of the 37 min went into compiling the bench for the activity, about 29
min for one C++ file of 18 MB, where r17's run took 390 s for power and 527 s
for IR in all.

Scan
----

The floorplan check on the ECO's DEF (``scripts/check_floorplan.tcl``, as
``make VARIANT=eco STAGE=6_final check`` runs it, with no picture) read the
DEF through a link in build/flow/results/sky130hd/dwo/eco, because it looks
for the SRAM views four folders above the DEF. It ended in
``all checks passed`` and found ``18323 of 18323 scan flops on chains``, none
of another domain, every chain ending at its ``scan_out``.

.. code-block:: sh

   make VARIANT=eco BUILD=/var/cache/dwo/build/flow SCAN_BUILD=build/scan scan-sim

The chain tracer found 18,323 of 18,323 scan flops on the 24 chains and
exited with 0. The new flops lengthened chains 10 and 15 (791), 16 (750) and
23 (598, with all eight new pclk flops), and chain 17 is now 749 long. The
simulation compared 19,917 bits with no mismatch or unknown::

  chain 23 length  598 compared  662 of  662 mismatches 0 unknown 0 clock pclk
  SCAN PASS
  simulator exit 0

Not run here
------------

DRC, LVS, timing and every other check of the sign-off command, which the
ECO's own sign-off run makes. The bad-input cases of the scan simulation and
of the read-back, since neither script has changed since r17. No layout
picture was drawn.
