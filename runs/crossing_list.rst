Crossing list
=============

``scripts/crossing_list.py`` lists the clock-domain crossings of a flat
gate-level netlist of ``dwo`` and every path by which a reset port reaches a
flop of another domain. It compares them with three tables of the
specification: the Crossings table, the reset table under Resets and the
table of partner resets at the crossing ends under Reset of a crossing. It
reads the cell functions from the Liberty files at run time and needs nothing
beyond the Python standard library.

Method
------

Clock domains
~~~~~~~~~~~~~

Every flop, latch, clock gate and macro port takes the domain of the clock
port that its clock pin reaches through buffers, inverters and clock gates.
The backward cone of every data pin is then traced through combinational cells
to its launching flops and input ports, whose domains are taken from the port
tables of the interface description. A data pin with a launch point in another
domain is a crossing, and it is accepted in one of two forms:

- a synchronizer first stage, which is a flop fed by the launching flop
  through buffers only and which drives exactly one flop of its own domain,
  the second stage.
- a qualified capture, whose foreign launching flops all belong to one
  crossing instance with a synchronizer in that direction, and whose cone
  also holds a flop of that instance in the capturing domain that is a second
  stage or is fed by one (the mirror's request toggle and held flag, or the
  FIFO's read pointer).

Any other crossing is reported as unlisted. A synchronizer whose two stages
have no reset is a restart handshake synchronizer (the request and echo of
``dwo_cdc_link``). Every crossing instance that has them must have two in
each direction. They count neither for the kind nor as qualifiers, because
the run state that they feed would otherwise qualify every capture of the
instance. An instance with one-bit synchronizers both ways is taken as a
mirror, and one with equal multi-bit synchronizers both ways as a pointer FIFO
of 2^(n-1) entries. Each instance must match exactly one row of the Crossings
table by direction and kind, and every row must be matched. The instance name
only decides between two rows of the same direction and kind.

Resets
~~~~~~

The asynchronous set and reset pins are traced back to the reset ports,
through the reset chains. The port that alone clears most flops of a domain is
that domain's own reset, and that domain is the port's own domain. Every
reset must be the own reset of one domain, and the reset table must name that
domain's clock in its minimum length.

A reset port must reach no flop outside its own domain except the first stage
of a synchronizer or of a partner monitor. The script reports a reset path
for every flop of another domain whose asynchronous pin the port reaches, and
for every data pin of such a flop that it reaches through combinational logic,
unless the flop is a first stage. A first stage is a flop whose asynchronous
pin the port reaches through logic alone, not through another flop, and whose
data pins are fed by no flop of its own domain that the same port clears,
itself included. A flop that samples the raw port through logic on its data
pin and drives a single flop of its own domain is a first stage as well. Each
line names the port, its domain, the pin, the flop and the route (from the
port, or through the flops of a reset chain). A reset port in the data cone of
a flop of its own domain is accepted, because ``state_clear`` is the inverted
port in test mode.

Every first stage must have its row in the table of partner resets at the
crossing ends, with its domain, its reset and its crossing (the row of the
Crossings table that its instance matches). The reset must be the own reset
of the end's partner domain. Every row must name such a flop, every end of a
matched crossing must have one, and no first stage may reach an output port
without a register.

The script exits 1 on any reset path or difference, on a file or table it
cannot read, on a cell that the Liberty files lack and on a flop without a
clock domain. The last line is ``CROSSINGS MATCH``, ``CROSSINGS DIFFER`` or
``CROSSINGS NOT CHECKED``.

Changes for the revised reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier version followed the scheme in which every crossing end was
cleared by its own release and a synchronized copy of the partner's raw
reset. It collected the flops cleared by both resets into crossing ends, listed
the flops of the same domain outside the instance that sampled them, checked
that every flop of an end was cleared by both ends' resets, and compared the
ends with the table of outputs cleared by the partner's reset. All of this is
removed. The specification no longer has that table, and under the new rule
any such flop is a reset path in itself. The report of a reset port in any
data cone is narrowed to ports of another domain. The handshake synchronizers
are counted apart from the pointer and toggle synchronizers, because every
end of the revised RTL has a request and an echo synchronizer.

Runs
----

Both runs checked against build/xl/spec2.rst, the specification of the working
tree with the table of partner resets at the crossing ends inserted under
Clear by the partner. The Crossings table is the same in that copy and at
e4301e9, so the clock-domain part of the old netlist is compared with the
table it was built for.

.. code-block:: sh

   python3 scripts/crossing_list.py NETLIST \
       $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
       build/xl/spec2.rst \
       --liberty $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
       --interface doc/interface.rst --report build/xl/REPORT.txt

.. list-table::
   :header-rows: 1

   * - RTL
     - script
     - specification
     - reset paths
     - differences
     - exit, last line
     - time
   * - e4301e9
     - 4ebd6d6
     - e4301e9
     - not checked
     - 0
     - 0, ``CROSSINGS MATCH``
     - 4.7 s
   * - e4301e9
     - revised
     - build/xl/spec2.rst
     - 780
     - 26
     - 1, ``CROSSINGS DIFFER``
     - 4.5 s
   * - working tree on top of 4ebd6d6
     - 4ebd6d6
     - working tree
     - not checked
     - not checked
     - 1, ``CROSSINGS NOT CHECKED``
     - 0.2 s
   * - working tree on top of 4ebd6d6
     - revised
     - build/xl/spec2.rst
     - 0
     - 0
     - 0, ``CROSSINGS MATCH``
     - 5.0 s

Each run of the revised script took 4 to 5 s of wall time and 240 MB. The
earlier script stops on the working tree's specification with
``no table of outputs cleared by the partner's reset``.

Old RTL
~~~~~~~

The netlist of e4301e9 (RTL as frozen at 9beedf7) was synthesized in a
worktree of its own. The synthesis script fixes its own thread count, so the
run was held to two cores with taskset. It took 31 s.

.. code-block:: sh

   git -C /work/main worktree add /var/cache/dwo/build/xl/old e4301e9
   mkdir -p /var/cache/dwo/build/xl/old_build
   cd /var/cache/dwo/build/xl/old && ln -sfn /var/cache/dwo/build/xl/old_build build
   taskset -c 0,1 make -f tools/tools.mk synth THREADS=2
   cp build/flow/synth/dwo.v /var/cache/dwo/build/xl/old_dwo.v

The netlist has 75,000 cells and 18,141 flops, latches and clock gates
(12,580 in clk_smp, 4,433 in clk_msg and 1,128 in pclk). The six crossings
match the Crossings table as before, with 4 + 4 and 1 + 1 synchronizer bits
and no handshake synchronizers. The run fails for the new rule:

.. code-block:: text

   reset path: reset port rst_smp_n of clk_smp reaches RESET_B of u_conf_fifo.rd_pointer_sync.first[0] (clk_msg) from the port and through u_conf_fifo.wr_partner_release.second
   reset path: reset port presetn of pclk reaches RESET_B of u_smp_cfg_mirror.dst_data[0] (clk_smp) from the port and through u_smp_cfg_mirror.dst_partner_release.second
   reset path: reset port rst_smp_n of clk_smp reaches RESET_B of u_pred_fifo.wr_partner_release.second (clk_msg) from the port, and is no first stage because it is fed by u_pred_fifo.wr_partner_release.first, which rst_smp_n also clears
   mismatch: partner reset row "predicted bits, clk_msg end" (u_pred_fifo.wr_link.monitor.first): no such flop in the netlist
   mismatch: first stage u_smp_cfg_mirror.partner_monitor.first (clk_smp, pin SET_B, reached by presetn) has no row in the partner reset table
   780 reset paths into other domains
   26 differences from the specification
   CROSSINGS DIFFER

The 780 paths are the 768 flops of the twelve crossing ends that the old RTL
cleared through the AND of the own release and the partner's release chain
(``wr_partner_release`` and the like), and the second stages of those twelve
chains. The route from the port is the test-mode multiplexer of each chain.
The chains' first stages and the partner monitors of the two configuration
destinations are first stages, and only the table differs on them: the twelve
link monitors of the rows do not exist, and the fourteen first stages have no
row.

New RTL
~~~~~~~

The netlist is the routed netlist of r13 (6_final.v, sha256 aeba2533316a),
made by ``make signoff`` from a clean clone of a7d9bcd, as its own checks
read it. It has 92,843 cells and 18,291 flops, latches and clock gates
(12,634 in clk_smp, 4,484 in clk_msg and 1,173 in pclk), together with 18
macro ports. The pointer and toggle synchronizers have three stages, and the
script qualifies a capture through the last one. ``test_mode`` is no longer
among the static inputs of the data cones, since ``state_clear`` now comes
from the reset chain alone.

.. code-block:: text

   no reset port reaches a flop of another domain beyond a first stage
   every crossing of the netlist has its row, and every row is found
   run time 8.7 s
   CROSSINGS MATCH

.. list-table::
   :header-rows: 1

   * - crossing
     - instance
     - from, to
     - synchronizer bits
     - handshake bits
     - synchronizer flops
     - qualified bits
     - qualified by
   * - predicted bits
     - ``u_pred_fifo``
     - clk_msg, clk_smp
     - 4 + 4
     - 2 + 2
     - 24
     - 20 (from 160 storage flops)
     - ``rd_binary[2:0]``
   * - confirmations
     - ``u_conf_fifo``
     - clk_msg, clk_smp
     - 4 + 4
     - 2 + 2
     - 24
     - 20 (from 160 storage flops)
     - ``rd_binary[2:0]``
   * - configuration
     - ``u_smp_cfg_mirror``
     - pclk, clk_smp
     - 1 + 1
     - 2 + 2
     - 12
     - 132
     - ``request_sync.q``, ``dst_held``, ``dst_data``
   * - configuration
     - ``u_msg_cfg_mirror``
     - pclk, clk_msg
     - 1 + 1
     - 2 + 2
     - 12
     - 22
     - ``request_sync.q``, ``dst_held``, ``dst_data``
   * - status
     - ``u_smp_stat_mirror``
     - clk_smp, pclk
     - 1 + 1
     - 2 + 2
     - 12
     - 113
     - ``request_sync.q``, ``dst_held``, ``dst_data``
   * - status
     - ``u_msg_stat_mirror``
     - clk_msg, pclk
     - 1 + 1
     - 2 + 2
     - 12
     - 64
     - ``request_sync.q``, ``dst_held``, ``dst_data``

A foreign reset port reaches 24 flops, the ``SET_B`` of each link's
``monitor.first`` and ``monitor.echo_block``, and they match the 24 rows of
the table. Every other flop is cleared by its own domain's reset or by none.
Each ``first`` is sampled by its monitor's ``partner_reset_seen`` alone, and
each ``echo_block`` by the link's ``echo`` alone. The echo can go metastable
when a partner reset is asserted close to an edge of its clock. It is sampled
only by the partner end's echo synchronizer, and the script lists this
sampler without judging it.

An earlier version of this RTL took ``first`` into the echo term as well, so
that one first stage fed two flops. The script passed it, because it accepts
a first stage whose samplers it lists, and the sign-off command's crossings
check failed it (stage 1 must feed one flip-flop). The echo block, a second
flop set by the same port, was added for that.

Bad inputs
----------

``tests/cases/crossing_bad.sh`` runs ten cases and passes only if each one
exits 1 with the expected line. It takes the netlist, the specification and
the output folder from NETLIST, SPEC and BUILD. It fails on the
specification of the working tree until the table of partner resets is in it,
because the edited copies need that table.

.. code-block:: sh

   NETLIST=build/xl/new2_dwo.v SPEC=build/xl/spec2.rst BUILD=build/xl/bad2 tests/cases/crossing_bad.sh

.. list-table::
   :header-rows: 1

   * - case
     - input
     - result
   * - row removed
     - spec copy without the row status, clk_msg to pclk
     - ``crossing u_msg_stat_mirror (clk_msg to pclk, mirror) is in the
       netlist but has no row in the specification``
   * - domains swapped
     - spec copy with predicted bits given as clk_smp to clk_msg
     - ``specification row "predicted bits" (clk_smp to clk_msg, Gray-pointer
       FIFO, 8 entries) is not found in the netlist``
   * - direct path through a gate
     - tests/cases/crossing_bad_direct.v, a clk_msg flop into a NAND with a
       clk_smp flop, into a clk_smp flop
     - ``unlisted crossing into u_ingest.ready (clk_smp, pin D) from
       u_track_in.flag: launched in u_track_in, which has no synchronizer in
       this direction``
   * - single-flop capture
     - the same netlist, a clk_smp flop fed straight from the clk_msg flop and
       driving a gate
     - ``unlisted crossing into u_ingest.taken (clk_smp, pin D) from
       u_track_in.flag: single-flop capture that drives logic _1_``
   * - no clock domain
     - tests/cases/crossing_bad_clock.v, a flop clocked from ``cor_lag[0]``
     - ``register u_ingest.ready has no clock domain``,
       ``CROSSINGS NOT CHECKED``
   * - missing macro Liberty
     - the design without the SRAM Liberty file
     - ``cells unknown to the Liberty files:
       sky130_sram_2kbyte_1rw1r_32x512_8 (9)``
   * - partner reset on a control flop
     - netlist copy whose ``u_pred_fifo.wr_link.done`` takes its
       ``RESET_B`` from the net that sets ``u_pred_fifo.wr_link.monitor.first``
     - ``reset port rst_smp_n of clk_smp reaches RESET_B of
       u_pred_fifo.wr_link.done (clk_msg) from the port, and is no first stage
       because it holds its own value``
   * - partner reset on a data pin
     - netlist copy whose ``u_pred_fifo.wr_link.seen_late`` samples
       ``rst_smp_n``
     - ``reset port rst_smp_n of clk_smp reaches D of
       u_pred_fifo.wr_link.seen_late (clk_msg) through combinational logic``
   * - no partner reset table
     - spec copy without the table of partner resets
     - ``no table of partner resets at the crossing ends``,
       ``CROSSINGS NOT CHECKED``
   * - wrong first stage
     - spec copy naming ``monitor.partner_reset_seen`` for the status pclk end
       of ``u_smp_stat_mirror``
     - ``the flop is not a first stage that a reset of another domain
       reaches``, and ``monitor.first`` has no row

All ten cases pass, in 29.1 s. In each of the two netlist copies the reset
path is the only line that fails. With the reset path check taken out of a
copy of the script, the two partner-reset cases fail and the script reports
``2 of 10 bad-input cases not caught``.

Not checked
-----------

The script checks structure only. It does not check that the pointers are Gray
coded, that a launching flop is glitch-free or that the held word is stable
until acknowledged, and it does not estimate metastability (MTBF) or the delay
between the synchronizer stages. A pointer FIFO is recognized by its
synchronizer widths, so the entry count is derived from the pointer width and
the storage is not counted against it. The width and discard columns of the
Crossings table are not compared, because the flattened netlist has no module
ports. The K column of the reset table is not compared with the length of each
reset chain, and the bound on the route of a raw reset to each monitor is a
constraint that the script does not see. The flops that sample a first stage
are listed but not judged. Reset-domain crossings from a domain's own reset
into flops without reset (the configuration copies) are outside this list, as
are the test-mode paths (``test_mode``, ``scan_en`` and the scan chains).
