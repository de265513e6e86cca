Read-back of the hand-off views
===============================

The hand-off views of r13 were made by ``make handoff`` in the clean clone of
a7d9bcd after its sign-off run, with the constraint sessions given the SRAM
view beside the cell library (de1f741, 271b7e2), into the clone's
build/flow/handoff. r13 is the layout that release 1.0 is built from. Its
sign-off run passed 28 checks and failed the mutation check of the testbench
alone (25 of 30 caught, 83.333% against at least 85%)::

  SIGNOFF FAIL dwo (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

``scripts/readback_views.tcl`` read the views in a fresh OpenROAD session, as
the chip would: the technology LEF and ``dwo.lef``, the kit's Liberty and one
timing view of the block, and a top (``chip_top``) that instantiates the block
and takes its ports as its own. It compares the pins of the abstract with
those of the GDS (``scripts/gds_pin_list.py`` in KLayout) and with those of
the timing view, and times every port against the budgets of
``constraints/func.sdc`` of a7d9bcd, counted from the chip's clock at the
target insertion (4.0, 4.5 and 5.0 ns at ss, 1.64, 1.89 and 2.15 ns at ff).
Both were run from the root of the clone with the scripts of this tree, and
each corner took about 9 s.

.. code-block:: sh

   VIEWS=/var/cache/dwo/build_rec/flow/handoff VIEW_CORNER=ss_100C_1v60 READBACK_OUT=/var/cache/dwo/build/integ2/readback_ss_100C_1v60 \
       openroad -no_init -exit -threads 2 scripts/readback_views.tcl
   VIEWS=/var/cache/dwo/build_rec/flow/handoff VIEW_CORNER=ff_n40C_1v95 READBACK_OUT=/var/cache/dwo/build/integ2/readback_ff_n40C_1v95 \
       openroad -no_init -exit -threads 2 scripts/readback_views.tcl
   $PYTHON_EXE scripts/gds_pin_list.py /var/cache/dwo/build_rec/flow/handoff/dwo.gds dwo

Scripts
-------

Neither script has changed since the read-back of r10, so the bad-input
cases below were not run again. The read-back leaves out every statement of
the constraints that names pins, cells, nets or library cells, with any
statement that uses a variable that they set, because such objects lie inside
the block and do not exist at the top. It prints what it left out (four
statements of ``constraints/func.sdc``: ``set``, ``set_max_delay`` and two
``set_timing_derate``) and fails on any warning or error while it reads the
rest, or if the file ends inside a statement. The timing views lack those
statements too, so the result is the same.

Every pin shape of the GDS must be in the abstract as well as the reverse,
every pin shape must be drawn box for box on the drawing datatype (20), since
that is the datatype that the chip's extraction sees, every signal pin must
touch exactly one edge, and the timing view must give each pin the direction
of the abstract.

Pins
----

The abstract, the GDS and both timing views agree on every pin.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - outline of the abstract and of the GDS
     - 3,120 by 2,080 um, both
   * - pins of the abstract
     - 269 (267 signals, VDD, VSS) with 871 shapes
   * - shapes of the abstract drawn in the GDS on the same layer, box and name, and the reverse
     - 871 of 871, 0 extra
   * - pin shapes of the GDS also on the drawing datatype
     - 871 of 871 (``gds_pin_list.py`` prints 871 ``pin`` lines and nothing else)
   * - pin shapes or labels of the GDS without a name or outside a pin
     - 0
   * - signal pins on exactly one edge
     - 267 of 267
   * - pins of the timing views not in the abstract, or with another direction
     - 0, 0

.. code-block:: text

   edge   group    layer  pins  shapes  span along the edge (um)
   east   obuf     met3     67      67  1396.910 to 1486.970
   east   VDD      met5      1     150  37.280 to 2051.680
   east   VSS      met5      1     152  23.680 to 2065.280
   north  apb      met2     81      81  50.760 to 900.060
   north  trk      met2     22      22  807.920 to 827.380
   south  clk      met2      2       2  2292.800 to 2726.260
   south  pclk     met2      1       1  2319.480 to 2319.620
   south  presetn  met2      1       1  2416.080 to 2416.220
   south  rst      met2      2       2  2291.880 to 2453.020
   south  scan     met2     49      49  2259.680 to 2858.740
   south  test     met2      1       1  2437.240 to 2437.380
   west   cor      met3     41      41  1050.110 to 1248.970
   west   VDD      met5      1     150  37.280 to 2051.680
   west   VSS      met5      1     152  23.680 to 2065.280

The signal groups keep the spans of r10. Only the clock, reset and
``test_mode`` pins moved within the south group.

Port timing
-----------

.. list-table:: Worst port slack of the views against the target insertion, r13 (ns)
   :header-rows: 1

   * - ports
     - setup in, ss / ff
     - setup out, ss / ff
     - hold in, ss / ff
     - hold out, ss / ff
   * - ``cor_*``
     - +0.588 / +2.202
     - +2.129 / +2.996
     - +1.232 / +0.470
     - +0.705 / +0.179
   * - ``obuf_*``
     - +0.954 / +3.492
     - +2.907 / +4.522
     - +1.828 / +0.752
     - +0.634 / +0.153
   * - ``trk_*``
     - +5.202 / +9.095
     - +9.487 / +11.334
     - +3.958 / +1.552
     - +1.985 / +0.574
   * - ``apb_*``
     - +10.510 / +18.714
     - +19.004 / +22.549
     - +3.944 / +1.580
     - +3.075 / +0.820
   * - ``scan_in``, ``scan_out``
     - +1.740 / +4.105
     - +3.408 / +4.930
     - +1.457 / +0.516
     - +0.663 / +0.186
   * - ``rst_smp_n``, ``rst_msg_n``, ``presetn``
     - +2.972 / +6.966
     - none
     - none (false path)
     - none

The read-back ends in ``READBACK PASS`` at both corners, with exit code 0::

  PASS  0 warnings or errors reading the budgets
  PASS  0 worst paths with negative slack against the target insertion
  PASS  0 ports without a timed path
  READBACK PASS

The ``cor_*`` input setup miss of r10 (-0.227 ns at ss) is closed, with
+0.588 ns, and so are the ``scan_out`` hold misses of chains 17 to 23 and of
``scan_out[2]``. The worst scan output now holds by +0.663 ns at ss and
+0.186 ns at ff.

The timing views reproduce flat timing. The port check of the layout
(``make STAGE=6_final outside``, which now reads the extracted parasitics) gave
the same figures on r13 within 0.008 ns at ss, for example +0.588 ns for
``cor_*`` input setup and +0.705 ns for its output hold, and ended in
``PASS port timing against the target insertion, every slack positive``. At ff
it agrees within 0.01 ns for ``clk_smp`` and ``pclk``. For ``trk_*`` it
differs by up to 0.04 ns, because that check scales the target by the
layout's own ratio (0.427, 1.92 ns) and the read-back by 0.42 (1.89 ns).

Clock arrival
-------------

.. list-table:: Register insertion and skew, r13 (ns, extracted), min / max, skew
   :header-rows: 1

   * - clock
     - registers
     - ss
     - ff
   * - clk_smp
     - 12,642
     - 3.103 / 3.434, 0.331
     - 1.182 / 1.411, 0.229
   * - clk_msg
     - 4,490
     - 2.056 / 2.174, 0.117
     - 0.863 / 0.938, 0.076
   * - pclk
     - 1,173
     - 1.738 / 1.804, 0.066
     - 0.741 / 0.773, 0.032

These come from ``scripts/clock_report.tcl`` in the own checks of r13 (``make
STAGE=6_final clocks``), which reads the routed layout with the flow's SPEF at
both corners and ended in ``all clocks within their insertion and skew
limits``. The estimated figures of the r10 record are no longer made. The
mean arrival at the port registers is 3.332, 2.132 and 1.782 ns at ss and
1.368, 0.911 and 0.763 ns at ff, ratios of 0.410, 0.427 and 0.428 (port
check). The clock-tree-path values of the timing views leave out the
``buf_2`` driver of the clock port and are read at zero input slew, so they
lie 0.12 ns (clk_smp, 2.986 to 3.317 ns), 0.34 ns (clk_msg) and 0.27 ns
(pclk) below the extracted insertion at ss.

Netlist, parasitics and constraints
-----------------------------------

``dwo.v`` and ``dwo.spef`` are byte for byte the flow's ``6_final.v`` and
``6_final.spef`` of r13. ``scripts/scan_chains.py`` traced 24 chains with
18,287 of 18,287 scan flops in that netlist, and ``make scan-sim`` in the own
checks of r13 compared 19,853 bits with no mismatch or unknown and printed
SCAN PASS.

``dwo_func.sdc`` keeps the SRAM derates::

  set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
  set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]

``dwo.v``, ``dwo.spef`` and ``dwo_func.sdc`` were read flat in another session
at ss, with the kit's Liberty and the flow's SRAM view. The constraints read
without a warning and give a worst setup slack of +1.083 ns
(``u_phase_eval.s2_x_rows[29]``, clk_smp), +1.609 ns on the 8.0 ns reset
bound and a worst hold slack of +0.401 ns (``u_ingest.in_epoch[7]``).
``constraints/func.sdc`` read in its place gives the same slack in every path
group, so the exported constraints now lose nothing that the timing of the
block uses. The parasitics gave 343 warnings on the antenna diodes, for
example::

  [WARNING STA-1648] /var/cache/dwo/build_rec/flow/handoff/dwo.spef line 188654, instance ANTENNA_48:DIODE not found.

The routed layout holds 65 antenna diodes (``sky130_fd_sc_hd__diode_2``),
which the netlist leaves out with the other physical-only cells, so a flat
timing run misses their pin loads, and an LVS that takes ``dwo.v`` for the
block's schematic must add them.

The 8.0 ns bound on the raw resets' routes to the monitors, which is not in
the timing views, is met in the routed block with the extracted parasitics by
+1.635 ns at ss (``rst_smp_n`` to ``u_smp_cfg_mirror.src_link.monitor.first``)
and +5.421 ns at ff, on all 24 set pins.

Power
-----

The sign-off run of r13 passed its IR check (``PASS  ir  2 of 2 items
passed``) but printed no per-rail figures, and its report was not kept. The
IR check alone was therefore run on the r13 layout, with its own output
folder::

  signoff run signoff/dwo.toml --only ir -j 2 --out /var/cache/dwo/build/integ2/so_ir

It took 707 s and ended in ``SIGNOFF PARTIAL dwo (not signed off): 1
passed``. Its report gives the static drop of the workload's power (215.125
mW at tt and 1.8 V as in the sign-off run, with 8 mW in each SRAM, 119.5 mA
on each rail, from the instance powers that each rail's run reads)::

  pass drop/VDD: 0.57417 % (at most 3), 10.3 mV at u_delay_line.g_macro[5].sram.macro (1877.87, 820.63)
  pass drop/VSS: 0.57317 % (at most 3), 10.3 mV at u_delay_line.g_macro[5].sram.macro (1877.87, 820.63)

That is a partial run on the r13 layout, not a sign-off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - views of r10
     - views of r13
   * - scan flops, chain lengths (clk_smp, clk_msg, pclk)
     - 18,251, 789 and 788 / 745 / 583 and 582
     - 18,287, 790 and 789 / 748 and 747 / 587 and 586
   * - ``cor_*`` input setup at ss
     - -0.227 ns
     - +0.588 ns
   * - worst ``scan_out`` hold, ss / ff
     - -0.436 / -0.291 ns (``scan_out[17]``, ``scan_out[22]``)
     - +0.663 / +0.186 ns
   * - worst functional output hold at ff
     - +0.197 ns (``obuf_*``)
     - +0.153 ns (``obuf_*``)
   * - reset ports, setup at ss / ff
     - +2.570 / +6.796 ns
     - +2.972 / +6.966 ns
   * - clk_smp insertion at ss, extracted
     - 2.833 to 3.132 ns, skew 0.299 ns
     - 3.103 to 3.434 ns, skew 0.331 ns
   * - SRAM derates in ``dwo_func.sdc``
     - missing
     - 0.90 and 1.10
   * - read-back verdict, ss / ff
     - READBACK FAIL / READBACK FAIL
     - READBACK PASS / READBACK PASS
   * - static drop on VDD
     - 0.587%
     - 0.574% (partial run on the r13 layout)

Bad inputs
----------

Each check was seen to fail once. Every case below exits 1 at ss.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - abstract with ``cor_valid`` moved 0.46 um north
     - ``FAIL  1 pin shapes of the abstract not drawn in the GDS with their name {cor_valid met3 0.000 1219.210 0.800 1219.510}``
       and ``FAIL  1 pin shapes of the GDS not in the abstract with their name {cor_valid met3 0.000 1218.750 0.800 1219.050}``
   * - abstract with ``obuf_valid`` moved 1 um inside the outline
     - ``FAIL  1 signal pins not on exactly one edge {obuf_valid {inside}}``, and both shape checks
   * - abstract without ``trk_bit``
     - ``FAIL  267 pins in the timing view, 0 only in the abstract , 1 only in the timing view trk_bit``,
       ``FAIL  1 pin shapes of the GDS not in the abstract`` and ``FAIL  1 warnings or errors reading the budgets
       {[WARNING STA-0366] port 'trk_bit' not found.}``
   * - timing view with ``obuf_ready`` as an output
     - ``FAIL  1 pins with another direction in the timing view {obuf_ready INPUT/output}`` and
       ``FAIL  1 ports without a timed path obuf_ready``
   * - the flow's GDS, without the pin copies on the drawing datatype
     - ``FAIL  871 pin shapes or labels of the GDS unnamed, stray or not drawn`` and
       ``FAIL  871 pin shapes of the abstract not drawn in the GDS with their name``
   * - constraints with ``cor_channel`` misspelt
     - ``FAIL  1 warnings or errors reading the budgets {Error: budgets.sdc, 35 stoi}``
   * - constraints ending in an open bracket
     - ``FAIL  constraints end inside a statement: set_load 0.020 [all_outputs``
   * - views without the GDS, and ``PYTHON_EXE`` pointing at no file
     - ``FAIL  missing .../dwo.gds`` and ``FAIL  GDS pins not read: couldn't execute "/nonexistent/python3"``

These cases were run on the views of r10, and every case with a whole set of
views also showed the port misses of those views.

Not checked
-----------

Only the constraints of ``func`` were read against the timing views, so the
views say nothing of the ``idle`` and ``shift`` modes, and ``dwo_idle.sdc``
and ``dwo_shift.sdc`` were not read at all. The flat read was made at ss only.
The obstructions of the abstract, its antenna figures and the layers inside
the outline were not compared with the GDS. The SRAM paths inside the timing
views rest on the macros' typical view. The bad-input cases were not run
again, since neither script changed. The sign-off of r13 failed on the
mutation check of the testbench, which the read-back does not touch.

Release 1.1
-----------

The views of r16 (release 1.1, ``make handoff`` in the clean clone of
0b4e749) were read back with the same scripts and commands, pointed at that
clone's build/flow/handoff. Both corners gave ``READBACK PASS``, with every
item of the tables above passing: outline 3,120 by 2,080 um, 871 pin shapes
of the abstract drawn in the GDS and none extra, 267 pins in each timing view
with the abstract's directions, every signal pin on one edge, no warning
reading the budgets, every port timed, and no negative slack against the
target insertion at ss or at ff. ``gds_pin_list.py`` printed 871 ``pin``
lines and the outline.
