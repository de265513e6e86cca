Design review
=============

The plan was reviewed against the requirements before design work began,
independently of the design and by working concrete cases through it. A
second reading of the plan gave six more cases (R2-1 to R2-6), and the
revised reset of a crossing three more (RV2-1 to RV2-3). Once the detail of
that revision was settled in the specification, a review given only the
requirements, the specification's crossing sections and the change worked
resets at every phase of a transfer, overlapping and short resets, stopped
clocks, power-up with clk_smp stopped, shift mode and every clock pairing
through it, edge by edge and in simulations of its own, and gave eight more
(RV2-4 to RV2-11). The crossing model, brought to the stages of the RTL
afterwards, gave two more (RV2-12 and RV2-13), the review of a first fix of
RV2-5 one more (RV2-14), and the review and model of the ECO that fixed it
four more (RV2-15 to RV2-18). The power plan of release 1.3 (the
specification, Power) was reviewed before its RTL was committed, by working
gates closed at every arrival, clock stops and resets, enable timing, scan
and the clock tree through it with 1.2's RTL and r22's layout and power,
which gave seven more (P-1 to P-7), and working P-1 on the store's unused
port gave one more (P-8). The table keeps each failing case, its severity, the fix
now in the specification or the reason for none, and the test or run that
covers it with its state.

States: *passes* (the named test or run passes on the current design),
*fails* (it runs and fails, and the miss is listed in
tb/pending), *not run* (the test or run does not exist yet, or has not been run on this
design).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by, state
   * - DR-1
     - serious
     - A 16-bit millisecond count wraps at 65,536, which is 16 modulo 48 and
       modulo 20, so slots and bit edges move at the wrap and a replay
       subtracts the wrong words.
     - The epoch number is the millisecond of the GPS minute and all epoch
       arithmetic is modulo 60,000 (specification, Epoch arithmetic).
     - Bench run ``wrap``, across 59,999 with replays in flight. Passes.
   * - DR-2
     - serious
     - After a clk_smp release the first epoch ran on reset defaults while the
       configuration reloaded, and with pclk stopped it never reloaded.
     - The clk_smp and clk_msg copies have no reset of their own domain and
       are cleared only when presetn is seen (specification, Configuration
       copies).
     - Bench run ``stops`` with pclk stopped across a clk_smp reset, first
       whole epoch checked after every release, and ``resets``. Passes.
   * - DR-3
     - serious
     - A reset changes a Gray pointer and the alive flag together, and the far
       side sees a moved pointer with alive still high and reads phantom words.
     - Each crossing is reset as a unit: each end takes its own domain's
       release and the partner's reset through a synchronizer in its own clock
       (specification, Reset of a crossing).
     - Crossing model (Protocol models), no error with liveness; bench runs
       ``stops`` and ``powerup``. Passes.
   * - DR-4
     - serious
     - With one-bit spans the closing span was forced out while replays were
       still admitted, and a bit that straddled a reset could be replayed
       against sums never added.
     - A replay is admitted only into a held span whose epochs were all
       accumulated since the lane started. A running replay completes before
       its span is sent (specification, Replay admission).
     - Lane model (Protocol models), no error; bench run ``spans`` with late
       confirmations and a bit straddling a reset. Passes.
   * - DR-5
     - serious
     - Back-to-back APB writes changed the mirror's bus inside the load window
       and a polynomial could be applied piecemeal.
     - The mirror source reloads only after the acknowledge, and a channel's
       values are committed together and applied at its next lag 0.
     - Bench run ``apb`` with back-to-back writes and commits while the lanes run. Passes.
   * - DR-6
     - serious
     - A confirmation before the bit's last epoch started a replay that read a
       slot still holding an older epoch.
     - A replay waits until the lane has taken lag 15 of the bit's last epoch.
     - Lane model, no error; bench runs ``spans`` and ``workload`` with early confirmations. Passes.
   * - DR-7
     - serious
     - With ``obuf_ready`` low for 51 epochs a span left 55 epochs after its
       last epoch.
     - A closing span not wholly sent 47 epochs after its last epoch is dropped
       and counted.
     - Bench run ``workload`` with a 36-epoch stall, ``span_latency_epochs`` 26 of 48. Passes.
   * - DR-8
     - serious
     - Input delays written as target insertion plus budget fail sign-off's
       rule that budgets count from the mean arrival, and hold at the fast
       corner.
     - Every port delay uses ``at_mean_arrival``, and the clock script reports
       the mean arrival against the insertion target.
     - ``signoff run --early`` and the whole sign-off run's ``sdc``, ``slack`` and ``clocks`` in every mode; the clock script (runs/r03_clock_route.rst). Passes.
   * - DR-9
     - serious
     - The first accumulator update path came to about 10.5 ns at ss.
     - Lag and bank decoded one-hot a stage earlier and replicated, a 16-to-1
       AND-OR read and own adders per span, 8 ns of cells budgeted.
     - Placed timing of the lane update path, 7.56 ns arrival with 1.22 ns of slack at ss (runs/r02_four_channels.rst). Passes.
   * - DR-10
     - minor
     - The area estimate per cell is low, and 7 mm2 at 55% allows at most
       1.29 mm2 of cells.
     - The outline is sized from the first synthesis's area with scan flops.
     - First synthesis (runs/r00_channel_count.rst): eight channels do not fit, four do. Passes at four channels.
   * - DR-11
     - minor
     - Delay-line read pins lie on three faces and the first column's port 0
       faces the west edge.
     - A 40 um channel at the west edge and read addresses through the gaps.
     - Global route (runs/r03_clock_route.rst): no overflow at the gaps, and detailed routing with no violation. Passes.
   * - DR-12
     - minor
     - The store's port 0 faces the lane band, far from clk_msg logic.
     - A clk_msg strip under the store row holds its arbiter and registers.
     - Placement picture and clk_msg timing, +4.3 ns at ss (runs/r03_clock_route.rst). Passes.
   * - R2-1
     - serious
     - The AND of raw resets cleared a running domain's crossing end
       asynchronously, so lanes sampled a confirmation while it changed.
     - A partner's reset sets only the first stage of a monitor in each end.
       The end is cleared on its own edge from the monitor, the state that
       the partner samples is cleared K own edges into the own reset, and a
       restart handshake holds an end until its partner has cleared
       (specification, Reset of a crossing). Two earlier forms, the
       ``alive`` sequence and the state code, failed in the crossing model
       (Protocol models).
     - Crossing model with the observer; crossing list with the rule on
       partner reset paths; sign-off crossings. Passes.
   * - R2-2
     - serious
     - Predictions flushed by a clk_smp reset were never sent again.
     - After a flush of the prediction crossing each predictor starts again
       from the bit after its last confirmed one (specification, Predictors).
     - Bench run ``stops``. Passes, but the bench holds predictions exactly only for a few bits, so a lost resend would show only in the replay count.
   * - R2-3
     - serious
     - One-bit spans with a stalled output needed a third accumulator bank.
     - An unsent closing span is dropped when the next span needs its bank,
       counted and flagged in the next span (specification, Span rotation).
     - Bench runs ``workload`` and ``wrap`` with one-bit spans and a long ``obuf_ready`` stall. Passes.
   * - R2-4
     - serious
     - Port budgets counted from the mean arrival pass with a short tree while
       the outside clock arrives at the 4.0 ns target.
     - A second timing run places the outside clock at the target insertion,
       and hold repair after the tree is given the outputs against it.
     - ``scripts/target_timing.tcl``, with the targets scaled to the fast
       corner by the tree's own ratio. Hold repair after the tree sees the
       outputs against the target, and every port group meets setup and
       hold at both corners (runs/r06_port_hold.rst). Passes.
   * - R2-5
     - serious
     - Separate synchronizers on one domain's reset released it in different
       cycles.
     - One ``dwo_reset_sync`` per domain releases every flop of the domain.
       A crossing end takes the AND of that release and the partner's
       synchronized release, so a reset of its own domain alone releases it in
       the same cycle as the rest of the domain.
     - Structure of the RTL (``dwo``, ``dwo_cdc_fifo``, ``dwo_cdc_mirror``);
       bench runs ``resets`` and ``powerup``. Passes.
   * - R2-6
     - serious
     - Starting lanes L cycles after release lost the first whole epoch.
     - The phase is evaluated in ingest's pipeline, so the first epoch whose
       lag 0 is taken after the release is accumulated.
     - Bench runs ``stops`` and ``resets``, first whole epoch after every release. Passes.
   * - RV2-1
     - serious
     - If a clock may stop only in reset, a clk_smp reset while clk_msg is
       stopped (write pointer 7, read pointer 5) clears the read pointer and
       releases the reader, which then delivers entries 0 to 6, five of them
       twice, and nine stale entries once clk_msg runs again.
     - Clocks may still stop without a reset. An end that leaves its own
       reset is held until its partner has cleared since that reset, by a
       four-phase request and echo, so a stopped partner only delays the
       start.
     - Bench runs ``stops`` and ``restarts`` (clocks stopped with and without
       resets at random phases, partners stopped inside the handshake) with
       the crossing assertions (``make crossing-checks``). Passes. Crossing
       model with stopped clocks: see Protocol models.
   * - RV2-2
     - serious
     - A clk_smp reset of three periods against a K of ten lets the clk_smp
       end release with the read pointer at 5 while the clk_msg end has
       cleared the write pointer, and the reader takes eleven stale or
       repeated entries. A mirror destination takes the cleared held word as
       an all-zero configuration.
     - Each domain's reset chain releases only K own edges after the port
       rises, so every assertion of at least the minimum length runs the
       K-edge clear. An end leaves its partner's reset only on the partner's
       request, which the partner raises after its own release.
     - Bench run ``resets`` with each reset at its minimum length, alone and
       in mid-traffic, with an access in the first cycle after the release,
       and the crossing assertions on the pointers. Passes. Pulses shorter
       than the minimum are outside the specification, and the ``recovery``
       runs drive them (RV2-6).
   * - RV2-3
     - serious
     - rst_msg_n asserted 100 ps before a push edge leaves the entry partly
       written with the Gray pointer already moved. The reader's monitor
       fires just after the next clk_smp edge, and the replay engine takes
       the partly written entry on the edge where the clear takes effect.
     - The monitor gates ``rd_valid``, ``src_ready`` and the destination's
       capture from the edge on which ``partner_reset_seen`` rises. The route
       of each raw reset to a monitor is bounded (8.0 ns), and K is derived
       from the periods and that bound.
     - Timing of the bound in ``func`` and ``idle`` at both corners (sign-off
       slack). Crossing model with a write or load cut by an assertion: see
       Protocol models. The bench cannot cut a write inside the setup
       window.
   * - RV2-4
     - serious
     - ``first`` is set at any time after the partner's port falls, so
       ``partner_reset_seen``, which took it on the next edge, could go
       metastable and fan out to ``hold``, the pointer clears, ``pending``,
       the echo and the clear of the configuration copy, which then resolve
       differently on the next edge.
     - A second stage (``middle``) between ``first`` and
       ``partner_reset_seen``, and three stages in the pointer and toggle
       synchronizers, so that a pointer or toggle moved by a cut write still
       shows only after the end holds (Timing of the clear).
     - Sign-off crossings and the crossing list on the routed netlist;
       ``make crossing-checks``. Passes. Crossing model with the added
       stages (Protocol models), which found RV2-12 and RV2-13. Passes.
   * - RV2-5
     - weakness
     - ``pending`` holds itself and has no reset. Flipped to 1 by an upset,
       it holds the clk_smp end of the predicted-bit FIFO for good, and a
       clk_smp reset does not recover it, since the clk_msg end is done and
       never requests. An upset of the partner monitor's ``first``,
       ``middle`` or ``partner_reset_seen`` sets ``pending`` and does the
       same at every end (review of the first fix, injected at all twelve
       ends in simulation). In release 1.1 STATUS showed only the four pclk
       ends of the mirrors, so at the other eight ends the controller never
       saw the held end.
     - Fixed by the functional ECO on release 1.1 (eco/). A first form,
       ``pending`` in three voted flops, was rejected in review, because an
       upset of a monitor flop still stops the crossing unseen. The ECO takes
       the run state of the crossing ends outside pclk into one flop of their
       domain for each group and through a two-stage pclk synchronizer into
       STATUS: bit 0 for every end of the two mirrors between pclk and
       clk_smp, bit 1 for those between pclk and clk_msg, and a new bit 2 for
       the two FIFOs (specification, Crossings; interface description,
       Registers). Each bit has its bound (399, 517 and 336 ns) and its
       recovery, a reset of its two domains together (Reset and clock-stop
       sequence, Recovery). Twelve flops are added, four in clk_smp or
       clk_msg and eight in pclk.
     - Bench ``recovery +upset=N +upset_flop=F`` for the twelve ends and the
       four flops (tests/cases/upset_runs.sh in the patched copy): all 48
       show in their bit within its bound and recover, and on release 1.1
       the 32 cases at the eight ends outside pclk fail as they must. The
       STATUS assertion of the crossing checks. Crossing models
       ``crossing_status_bit`` and ``crossing_status_upset`` pass, and
       ``crossing_status_pclk_end`` (1.1's bit) fails as it must. Passes.
   * - RV2-6
     - weakness
     - A pulse shorter than the minimum, or a glitch, that reaches a reset
       chain and not a monitor lets an end clear a pointer under a running
       reader (9 repeated words in a simulation of the review), and one that
       reaches only a monitor leaves the crossing waiting for a request that
       never comes.
     - The margins hold only for resets of at least the minimum length that
       reach every flop. The raw resets come from glitch-free flops, and
       after a shorter pulse all three domains are reset together (Timing
       of the clear, Reset and clock-stop sequence, Recovery).
     - Bench ``recovery +pulse=smp``, ``msg`` and ``pclk``, with pulses that
       reach the chain or the monitors alone (tests/cases/recovery_runs.sh).
       Passes. A 10 ns rst_msg_n pulse that reached only the chain made the
       clk_smp end of ``u_conf_fifo`` take 13 words that were old or never
       written, and the recovery cleared them.
   * - RV2-7
     - text
     - The restart bound of 5 (T_1 + T_2) left out the routes of the request
       and the echo. A simulation of the review measured 320.0 ns for
       clk_msg with pclk against the 322 ns given.
     - 5 (T_1 + T_2) + 2 D: 191, 269 and 372 ns.
     - Bench run ``sequence`` (tests/cases/sequence_runs.sh) holds STATUS
       bits 0 and 1 to 269 and 372 ns after the later release, read to within
       one pclk period, and the FIFOs to 191 ns after a clk_msg reset. Passes
       (worst 200.0 and 280.0 ns).
   * - RV2-8
     - text
     - The stale-echo condition named edge K - 1 and left out the echo's
       route. With it, (K - 2) T > T_P + B + M fails for every domain.
     - (K - 1) T > T_P + B + M + D, met by K of 8, 5 and 3 with margins of
       9.65, 24.3 and 22.1 ns.
     - Derivation only (Timing of the clear).
   * - RV2-9
     - text
     - The fourth condition claimed that a partner's old request is low
       before the blank ends, which is false for short pulses because the
       chain's assertion is not timed and the request travels its route.
     - The reason it is harmless is given instead: an end requests only
       while ``done`` is low and has changed no shared state since its last
       clear.
     - Derivation only.
   * - RV2-10
     - text
     - The sequence page said that a reset holds the partner ends from their
       next edge. A transfer on the edge on which ``partner_reset_seen``
       rises, or on the next one, is still accepted and then discarded.
     - The page says the second or third edge, and that such a word is
       discarded with the words in flight.
     - Bench run ``resets`` (scoreboard discards by the table). Passes.
   * - RV2-11
     - text
     - Smaller mismatches: an end runs before its partner's handshake has
       completed; both ends held clear their state before edge K; a port
       also sets the echo block; four conditions, not three; citations by
       file name; ``dwo_reset_sync`` defaulted to two stages, whose
       ``state_clear`` would come from the first stage.
     - Text of Reset of a crossing and Resets corrected; the default is
       three stages.
     - None needed.
   * - RV2-12
     - serious
     - The crossing model, once it held the ``middle`` stage of the RTL,
       lost a word. A clk_msg reset is asserted while the clk_smp end has the
       clk_msg end's request in its synchronizer, and clk_smp stops. The
       reset ends during the stop. On the first clk_smp edge the echo block
       stops the answer and clears, but ``partner_reset_seen`` rises only on
       the second edge, on which the end answers the request from before the
       reset. The clk_msg end runs, and the clk_smp end then holds and waits
       for a request that never comes, so the crossing stalls.
     - A second flop set by the partner's port, ``echo_block_first``, taken
       through ``echo_block_late``, blocks the echo on the second edge
       (specification, Restart).
     - Crossing model ``crossing`` and the run ``crossing_single_echo_block``,
       which must fail (Protocol models, Echo block). Bench run
       ``echo_block`` at all twelve ends (``+ends=``, the pair
       ``pclk_smp`` in the sign-off list; tests/cases/echo_block.sh), which
       fails on the monitor of release 1.0 at every pair. Passes.
   * - RV2-13
     - serious
     - In the mirror runs of the same model, a destination whose clock was
       stopped with a load's toggle in its synchronizer took the held word on
       its first edge after the stop, before its monitor held it, while the
       source's reset had cleared that word meanwhile. The cleared word was
       valid for one cycle, so a configuration copy or the status registers
       could take zeros in place of the load.
     - The held word is never cleared. A destination then takes the load
       that was in flight, which a reset may discard or deliver
       (specification, Clear by the own domain).
     - Crossing model ``crossing_mirror`` and ``crossing_status``, and the
       run ``crossing_held_cleared``, which must fail. Crossing assertions
       on the mirror sources in ``make crossing-checks``. Bench run
       ``held_word`` for each mirror (tests/cases/held_word.sh), which fails
       on the mirror of release 1.0 at every mirror. Passes.
   * - RV2-14
     - weakness
     - Review of the first fix of RV2-5, not analysed further: from a random
       two-state power-up the crossing assertions reported
       ``dst_acknowledge changed to 1 on edge 0`` (seed 1) and errors on
       ``src_request`` and ``src_held`` (seed 2), while the bench passed. The
       unchanged RTL gives the same. An upset of the last flop of a reset
       chain resets its domain for one cycle with no partner monitor set, as
       a pulse that reaches only the chain does (RV2-6), and corrupted words
       without stopping a crossing.
     - None yet. The assertions may judge the ends before their first reset
       has acted, which would make the first case an artefact of the check.
     - Not run in the project.
   * - RV2-15
     - weakness
     - Review of the ECO: the crossing list had no kind for a level from one
       flop through a two-stage synchronizer, so ``make crossings`` on the
       patched netlist gave ``CROSSINGS DIFFER`` (``no qualified bus``).
     - scripts/crossing_list.py knows the level kind, and the specification's
       Crossings table has its four rows.
     - ``make crossings`` on the patched netlist gives ``CROSSINGS MATCH``;
       tests/cases/crossing_bad.sh catches 19 of 19 bad inputs, nine of them
       for levels. Passes.
   * - RV2-16
     - weakness
     - Review of the ECO: after a clk_msg reset in test mode, bits 1 and 2 now
       fall while the clk_msg ends restart, where the bench's ``resets`` run
       required bit 1 to stay high.
     - The fall is true to the ends. The specification, Test mode, says so,
       and the run now requires bits 1 and 2 to come back within their
       bounds.
     - Bench ``resets``. Passes. At the ports the run no longer shows that
       the pclk ends ignore rst_msg_n in test mode.
   * - RV2-17
     - text
     - Review of the ECO: bit 2 is high three pclk periods after presetn's
       release when presetn is released last, which a bound of 336 ns after
       clk_smp and clk_msg alone does not give.
     - The bound of bit 2 is the later of the two (Reset and clock-stop
       sequence).
     - Bench ``sequence +late=pclk`` and the STATUS assertion. Passes.
   * - RV2-18
     - weakness
     - Crossing model of the ECO: with no upset, a mirror's bit can read high
       for one pclk period after a reset of the other domain and then fall
       until the crossing restarts, because the pclk end finishes a
       handshake on an echo from before the reset. 1.1's bit does the same.
     - A bit counts as settled only once its bound has passed (Reset and
       clock-stop sequence).
     - Crossing model ``crossing_status_early_rise``, which fails as it must
       and keeps the trace. The passing runs check that the bit stays high
       only from a rise with no partner reset in the monitor.
   * - P-1
     - serious
     - Power plan: a macro keeps its select in a flop loaded on each rising
       edge, and the word line is on while the clock is low and that flop
       is set. A gate that passes only selected edges leaves the last row's
       word line on after every access, for example port 1's after the last
       read of a replay, until that port's next access, and a later write of
       the same row through port 0 meets a row that the other port holds
       open, which 1.2 never produces. The fault was reasoned from the kit's
       macro netlist and not simulated.
     - A port's gate also passes the edge after each access and every edge
       in reset (Power).
     - Structure of the RTL (``write_after``, ``read_after`` and
       ``port_after`` in every macro's enable), and the bench and gate-level
       runs of r28, which pass. No simulation of the macro's netlist was
       run, so the word line itself is not shown.
   * - P-2
     - text
     - Power plan: the rule that every enable is a register or two levels
       from one is false for the delay line's write select, which is decoded
       through the slot arithmetic (about 8 ns at ss, 1.2 ns to spare at the
       macro's select pin in r22), and the gate's setup and earlier clock
       take part of that margin.
     - The rule names that path, and its gating check is read on every
       layout.
     - Sign-off ``slack`` on the 1.3 layout, every mode and corner: 72 of 72
       (r28). Passes.
   * - P-3
     - weakness
     - Power plan: bank gates below the lane gate put two gates and a deeper
       tree in the lane's path, which uses up the lane gate's enable slack
       (0.79 ns at ss in r22) or, hung at the leaves, pushes the accumulators
       toward 4.6 ns against the 4.0 ns insertion limit.
     - The bank gates sit beside the lane gate on ``clk_smp``. Their enables
       imply the lane's.
     - The project's clock report and sign-off ``clocks`` and ``slack`` on
       the 1.3 layout: clocks 30 of 30, slack 72 of 72 (r28). Passes.
   * - P-4
     - text
     - Power plan: "at restart the gate opens only on an enable formed after
       the restart" is wrong. A lag sum registered at the edge before a stop
       writes the delay line on the first edge after the restart, through a
       gate whose latch held the enable through the stop.
     - The rule says that the first edge after a restart passes exactly when
       the enable held through the stop is high, as in 1.2.
     - Bench ``stops`` and ``restarts`` (clk_smp stopped at random phases,
       including right after a lag sum) on RTL and in gate simulation (r28).
       Passes, though no run stops clk_smp on purpose right after a lag
       sum.
   * - P-5
     - text
     - Power plan: the saving was put at 63 mW from the gated cells alone.
       Recomputed, it is 64.8 mW, and the clock buffers below the lane
       banks' gates (about 13 mW in r22) follow them, for 138 to 144 mW in
       all. The plan argued from flight rates, while the goal is measured on
       the workload run, whose ingest is busy in about one cycle in ten.
     - The figures and the workload's rate are restated (Power).
     - Sign-off ``power`` on the 1.3 layout: 142.1 mW, 70.1 mW without the
       allowances (r28). Passes.
   * - P-6
     - text
     - Power plan: the breakdown that the plan cites was not in the
       project.
     - runs/r24_power_breakdown.rst, with its generator.
     - The record and scripts/power_breakdown.py, seen failing on eight
       bad inputs. Passes.
   * - P-7
     - text
     - Power plan: the requirements ask for full scan with a clock gate per
       lane, and the plan adds 40 gates without saying how that holds.
     - Each lane keeps its gate. Every added gate is the same cell with
       ``scan_en`` on its test enable, so shift reaches every flop (Power).
     - Floorplan and scan check (18,347 of 18,347 scan flops on chains) and
       ``make scan-sim`` (SCAN PASS) on the 1.3 layout (r28). Passes for
       shift; capture is not simulated.
   * - P-8
     - serious
     - From P-1: the message store's port 1 is never selected, and in 1.2
       its clock is tied low, so its select flop keeps its power-up state.
       If that state is set, row 0's port-1 word line is on in each store
       macro from power-up, while port 0 writes that row. Reasoned, not
       simulated.
     - Port 1 of each store macro is clocked in reset and on the edge after
       it, with its select deasserted (Power). Release 1.2 keeps the tied
       clock.
     - Structure of the RTL (``u_idle_gate`` on every store macro's
       ``clk1``). No simulation of the macro's netlist was run.
