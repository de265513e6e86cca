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

Every figure names the run that made it. The views are those of r13, the
layout that release 1.0 is built from (``make signoff`` from a clean clone of
a7d9bcd), and were read back as the chip reads them (Read-back of the hand-off
views). Figures marked r13 rest on that layout and those views. The sign-off
command passed 28 of its checks on r13 and failed one, the mutation check of
the testbench (25 of 30 mutants caught, 83.3% against at least 85%). No check
of the layout or the views failed. A better testbench then caught 27 of 30 on
the same layout, and the release run r14 rebuilt the layout from the release
commit and signed it off (runs/r14_release.rst).

Release 1.1 (r16, commit 0b4e749) replaces release 1.0. Its RTL adds one
flop set by the partner's reset and one more stage to each of the twelve
crossing ends and keeps the mirrors' held words through a reset, so the
netlist was synthesized and laid out afresh on the same floorplan, pins and
grid. The abstract's outline, pins, layers and keep-out are unchanged. The
figures below were measured again on r16, and its views were read back
(runs/readback.rst). Figures elsewhere on this page that name r13 were not
measured again, and may differ slightly on r16.

.. list-table:: Figures of release 1.1 (r16, extracted)
   :header-rows: 1

   * - figure
     - r13 (release 1.0)
     - r16 (release 1.1)
   * - insertion at ss, clk_smp / clk_msg / pclk, min to max (ns)
     - 3.103 to 3.434 / 2.056 to 2.174 / 1.738 to 1.804
     - 3.131 to 3.378 / 2.195 to 2.325 / 1.752 to 1.804
   * - skew at ss, clk_smp / clk_msg / pclk (ns)
     - 0.331 / 0.117 / 0.066
     - 0.247 / 0.130 / 0.053
   * - insertion at ff, clk_smp / clk_msg / pclk, min to max (ns)
     - 1.182 to 1.411 / 0.863 to 0.938 / 0.741 to 0.773
     - 1.263 to 1.367 / 0.927 to 1.005 / 0.750 to 0.778
   * - mean arrival at the port registers, ss and ff (ns)
     - 3.332, 2.132, 1.782 and 1.368, 0.911, 0.763
     - 3.270, 2.282, 1.778 and 1.334, 0.982, 0.767
   * - worst port slack against the target insertion (ns)
     - +0.152 (``obuf_*`` output hold, ff)
     - +0.199 (``obuf_*`` output hold, ff)
   * - setup / hold slack, every mode and corner (ns)
     - +1.041 / +0.114
     - +0.787 / +0.116
   * - static IR drop, estimate
     - 0.574% (10.3 mV)
     - 0.579% (10.4 mV)
   * - power in the workload, estimate
     - 215.1 mW
     - 216.0 mW
   * - scan flops on 24 chains
     - 18,287
     - 18,311

Abstract
--------

The core lies about 10 um inside the outline on every side. The ring between
them carries the pin wires and the ends of the met5 straps, so the chip may
abut the outline. The abstract obstructs nwell, pwell, li1 and met1 to met5
over the whole outline. That outline is the keep-out that the chip must
respect, and no wire of the chip may cross the block on any layer, met5
included. The chip reaches the block only through the pins below.

.. list-table:: Pins of the abstract (r13)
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
     - y 1,396.9 to 1,487.0 um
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
and the clock trees on met3 and met4 (floorplan check, r13). The supply grid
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
chip's grid up to the strap ends. The sign-off run r13 passed its IR check
without keeping the per-rail figures, so those below come from the sign-off
command's IR check alone, run again on the r13 layout (Read-back of the
hand-off views, Power). Its power is that of the sign-off run.

.. list-table:: Power figures (r13 layout, partial run of the IR check)
   :header-rows: 1

   * - figure
     - r13
     - r10, earlier layout
   * - power in the workload, tt, 1.8 V
     - 215.13 mW, an estimate with 8 mW in each SRAM
     - 217.90 mW
   * - current on each rail
     - 119.5 mA
     - 121.1 mA
   * - static drop, ``VDD``
     - 0.574% (10.3 mV, at ``u_delay_line.g_macro[5]``)
     - 0.587% (10.6 mV)
   * - static drop, ``VSS``
     - 0.573% (10.3 mV)
     - 0.585% (10.5 mV)
   * - left to the chip, each rail
     - 2.42% (43.6 mV)
     - 2.41% (43.4 mV)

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
     - 0.41
     - 1.64 ns
   * - ``clk_msg``
     - 24.437 ns
     - 4.5 ns
     - 0.42
     - 1.89 ns
   * - ``pclk``
     - 40.0 ns
     - 5.0 ns
     - 0.43
     - 2.15 ns

The block's own trees are shorter than the targets and within their skew
limits (0.6, 0.7 and 0.8 ns). The own check reads them on the extracted
parasitics of the routed layout, as the views do. The figures include the
``buf_2`` driver that the constraints put on each clock port. Both ends of
``clk_smp`` and the earliest pin of ``clk_msg`` are SRAM clock pins.

.. list-table:: Insertion at the registers, min to max, and skew (ns, r13, extracted)
   :header-rows: 1

   * - clock
     - registers
     - ss
     - ff
   * - ``clk_smp``
     - 12,642
     - 3.103 to 3.434, 0.331
     - 1.182 to 1.411, 0.229
   * - ``clk_msg``
     - 4,490
     - 2.056 to 2.174, 0.117
     - 0.863 to 0.938, 0.076
   * - ``pclk``
     - 1,173
     - 1.738 to 1.804, 0.066
     - 0.741 to 0.773, 0.032

Port budgets
~~~~~~~~~~~~

The port budgets are the input and output delays of the block's functional
constraints. Inside the block they count from the block's own mean clock
arrival at the port registers, which is 3.332, 2.132 and 1.782 ns at ss and
1.368, 0.911 and 0.763 ns at ff with extracted parasitics (r13). At the chip
they count from the chip's clock edge at its registers, with that edge at the
target insertion of the corner and the block's clock pins at 0 ns. The views
were timed so at both corners, and every minimum delay is 0 ns.

.. list-table:: Budgets and worst slack of the views (r13)
   :header-rows: 1

   * - ports
     - clock
     - maximum input and output delay
     - worst setup slack, ss / ff
     - worst hold slack, ss / ff
   * - ``cor_*``
     - ``clk_smp``
     - 6.35 ns
     - +0.588 / +2.202 ns (input)
     - +0.705 / +0.179 ns (output)
   * - ``obuf_*``
     - ``clk_smp``
     - 4.4 ns
     - +0.954 / +3.492 ns (input)
     - +0.634 / +0.153 ns (output)
   * - ``trk_*``
     - ``clk_msg``
     - 12.2 ns
     - +5.202 / +9.095 ns
     - +1.985 / +0.574 ns
   * - ``apb_*``
     - ``pclk``
     - 16.0 ns
     - +10.510 / +18.714 ns
     - +3.075 / +0.820 ns
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 40% of its period
     - +1.740 / +4.105 ns
     - +0.663 / +0.186 ns

Every port of r13 meets its budget at both corners against the target
insertion, in the views and in the extracted layout alike.

The chip's clock latency at its registers, less that at the block's clock
pin, may move away from the target by the slack that the move uses up. A
later chip edge spends input setup and output hold slack, and an earlier one
spends input hold and output setup slack. With the slacks of the views for
each direction this gives the window below, rounded inwards to 10 ps, which
holds for r13 only.

.. list-table:: Allowed chip latency at its registers after the block's clock pin (ns, r13)
   :header-rows: 1

   * - ports
     - ss
     - ff
   * - ``cor_*``
     - 2.77 to 4.58
     - 1.17 to 1.81
   * - ``obuf_*``
     - 2.18 to 4.63
     - 0.89 to 1.79
   * - ``trk_*``
     - 0.55 to 6.48
     - 0.34 to 2.46
   * - ``apb_*``
     - 1.06 to 8.07
     - 0.57 to 2.97

The raw resets carry no budget. In the constraints each has an input delay of
0 ns, a bound of one clk_smp period (9.775 ns) from the port into the block,
a tighter bound of 8.0 ns on its route to the partner monitors and no hold
check. The timing views keep the first bound as setup arcs to every clock,
with +2.972 ns at ss and +6.966 ns at ff. The second is met inside the block
by +1.635 ns at ss and +5.421 ns at ff (r13, extracted) and is not in the
views.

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

Full scan has 18,287 flops on 24 chains (r13), which never mix clock domains
and never end on a synchronizer's first stage. In ``shift`` mode all three
clocks run at 40 ns, and the tester drives the resets like scan data.
``scan_en`` shifts the chains and enables the lane clock gates. ``test_mode``
hands each domain its reset port past the reset chain and stops the partner
ports from reaching the monitors, so that scan controls every flop.

.. list-table:: Scan chains (routed netlist of r13)
   :header-rows: 1

   * - chains
     - clock
     - length
     - ports
   * - 0 to 15
     - ``clk_smp``
     - 790 (chains 1, 3, 6, 9, 11 and 14), 789 (the others)
     - ``scan_in[15:0]``, ``scan_out[15:0]``
   * - 16 to 21
     - ``clk_msg``
     - 748 (chains 17 and 20), 747 (the others)
     - ``scan_in[21:16]``, ``scan_out[21:16]``
   * - 22 and 23
     - ``pclk``
     - 587, 586
     - ``scan_in[23:22]``, ``scan_out[23:22]``

The scan shift simulation traced every chain in the hand-off netlist and
shifted data through all of them at gate level, and 19,853 bits compared with
no mismatch or unknown (r13). It does not cover capture (``scan_en`` low in
test mode), a reset asserted in test mode, the block with ``test_mode`` low,
or any real delay, so the shift timing rests on the ``shift`` constraints
alone (Scan shift simulation, Not checked).

The scan outputs hold by at least +0.663 ns at ss and +0.186 ns at ff for a
chip register clocked at the target insertion (r13), so the chip needs no
delay of its own on them.

Hand-off views
--------------

``make handoff`` writes the views in build/flow/handoff after the routed
layout. The target ``handoff-views`` writes each timing view from the routed
database and the flow's extracted parasitics in a session of its own a corner
(flow/handoff.tcl), the abstract in the ss session, and the constraints of
each mode in a session of their own (flow/handoff_sdc.tcl). The netlist and
the parasitics are copies of the flow's, and ``scripts/gds_pins.py`` makes
the GDS. The views were read back by the chip's tools with
``scripts/readback_views.tcl``, which found the abstract, the GDS and both
timing views in agreement on every pin (Read-back of the hand-off views).

.. list-table::
   :header-rows: 1

   * - file
     - use at the chip
     - made from
     - caveats
   * - ``dwo.gds``
     - GDS merge, DRC and LVS
     - the flow's GDS of the routed layout, with every pin shape copied from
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
       The 65 antenna diodes of the layout are left out.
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
1.10 on the SRAM cell), since their sessions read the SRAM view, and flat
timing with them gives the same slacks as with the block's own constraints.
Of the exceptions, the timing views keep only the bounds and
hold false paths of the crossings from the reset ports, which appear as setup
arcs of each reset pin to every clock with no hold arcs. An exception with
``-to`` or ``-through`` is left out of them, so a path that it would relax is
timed there as a plain path. ``test_mode`` and ``scan_en`` are held at 0 and
have no arcs. The clock-tree-path values of the timing views leave out the
clock port's driver and are read at zero input slew, so at ss they lie 0.12 to
0.34 ns below the extracted insertion above (r13).
