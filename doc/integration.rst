DWO integration notes
=====================

``dwo`` is placed in the chip as one hard block of 3,120 by 2,080 um on
sky130hd, with one supply pair (``VDD``, ``VSS``) fed on met5 at its west and
east edges, three asynchronous clocks and three modes. Its signal pins lie on
the outline and face the blocks that it talks to: the correlator bank on the
west, the occultation data buffer on the east, the tracking link and the bus
on the north, and clocks, resets and test on the south. The chip sees the
block only through its hand-off views (below). Ports and registers are given
in the interface description, and the order in which the clock controller
starts, stops and resets the domains in the Reset and clock-stop sequence.

Every figure on this page comes from the layout of release 1.2 and names the
run that made it. That layout is the routed layout of release 1.1 with the
functional ECO that fixes RV2-5 of the design review (``make eco``). r23
measured it with the own scripts and the sign-off command's power and IR
checks, and read its hand-off views back as the chip reads them. The layout
that r23 measured has the same DEF, netlist, parasitics and database, byte
for byte, as the one that the release run of r23 built from a clean checkout.
The figures rest on the extracted parasitics of the ECO's layout.

.. list-table:: Main figures (r23, extracted)
   :header-rows: 1

   * - figure
     - value
   * - insertion at ss, clk_smp / clk_msg / pclk, min to max (ns)
     - 3.131 to 3.378 / 2.197 to 2.326 / 1.759 to 1.840
   * - skew at ss, clk_smp / clk_msg / pclk (ns)
     - 0.247 / 0.128 / 0.081
   * - insertion at ff, clk_smp / clk_msg / pclk, min to max (ns)
     - 1.263 to 1.367 / 0.930 to 1.005 / 0.755 to 0.794
   * - mean arrival at the port registers, ss and ff (ns)
     - 3.270, 2.284, 1.792 and 1.334, 0.983, 0.774
   * - worst port slack against the target insertion (ns)
     - +0.199 (``obuf_*`` output hold, ff)
   * - static IR drop, estimate
     - 0.579% (10.4 mV)
   * - power in the workload, estimate
     - 216.0 mW
   * - scan flops on 24 chains
     - 18,323

Release 1.3
-----------

Release 1.3 is a drop-in revision of release 1.2 that lowers its power with
clock gates (the specification, Power). Its registers and ID are those of
1.2, so both revisions read the ID version 0x02. It also mends faults that
release 1.2 shows at its ports, so software can tell the two apart only by
these outcomes:

- a span whose bits were all confirmed, some refused a replay at the span's
  release, carries ``obuf_status`` bit 1 clear in 1.3 and set in 1.2;
- a span whose lag 15 waited on ``obuf_*`` while the next span started is
  sent whole with ``obuf_last`` in 1.3, and loses lag 15 in 1.2 when that
  next span is dropped;
- 1.3 predicts bits after a clk_smp restart from the HOWs decoded while
  clk_smp was in reset, keeps predicting after a confirmation that names no
  bit, rebuilds each bit from the store's words as they stand, and reduces a
  HOW count of 100,800 or more, so PREDICTIONS 15:0 counts more bits in
  those cases;
- a reset of clk_smp or clk_msg alone, asserted at any phase, leaves the
  configuration copies wholly old or wholly new in 1.3.

Its abstract has the same size and the same pins at the same
places, and its SRAMs stand at the same places in the same orientations, as
``make drop-in`` checks against ``release/1.2.pins``, which was written from
r23's views. The port budgets, modes and reset and clock-stop sequence are
unchanged. Until release 1.3 is released, the figures on this page are those
of release 1.2, and 1.3's own stand in its sign-off record (r30).

Abstract
--------

The core lies about 10 um inside the outline on every side. The ring between
them carries the pin wires and the ends of the met5 straps, so the chip may
abut the outline. The abstract obstructs nwell, pwell, li1 and met1 to met5
over the whole outline. That outline is the keep-out that the chip must
respect, and no wire of the chip may cross the block on any layer, met5
included. The chip reaches the block only through the pins below. The ECO
moved no pin, and the abstract written from its layout is identical to that
of release 1.1.

.. list-table:: Pins of the abstract (r23)
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pins
     - span along the edge
   * - west
     - ``cor_*``
     - met3
     - 41
     - y 1,050.1 to 1,249.0 um
   * - east
     - ``obuf_*``
     - met3
     - 67
     - y 1,382.0 to 1,487.0 um
   * - north
     - ``apb_*``
     - met2
     - 81
     - x 50.8 to 900.1 um
   * - north
     - ``trk_*``
     - met2
     - 22
     - x 807.9 to 827.4 um, among the ``apb_*`` pins
   * - south
     - ``clk_smp``, ``clk_msg``, ``pclk``, ``rst_smp_n``, ``rst_msg_n``,
       ``presetn``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - met2
     - 56
     - x 2,259.7 to 2,858.7 um
   * - west and east
     - ``VDD``, ``VSS``
     - met5
     - 150 and 152 strap ends
     - every strap, both ends (Power)

A met2 pin is 0.14 by 0.485 um and a met3 pin 0.8 by 0.3 um, each on the
outline. The abstract carries the antenna gate and metal areas of each signal
pin for the chip's antenna check. Inside, signals are routed on met1 to met4
and the clock trees on met3 and met4 (floorplan check, r23). The supply grid
has met1 rails, met4 straps of 1.6 um at a pitch of 27.14 um and met5 straps
of 1.6 um at a pitch of 27.2 um, which run east and west across the whole
block. The macros' met4 rings join the met5 straps.

Power
-----

Each supply is fed only at the ends of its met5 straps, and the chip must
feed every strap at both ends. A strap end has a square of 1.6 um on the
outline and a feed shape of 10 by 1.6 um behind it (x 0 to 10 um and 3,110 to
3,120 um), both part of the pin.

.. list-table:: met5 straps
   :header-rows: 1

   * - supply
     - straps
     - centre lines
   * - ``VDD``
     - 75
     - y = 38.08 + 27.2 n um, n = 0 to 74
   * - ``VSS``
     - 76
     - y = 24.48 + 27.2 n um, n = 0 to 75

The requirements' static IR-drop limit of 3% (54 mV at 1.8 V) covers the
whole path from the chip's supply to the cells, and the drops of the
levels add. The block's own drop was computed with a source at the centre of
every feed shape (x 5 and 3,115 um), so the rest of the limit is left to the
chip's grid up to the strap ends. The figures below come from the sign-off
command's power and IR checks in the whole sign-off run of the ECO's layout
(r22), on the same layout as r23. The
current is the power over 1.8 V.

.. list-table:: Power figures (r22, estimates)
   :header-rows: 1

   * - figure
     - value
   * - power in the workload, tt, 1.8 V
     - 216.0 mW, with 8 mW in each SRAM
   * - current on each rail
     - 120.0 mA
   * - static drop, ``VDD``
     - 0.579% (10.4 mV, at ``u_delay_line.g_macro[5]``)
   * - static drop, ``VSS``
     - 0.578% (10.4 mV)
   * - left to the chip, each rail
     - 2.42% (43.6 mV)

Clocks
------

The chip's tree is to reach its registers at each port of the block at the
target insertion. The targets are given at ss. At ff each is scaled by the
ratio of the block's own mean insertion at ff to that at ss (the
specification, Floorplan and clocking), because the chip's tree is built from
the same clock buffers.

.. list-table:: Clocks and target insertion
   :header-rows: 1

   * - clock
     - period, func
     - target at ss
     - ratio ff to ss
     - target at ff
   * - ``clk_smp``
     - 9.775 ns
     - 4.0 ns
     - 0.408
     - 1.63 ns
   * - ``clk_msg``
     - 24.437 ns
     - 4.5 ns
     - 0.430
     - 1.94 ns
   * - ``pclk``
     - 40.0 ns
     - 5.0 ns
     - 0.432
     - 2.16 ns

The block's own trees are shorter than the targets and within their skew
limits (0.6, 0.7 and 0.8 ns). The own check reads them on the extracted
parasitics of the routed layout, as the views do. The figures include the
``buf_2`` driver that the constraints put on each clock port. At ss the
earliest pin of ``clk_smp`` and of ``clk_msg`` is an SRAM clock pin. The
twelve flops of the ECO (two on ``clk_smp``, two on ``clk_msg`` and eight on
``pclk``) joined existing leaves, and only ``pclk`` moved by more than 3 ps.
Its latest register arrives 36 ps later at ss than in release 1.1.

.. list-table:: Insertion at the registers, min to max, and skew (ns, r23, extracted)
   :header-rows: 1

   * - clock
     - registers
     - ss
     - ff
   * - ``clk_smp``
     - 12,652
     - 3.131 to 3.378, 0.247
     - 1.263 to 1.367, 0.104
   * - ``clk_msg``
     - 4,500
     - 2.197 to 2.326, 0.128
     - 0.930 to 1.005, 0.075
   * - ``pclk``
     - 1,189
     - 1.759 to 1.840, 0.081
     - 0.755 to 0.794, 0.039

Port budgets
~~~~~~~~~~~~

The port budgets are the input and output delays of the block's functional
constraints. Inside the block they count from the block's own mean clock
arrival at the port registers, which is 3.270, 2.284 and 1.792 ns at ss and
1.334, 0.983 and 0.774 ns at ff with extracted parasitics (r23). At the chip
they count from the chip's clock edge at its registers, with that edge at the
target insertion of the corner and the block's clock pins at 0 ns. The views
were timed so at both corners, and every minimum delay is 0 ns.

.. list-table:: Budgets and worst slack of the views (r23)
   :header-rows: 1

   * - ports
     - clock
     - maximum input and output delay
     - worst setup slack, ss / ff
     - worst hold slack, ss / ff
   * - ``cor_*``
     - ``clk_smp``
     - 6.35 ns
     - +0.637 / +2.211 ns (input)
     - +1.010 / +0.288 ns (output)
   * - ``obuf_*``
     - ``clk_smp``
     - 4.4 ns
     - +1.045 / +3.569 ns (input)
     - +0.689 / +0.199 ns (output)
   * - ``trk_*``
     - ``clk_msg``
     - 12.2 ns
     - +4.257 / +8.841 ns (input)
     - +1.902 / +0.626 ns (output)
   * - ``apb_*``
     - ``pclk``
     - 16.0 ns
     - +10.198 / +18.472 ns (input)
     - +3.329 / +0.864 ns (output)
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 40% of its period
     - +1.928 / +4.133 ns (input)
     - +0.797 / +0.282 ns (output)

Every port of r23 meets its budget at both corners against the target
insertion, in the views and in the extracted layout alike.

The chip's clock latency at its registers, less that at the block's clock
pin, may move away from the target by the slack that the move uses up. A
later chip edge spends input setup and output hold slack, and an earlier one
spends input hold and output setup slack. With the slacks of the views for
each direction this gives the window below, rounded inwards to 10 ps, which
holds for this layout only.

.. list-table:: Allowed chip latency at its registers after the block's clock pin (ns, r23)
   :header-rows: 1

   * - ports
     - ss
     - ff
   * - ``cor_*``
     - 2.73 to 4.63
     - 1.16 to 1.91
   * - ``obuf_*``
     - 1.59 to 4.68
     - 0.74 to 1.82
   * - ``trk_*``
     - 1.01 to 6.40
     - 0.53 to 2.56
   * - ``apb_*``
     - 1.06 to 8.32
     - 0.58 to 3.02

The raw resets carry no budget. In the constraints each has an input delay of
0 ns, a bound of one clk_smp period (9.775 ns) from the port into the block,
a tighter bound of 8.0 ns on its route to the partner monitors and no hold
check. The timing views keep the first bound as setup arcs to every clock,
with +3.713 ns at ss and +7.225 ns at ff against the target insertion. The
second is met inside the block by +1.391 ns at ss and +5.372 ns at ff on all
36 set pins of the monitors (r23, extracted) and is not in the views.

Resets and modes
----------------

.. list-table:: Modes (constraints of each mode)
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - all three at their periods
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``idle``
     - ``clk_msg``, ``pclk``
     - ``test_mode`` 0, ``scan_en`` 0, ``clk_smp`` 0, ``rst_smp_n`` 0, and
       the clk_smp outputs (``cor_ready``, ``obuf_*``, ``scan_out[15:0]``) at 0
   * - ``shift``
     - all three at 40 ns, same names
     - ``test_mode`` 1, ``scan_en`` 1

Each reset is active low and asserts its domain asynchronously. The domain is
released by its own chain of K flops, K edges of its clock after the port
rises, however short the pulse was. A port also sets the partner monitors in
the crossing ends of the other domains. The clock need not run while a reset
is low.

.. list-table:: Resets (the specification, Resets)
   :header-rows: 1

   * - port
     - domain
     - minimum length
     - K
     - release, clock running
   * - ``rst_smp_n``
     - ``clk_smp``
     - 2 periods, 19.6 ns
     - 8
     - edge 8, at most 78.2 ns
   * - ``rst_msg_n``
     - ``clk_msg``
     - 2 periods, 48.9 ns
     - 5
     - edge 5, at most 122.2 ns
   * - ``presetn``
     - ``pclk``
     - 2 periods, 80 ns
     - 3
     - edge 3, at most 120.0 ns

The clock controller follows the Reset and clock-stop sequence for power-up,
for stopping and restarting ``clk_smp`` between occultations and for
resetting one domain while the others run.

Test
----

Full scan has 18,323 flops on 24 chains (r23), which never mix clock domains
and never end on a synchronizer's first stage. In ``shift`` mode all three
clocks run at 40 ns, and the tester drives the resets like scan data.
``scan_en`` shifts the chains and enables the lane clock gates. ``test_mode``
hands each domain its reset port past the reset chain and stops the partner
ports from reaching the monitors, so that scan controls every flop.

.. list-table:: Scan chains (netlist of the ECO's layout, r23)
   :header-rows: 1

   * - chains
     - clock
     - length
     - ports
   * - 0 to 15
     - ``clk_smp``
     - 789 (chains 4 and 12), 791 (chains 10 and 15), 790 (the others)
     - ``scan_in[15:0]``, ``scan_out[15:0]``
   * - 16 to 21
     - ``clk_msg``
     - 750 (chain 16), 748 (chain 20), 749 (the others)
     - ``scan_in[21:16]``, ``scan_out[21:16]``
   * - 22 and 23
     - ``pclk``
     - 591, 598
     - ``scan_in[23:22]``, ``scan_out[23:22]``

The scan shift simulation traced every chain in the hand-off netlist and
shifted data through all of them at gate level, and 19,917 bits compared with
no mismatch or unknown (r23). It does not cover capture (``scan_en`` low in
test mode), a reset asserted in test mode, the block with ``test_mode`` low,
or any real delay, so the shift timing rests on the ``shift`` constraints
alone (Scan shift simulation, Not checked).

The scan outputs hold by at least +0.797 ns at ss and +0.282 ns at ff for a
chip register clocked at the target insertion (r23), so the chip needs no
delay of its own on them.

Hand-off views
--------------

``make handoff`` writes the views in build/flow/handoff after the ECO's
layout (variant ``eco``). The target ``handoff-views`` writes each timing
view from the routed database and the flow's extracted parasitics in a
session of its own a corner
(flow/handoff.tcl), the abstract in the ss session, and the constraints of
each mode in a session of their own (flow/handoff_sdc.tcl). The netlist and
the parasitics are copies of the flow's, and ``scripts/gds_pins.py`` makes
the GDS. The views were read back by the chip's tools with
``scripts/readback_views.tcl``, which found the abstract, the GDS and both
timing views in agreement on every pin and every port within its budget at
both corners, ending in ``READBACK PASS`` (r23).

.. list-table::
   :header-rows: 1

   * - file
     - use at the chip
     - made from
     - caveats
   * - ``dwo.gds``
     - GDS merge, DRC and LVS
     - the flow's GDS of the ECO's layout, with every pin shape copied from
       the pin datatype (16) to the drawing datatype (20)
     - labels on datatype 5
   * - ``dwo.lef``
     - floorplan and routing
     - the routed database, in the ss session
     - obstructions on every layer over the whole outline
   * - ``dwo_ss_100C_1v60.lib``, ``dwo_ff_n40C_1v95.lib``
     - timing, synthesis and repair around the block
     - the routed netlist and its parasitics under the ``func`` constraints,
       without the ports' driving cell and with no source latency, so the
       arcs carry the block's own tree
     - ``func`` only, and no typical corner
   * - ``dwo.v``
     - gate-level simulation, equivalence and flat timing
     - the routed netlist with the scan chains stitched
     - ``scan_out`` comes from the chains where the RTL ties it low, so an
       equivalence check with the RTL drops it and holds ``scan_en`` at 0.
       The 57 antenna diodes of the layout are left out.
   * - ``dwo.spef``
     - flat timing
     - the flow's extraction of the routed layout
     - one extraction for both corners. It names the antenna diodes, which
       the netlist lacks.
   * - ``dwo_func.sdc``, ``dwo_idle.sdc``, ``dwo_shift.sdc``
     - flat timing of each mode
     - the constraints of each mode, read on the routed database and written
       out whole
     - budgets count from the block's mean arrival, through a reference
       register pin

The SRAMs have a typical view only, which the constraints derate by 10% at
both corners. Every figure that rests on them is an estimate, the block's own
setup slack among them. The written constraints keep that derate (0.90 and
1.10 on the SRAM cell), since their sessions read the SRAM view. Read flat
at ss with the netlist and the parasitics, they give the same worst slack in
every path group as the block's own constraints: +0.97 ns setup (a lane's
clock gate, clk_smp), +1.39 ns on the reset bound and +0.44 ns hold (r23).
Of the exceptions, the timing views keep only the bounds and
hold false paths of the crossings from the reset ports, which appear as setup
arcs of each reset pin to every clock with no hold arcs. An exception with
``-to`` or ``-through`` is left out of them, so a path that it would relax is
timed there as a plain path. ``test_mode`` and ``scan_en`` are held at 0 and
have no arcs. The clock-tree-path values of the timing views leave out the
clock port's driver and are read at zero input slew, so at ss they lie 0.13 to
0.33 ns below the extracted insertion above (r23).
