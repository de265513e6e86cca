r17: figures of the released layout
===================================

The layout of release 1.1 was rebuilt by ``make final`` from an empty build
folder at fbfdfff, whose RTL and layout scripts are those of 1.1, on a
machine of 15 cores, and measured with the own scripts, the sign-off
command's power and IR checks alone, and the read-back of the hand-off views.
The integration notes and the README take their layout figures from this
run.

The flow gave the results of r16 (``make flow-results``)::

  PASS flow results: router DRC 0, unrouted 0, unconstrained 0, setup WNS 0.209 ns, hold WNS 0.110 ns

The routed database's checksum, as the flow's log prints it, begins
``f7d7351dabfe43219e77`` after fill.

Clocks and ports
----------------

``make STAGE=6_final clocks`` and ``make STAGE=6_final outside`` read the
routed layout with its extracted parasitics::

  clock    corner  registers  min      max      skew     target  skew limit
  clk_smp  slow        12650  3.131    3.378    0.247    4.00    0.60
  clk_smp  fast        12650  1.263    1.367    0.104    4.00    0.60
  clk_msg  slow         4498  2.195    2.325    0.130    4.50    0.70
  clk_msg  fast         4498  0.927    1.005    0.078    4.50    0.70
  pclk     slow         1181  1.752    1.804    0.053    5.00    0.80
  pclk     fast         1181  0.750    0.778    0.028    5.00    0.80
  all clocks within their insertion and skew limits

  clock    mean slow  mean fast  ratio  target slow  target fast
  clk_smp  3.270      1.334      0.408  4.00         1.63
  clk_msg  2.282      0.982      0.430  4.50         1.94
  pclk     1.778      0.767      0.432  5.00         2.16
  PASS port timing against the target insertion, every slack positive

The worst port slack is +0.199 ns, output hold of ``obuf_*`` at ff, as in
r16.

The 8.0 ns bound of the raw resets to the monitors was timed on the routed
DEF with the extracted parasitics, one corner a session, by a short
OpenROAD script (``report_checks -path_delay max`` from the three reset ports
to every ``SET_B`` pin of a monitor, 36 pins). The worst path at both corners
is ``rst_smp_n`` to ``u_smp_cfg_mirror.src_link.monitor.echo_block``, with
+1.391 ns at ss and +5.373 ns at ff.

Hand-off views
--------------

``make handoff`` wrote the views in 55 s. ``scripts/readback_views.tcl`` read
each timing view in a session of its own with the abstract and the GDS. Its
fast-corner targets were set to the ratios of this layout (0.408, 0.430 and
0.432, in place of the 0.41, 0.42 and 0.43 of release 1.0), so that they agree
with ``outside``. Both corners end in ``READBACK PASS``:

.. code-block:: text

   ports  setup in  setup out  hold in  hold out      (ss)
   cor    0.637     1.835      1.273    1.010
   obuf   1.045     2.785      2.416    0.689
   trk    4.292     9.594      3.508    1.901
   apb    10.435    19.170     3.968    3.287
   scan   1.927     3.257      1.456    0.797
   reset  3.731     -          -        -

   ports  setup in  setup out  hold in  hold out      (ff)
   cor    2.211     2.913      0.476    0.288
   obuf   3.569     4.494      0.899    0.199
   trk    8.853     11.301     1.414    0.625
   apb    18.647    22.568     1.592    0.844
   scan   4.133     4.876      0.532    0.282
   reset  7.232     -          -        -

The abstract has 269 pins with 871 shapes, and the GDS and both views agree
with it on every pin. ``obuf_*`` spans y 1,381.95 to 1,486.97 um on the east
edge.

``dwo.v``, ``dwo.spef`` and ``dwo_func.sdc`` were read flat at ss in another
short OpenROAD session, with the kit's Liberty and the SRAM view, and again
with ``constraints/func.sdc`` in place of the written constraints. The worst
slack of every path group was the same with both (``report_checks
-group_path_count 1``): setup +0.97 ns (``g_lane[0].u_clock_gate.gate``,
clk_smp), +1.39 ns on the 8.0 ns reset bound, +3.97 ns of recovery at a
domain release and hold +0.44 ns at ss. The parasitics gave 279 warnings on the 55
antenna diodes, which the netlist leaves out.

Power and IR
------------

::

  signoff run signoff/dwo.toml --only power,ir --out build/signoff_ir -j 4

It ended in ``SIGNOFF PARTIAL dwo (not signed off): 2 passed`` (power 390 s,
IR 527 s), with these items::

  total: 216 mW on the run test=workload,even_prn=6,same_subframe, mode func, corner tt_025C_1v80
  drop/VDD: 0.57944 % (at most 3), 10.4 mV at u_delay_line.g_macro[5].sram.macro (1877.87, 820.63)
  drop/VSS: 0.57839 % (at most 3), 10.4 mV at u_delay_line.g_macro[5].sram.macro (1877.87, 820.63)

Both rest on the SRAMs' typical view and the 8 and 3 mW given for each SRAM,
so they are estimates. This is a partial run, not a sign-off.

Scan
----

``make STAGE=6_final check`` found 18,311 of 18,311 scan flops on the 24
chains, none mixing domains or ending on a synchronizer's first stage, and
drew the layout picture (r17_route.png, ``PICTURE_SCALE=3.12``, reduced to
256 colours). ``make scan-sim`` compared 19,857 bits with no mismatch or
unknown and printed ``SCAN PASS``.

Not run here
------------

DRC, LVS and timing by the sign-off command. The release run r16 made them
on the same layout.
