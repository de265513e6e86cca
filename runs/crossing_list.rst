Crossing list
=============

``scripts/crossing_list.py`` lists the clock-domain and reset-domain crossings
of a flat gate-level netlist of ``dwo`` and compares them with two tables of
the specification (doc/spec.rst), the Crossings table and the table of outputs
cleared by the partner's reset. It reads the cell functions from the Liberty
files at run time and needs nothing beyond the Python standard library.

Method
------

Every flop, latch, clock gate and macro port takes the domain of the clock
port that its clock pin reaches through buffers, inverters and clock gates.
The backward cone of every data pin is then traced through combinational cells
to its launching flops and input ports, whose domains are taken from the port
tables of doc/interface.rst. A data pin with a launch point in another domain
is a crossing, and it is accepted in one of two forms:

- a synchronizer first stage, which is a flop fed by the launching flop
  through buffers only and which drives exactly one flop of its own domain,
  the second stage.
- a qualified capture, whose foreign launching flops all belong to one
  crossing instance with a synchronizer in that direction, and whose cone
  also holds a flop of that instance in the capturing domain that is a second
  stage or is fed by one (the mirror's request toggle and held flag, or the
  FIFO's read pointer).

Any other crossing is reported as unlisted. An instance with one-bit
synchronizers both ways is taken as a mirror, and one with equal multi-bit
synchronizers both ways as a pointer FIFO of 2^(n-1) entries. Each instance
must match exactly one row of the Crossings table by direction and kind, and
every row must be matched. The instance name only decides between two rows of
the same direction and kind.

The asynchronous set and reset pins are traced back to the reset ports, through
the reset synchronizers. The port that alone clears most flops of a domain is
that domain's own reset. A flop that is also cleared by another reset port
belongs to a crossing end, named by its instance and domain. A reset-domain
crossing is a flop of the same domain that samples such a flop, directly or
through logic, and is not itself cleared by that partner reset. The ends that
are sampled outside their own instance must each be listed in the reset table
with their partner reset, and each sampling module must be named there
(``dwo_replay`` stands for the instance ``u_replay``). Every row must be found.
A partner-cleared flop that reaches a functional output port through logic is
also reported.

The script exits 1 on any difference, on a file or table it cannot read, on a
cell that the Liberty files lack and on a flop without a clock domain. The
last line is ``CROSSINGS MATCH``, ``CROSSINGS DIFFER`` or
``CROSSINGS NOT CHECKED``.

Run
---

The run used the synthesized netlist build/flow/synth/dwo.v at commit
979b28e. The RTL has not changed since 9beedf7, from which the netlist was
built.

.. code-block:: sh

   python3 scripts/crossing_list.py build/flow/synth/dwo.v \
       $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
       doc/spec.rst \
       --liberty $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
       --report build/crossing/synth_report.txt

The netlist holds 75,000 cells and 18,141 flops, latches and clock gates
(12,580 in clk_smp, 4,433 in clk_msg and 1,128 in pclk), together with 18
macro ports. Port 1 of each store macro has its clock tied low and is left out.
The own resets come out as ``rst_smp_n``, ``rst_msg_n`` and ``presetn``, as
the specification has them. The run takes 3.0 s and 180 MB. The routed
netlist (6_final.v, 92,413 cells with scan flops) takes 4.5 s and gives the
same two lists. The scan paths there stay within one domain.

Clock-domain crossings
----------------------

Every crossing in the netlist ends in a synchronizer or in a qualified
capture, and no crossing is unlisted. The six crossing instances match the six
rows of the Crossings table one to one.

.. list-table::
   :header-rows: 1

   * - crossing
     - instance
     - from
     - to
     - kind found
     - synchronizer bits (forward, back)
     - synchronizer flops
     - qualified bits
     - qualified by
   * - predicted bits
     - ``u_pred_fifo``
     - clk_msg
     - clk_smp
     - pointer FIFO, 8 entries
     - 4, 4
     - 16
     - 20 (from 160 storage flops)
     - ``rd_binary[2:0]``
   * - confirmations
     - ``u_conf_fifo``
     - clk_msg
     - clk_smp
     - pointer FIFO, 8 entries
     - 4, 4
     - 16
     - 20 (from 160 storage flops)
     - ``rd_binary[2:0]``
   * - configuration
     - ``u_smp_cfg_mirror``
     - pclk
     - clk_smp
     - mirror
     - 1, 1
     - 4
     - 132
     - ``request_sync.q``, ``dst_held``, ``dst_data``
   * - configuration
     - ``u_msg_cfg_mirror``
     - pclk
     - clk_msg
     - mirror
     - 1, 1
     - 4
     - 22
     - ``request_sync.q``, ``dst_held``, ``dst_data``
   * - status
     - ``u_smp_stat_mirror``
     - clk_smp
     - pclk
     - mirror
     - 1, 1
     - 4
     - 113
     - ``request_sync.q``, ``dst_held``, ``dst_data``
   * - status
     - ``u_msg_stat_mirror``
     - clk_msg
     - pclk
     - mirror
     - 1, 1
     - 4
     - 64
     - ``request_sync.q``, ``dst_held``, ``dst_data``

The FIFO words are captured outside the FIFO, by ``lane_pred_*`` and
``lane_conf_*`` in ``u_replay``, which load ``rd_data`` on every clk_smp edge.
While a FIFO is empty these 40 flops can therefore sample the entry that is
being written. Their value is used only with ``lane_pred_valid`` or
``lane_conf_valid``, which follow the synchronized write pointer. The script
accepts this as a capture qualified by the read pointer.

Reset-domain crossings
----------------------

The table lists each crossing end whose partner-cleared flops are sampled by
flops of the same domain outside the instance, with the number of sampling
flops per module.

.. list-table::
   :header-rows: 1

   * - crossing end
     - domain
     - partner reset
     - partner-cleared flops that are sampled
     - sampled by (flops)
   * - ``u_pred_fifo``
     - clk_msg
     - ``rst_smp_n``
     - ``wr_gray``, ``wr_running``, ``rd_pointer_sync.q``
     - ``u_pred_collect`` (23), ``g_channel[0..3].u_predictor`` (221 each),
       ``u_track_in`` (16)
   * - ``u_conf_fifo``
     - clk_msg
     - ``rst_smp_n``
     - ``wr_gray``, ``wr_running``, ``rd_pointer_sync.q``
     - ``u_track_in`` (1)
   * - ``u_pred_fifo``, ``u_conf_fifo``
     - clk_smp
     - ``rst_msg_n``
     - ``rd_binary``, ``rd_gray``, ``rd_running``, ``wr_pointer_sync.q``
     - ``u_replay`` (21 for each FIFO)
   * - ``u_smp_cfg_mirror``
     - pclk
     - ``rst_smp_n``
     - ``src_running``, ``src_flushed``, ``src_request``, ``acknowledge_sync.q``
     - ``u_apb_regs`` (17), ``u_msg_cfg_mirror`` (23)
   * - ``u_msg_cfg_mirror``
     - pclk
     - ``rst_msg_n``
     - ``src_running``, ``src_flushed``, ``src_request``, ``acknowledge_sync.q``
     - ``u_apb_regs`` (17), ``u_smp_cfg_mirror`` (133)
   * - ``u_smp_cfg_mirror``
     - clk_smp
     - ``presetn``
     - ``dst_data``, ``dst_held``, ``dst_running``
     - ``u_phase_eval`` (521)
   * - ``u_msg_cfg_mirror``
     - clk_msg
     - ``presetn``
     - ``dst_data``, ``dst_held``, ``dst_running``
     - ``u_track_in`` (80)
   * - ``u_smp_stat_mirror``
     - pclk
     - ``rst_smp_n``
     - ``dst_data``, ``dst_held``, ``dst_running``
     - ``u_apb_regs`` (114)
   * - ``u_msg_stat_mirror``
     - pclk
     - ``rst_msg_n``
     - ``dst_data``, ``dst_held``, ``dst_running``
     - ``u_apb_regs`` (65)

The source ends of the two status mirrors (``u_smp_stat_mirror`` in clk_smp
and ``u_msg_stat_mirror`` in clk_msg, both cleared by ``presetn``) are sampled
only by their own flops. Inside the instances, the FIFO storage samples the
partner-cleared write pointer, and each configuration mirror's
``partner_monitor.partner_reset_seen`` samples the monitor's first stage. The
full pair list is in build/crossing/synth_report.txt. No partner-cleared flop
reaches a functional output port.

Differences from the specification
----------------------------------

The first run ended in ``CROSSINGS DIFFER`` with three differences, all in
the reset table. The Crossings table matched.

.. code-block:: text

   mismatch: crossing end u_msg_cfg_mirror (pclk) is sampled by u_smp_cfg_mirror, which the reset table does not list (dwo_apb_regs)
   mismatch: crossing end u_smp_cfg_mirror (pclk) is sampled by u_msg_cfg_mirror, which the reset table does not list (dwo_apb_regs)
   mismatch: reset table row "status mirror, clk_msg end": no flop outside u_msg_stat_mirror samples a partner-cleared output of its clk_msg end

The first two are one path seen from both mirrors. In ``dwo_apb_regs`` the
load of each configuration mirror is gated by the other mirror's
``src_ready`` and ``src_running`` (``start``, ``smp_cfg_load`` and
``msg_cfg_load``). A ``rst_msg_n`` assertion therefore reaches the enables of
``u_smp_cfg_mirror.src_request`` and of its 132 ``src_held`` flops
asynchronously to pclk, and these flops are not cleared by ``rst_msg_n``. The
same holds for ``u_msg_cfg_mirror`` with ``rst_smp_n``. The pairs in the
report are:

.. code-block:: text

   u_msg_cfg_mirror.src_running -> u_smp_cfg_mirror.src_held (rst_msg_n)  x132
   u_msg_cfg_mirror.src_running -> u_smp_cfg_mirror.src_request (rst_msg_n)
   u_smp_cfg_mirror.src_running -> u_msg_cfg_mirror.src_held (rst_smp_n)  x22
   u_smp_cfg_mirror.src_running -> u_msg_cfg_mirror.src_request (rst_smp_n)

This is the hazard of the open item ``partner_reset_clear`` reaching one more
set of flops, and the RTL was left as it is. The reset table of the
specification (Reset of a crossing, Open items) now names the source ends of
both configuration mirrors beside ``dwo_apb_regs``.

The third difference was a row without a path. The status mirror's
``src_ready`` passes through ``dwo_track_in`` as a wire
(``assign stat_load = stat_ready``) and returns as the mirror's own
``src_load``. The only flops that sample it are ``src_request`` and
``src_held`` of the same end, which share its resets. The clk_smp status
mirror is built the same way (``assign stat_smp_load = stat_smp_ready`` in
``dwo``). The row was dropped, and a sentence under the table says why.

The script reads literal instance names (``u_smp_cfg_mirror``) in the
"sampled by" column as well as module names. With these changes both the
synthesized netlist and the routed one end in ``CROSSINGS MATCH`` (exit 0).

Bad inputs
----------

``tests/cases/crossing_bad.sh`` runs six cases and passes only if each one
exits 1 with the expected line. The two spec copies are written to
build/crossing. The script took 11.7 s.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - result
   * - row removed
     - spec copy without the row status, clk_msg to pclk
     - exit 1, ``crossing u_msg_stat_mirror (clk_msg to pclk, mirror) is in
       the netlist but has no row in the specification``
   * - domains swapped
     - spec copy with predicted bits given as clk_smp to clk_msg
     - exit 1, ``specification row "predicted bits" (clk_smp to clk_msg,
       Gray-pointer FIFO, 8 entries) is not found in the netlist``, and
       ``u_pred_fifo`` has no row
   * - direct path through a gate
     - tests/cases/crossing_bad_direct.v, a clk_msg flop into a NAND with a
       clk_smp flop, into a clk_smp flop
     - exit 1, ``unlisted crossing into u_ingest.ready (clk_smp, pin D) from
       u_track_in.flag``
   * - single-flop capture
     - the same netlist, a clk_smp flop fed straight from the clk_msg flop and
       driving a gate
     - exit 1, ``unlisted crossing into u_ingest.taken (clk_smp, pin D) from
       u_track_in.flag: single-flop capture that drives logic``
   * - no clock domain
     - tests/cases/crossing_bad_clock.v, a flop clocked from ``cor_lag[0]``
     - exit 1, ``register u_ingest.ready has no clock domain``,
       ``CROSSINGS NOT CHECKED``
   * - missing macro Liberty
     - the design without the SRAM Liberty file
     - exit 1, ``cells unknown to the Liberty files:
       sky130_sram_2kbyte_1rw1r_32x512_8 (9)``

Two edited copies of the synthesized netlist were also checked by hand. With
the reset of ``u_pred_fifo.rd_binary[0]`` taken from ``rst_smp_n`` alone, the
script reports that the flop is not cleared by both ends' resets. With
``u_smp_cfg_mirror.request_sync.first`` bypassed, it reports both
synchronizer flops and the 132 ``dst_data`` flops as unlisted, and the
configuration row as not found.

Not checked
-----------

The script checks structure only. It does not check that the pointers are
Gray coded, that a launching flop is glitch-free or that the held word is
stable until acknowledged, and it does not estimate metastability (MTBF) or
the delay between the synchronizer stages. A pointer FIFO is recognized by its
synchronizer widths, so the entry count is derived from the pointer width and
the storage is not counted against it. The width and discard columns of the
Crossings table and the output names of the reset table are not compared,
because the flattened netlist has no module ports. The sampling modules are
matched by the ``u_`` instance naming, and "through it the lanes" is not
traced through ``u_replay``'s registers. Reset-domain crossings from a
domain's own reset into flops without reset (the configuration copies) are
outside this list, as are the test-mode paths (``test_mode``, ``scan_en`` and
the scan chains).
