Design review
=============

The plan was given, with the requirements alone, to reviewers who had no part
in it. They worked concrete cases through the design for ordinary operation,
limits and mode changes, and the budgets, and reported only faults that they
could show with a failing case. A second reading of the plan added the cases
N1 to N6, and the change to eight scan chains a tile was reviewed in the same
way (N7 to N9). Each row gives the case, its severity, the fix now in the plan and
interface pages, and the bench run or layout check that covers it. Bench runs
are named by their plusargs in ``designs/nlm_top.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The window reload at each row start costs about 40 cycles. On a fixed
       32-cycle slot a row takes 1,302 cycles at 4 units, so ``hist_ready``
       falls on every row.
     - high
     - A pixel starts when its data and units are free. The steady-state
       service time is at most 30 cycles, so a row with its reload fits in
       1,240 cycles.
     - ``test=workload`` (FIGURE ``tile_cycles_per_histogram``)
   * - R2
     - ``res_ready`` is registered, so a tile sends one more beat after
       ``out_ready`` falls, and the beat is lost. On the input side three or
       more beats are in flight when a tile holds a write.
     - high
     - A one-beat skid beside ``out_``, taken first. Credit flow control into
       the tiles, with a 16-beat buffer and ``in_ready`` meaning room for 12
       beats. ``hist_ready`` is a register.
     - ``test=backpressure``
   * - R3
     - With the row slot taken from the frame row, the next frame's row 0
       lands on the slot of a row still needed, which stalls every frame.
     - medium
     - Slots follow a running row count that does not restart at a frame.
     - ``test=frames``
   * - R4
     - In a flat region every distance is 0, and lower-index-wins drops the
       pixel's own histogram.
     - medium
     - Ties go to the candidate nearer the centre, the centre first.
     - ``test=edges``
   * - R5
     - A reset of one domain splits power, mode and configuration state, and
       a transfer cut by a reset is acknowledged though never taken.
     - high
     - Each side sees the other's reset, the configuration is sent again
       after either reset, clamp, clock and tile reset registers reset safe.
     - ``test=resets``
   * - R6
     - ``pwr_req`` is a scan flop, so scan shift toggles the rail request.
     - high
     - ``pwr_req`` is forced to 1 in test_mode by a gate on VDD.
     - bench assertion, scan shift simulation
   * - R7
     - An early ``hist_sof``, a misplaced one or a core reset in a histogram
       leaves the tiles waiting for rows that never come.
     - high
     - ``FRAME_ROWS`` is sampled at ``hist_sof``, any ``hist_sof`` ends the
       frame, and the input discards until ``hist_sof`` after a reset or a
       misplaced one.
     - ``test=framing``
   * - R8
     - Power-up holds the histogram bus while waiting for ``pwr_ack``, for
       ever if it never comes.
     - medium
     - The handshake runs while frames stay raw, and a timeout withdraws the
       request.
     - ``test=power``
   * - R9
     - In bypass the ready path crosses the die in one cycle, leaving 0.12 ns
       for about 300 um.
     - medium
     - A skid buffer of at least three beats at the spine centre and a
       registered ``hist_ready``.
     - ``test=bypass``, sign-off timing in mode bypass
   * - R10
     - ``clk_isp`` run east with the data puts the first and last pass-through
       stages 260 to 310 ps apart, against 30 ps allowed at port registers.
     - medium
     - A balanced ``clk_isp`` tree, with any deliberate skew on the inner
       stages only.
     - sign-off clocks check at the top, every mode
   * - R11
     - The SRAM power is counted twice in the IR load when the specified
       figures are added to the Liberty power.
     - medium
     - Only the share above the Liberty power is added (1.2 mW to each
       256x128), and SRAM clock pins are not gated.
     - sign-off power and ir checks
   * - N1
     - After ``rst_cfg_n`` alone the rail is still turning off while
       ``pwr_ack`` reads 1, and a new power-up would open the clamps on a
       collapsing rail.
     - high
     - After ``rst_cfg_n``, ``pwr_req = 0`` with ``pwr_ack = 1`` is a
       power-down in progress: the sequencer waits for ``pwr_ack`` to fall.
     - ``test=resets``
   * - N2
     - ``rst_cfg_n`` alone closes the clamps in mid-histogram, and the arbiter
       waits for ever for the missing beats.
     - high
     - The core aborts: the open histogram is completed with zero beats and
       ``STATUS.OUT_ABORT``, the dealer, credits and arbiter are cleared, and
       the input discards until the next ``hist_sof``.
     - ``test=resets``
   * - N3
     - Results of two adjacent frames interleave on ``out_`` with nothing to
       tell them apart.
     - medium
     - ``out_frame`` carries the frame parity, and the interface says that
       adjacent frames can overlap.
     - ``test=frames``, ``test=workload``
   * - N4
     - A register access cut by ``rst_core_n`` is never acknowledged, which
       hangs the register port.
     - medium
     - Only ``rst_cfg_n`` abandons an access. A write cut by ``rst_core_n``
       completes after the reset.
     - ``test=resets``
   * - N5
     - After an early ``hist_sof``, tiles that already hold part of the
       dropped row use it, others do not.
     - medium
     - The top marks each complete row (``in_row_done``), and a tile starts
       row ``r`` only after row ``r + 4`` is complete or the frame has ended.
       The signature ring holds ten rows for this.
     - ``test=framing``
   * - N6
     - ``FILTER_SHIFT`` has no sampling point while two frames are in the
       tiles.
     - medium
     - It is sampled at ``hist_sof`` and kept with its frame's rows.
     - ``test=frames``
   * - N7
     - The tile synthesizes to about 8,900 flops, so four chains a tile hold
       2,222 to 2,223 flops each, over the plan's 1,300.
     - medium
     - Eight chains a tile on ``scan_in[7:0]``, shared by the tiles, and
       ``scan_out[8t+7:8t]``. The top's chains move to ``scan_in[13:8]`` and
       ``scan_out[69:64]``. Each tile chain holds about 1,110 flops.
     - target check (chain lengths), tile scan shift simulation, top
       floorplan check
   * - N8
     - ``test_mode`` opens the clamps and starts the tile clocks at once, while
       the rail may still be off for up to ``PWR_TIMEOUT`` (10 us, 1,000 shift
       cycles), so an early shift reads floating tile outputs.
     - medium
     - The interface page tells the tester to wait for ``pwr_ack`` after
       raising ``test_mode`` and before the first shift edge.
     - none in the bench, which starts test mode with the rail on
   * - N9
     - The plan's floorplan still sized the tile from the estimate before
       synthesis (3,400 um2 of cells), which gives 59.7% and not 53% with
       the synthesized cells.
     - medium
     - The floorplan section gives the synthesized area (6,657 um2 with
       flops at their scan twins' area) and the outlines that follow from
       it. The flow sizes the core from the netlist.
     - target check (starting utilization)

Checked and found sound: bank capacities (216 histogram words, 240
signature words), the nine-row histogram ring against the reach of three rows
and the ten-row signature ring against four, per-pixel bank traffic,
arithmetic widths (distance 9 bits, accumulators 19 bits, ``W`` from 255 to
2,040), the strip overlap, tag widths, pass-through latency, the tile outline
against four upright banks, the top outline, pin counts per edge, spine
tracks, port budgets and the one-cycle clamp and arbiter path, and the IR
split.

Review of the release 1.2 work order
------------------------------------

The work order for the top's own logic power and VDD drop (release 1.2) was
reviewed once against the requirements, release 1.1 and the project's
rules, and five faults were shown, each fixed in the order before the work
began.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The work could start before release 1.1 was settled: its clean run had
       not finished and allows no sign-off run beside it, and a failure there
       would move the baselines (17.244 mW, 1.422%).
     - medium
     - The work starts after release 1.1's clean run has passed and landed,
       and takes its figures from that run.
     - signoff-clean-5 passed on 17e945f and landed first; its figures
       equal top-rec-3's (``runs/release_1_1.rst``)
   * - Q2
     - The rail-off check named a bad case that no longer existed
       (``bus_gate_rail``, removed with the top's gates), so a new gate on a
       tile-input register could land without a planted failure proving
       ``tile_inputs``.
     - high
     - ``tile_inputs`` in the four-state bypass test is the check, and the
       bad case is put back against the new gated RTL and seen to fail
       before such a gate lands.
     - no gate was added: release 1.2 keeps the top's RTL, so the case was
       not needed; it stays the condition for any later gate
   * - Q3
     - The savings were estimated from release 1.0's breakdown: 1,777 hold
       buffers at 0.38 uW is about 0.64 mW, below the 0.953 mW gap, and two
       causes were stated with no report behind them.
     - medium
     - Measure release 1.1's window run by kind and unit first, state the
       gap, estimate each attempt from those figures, and treat the
       west-end drop and the scan-chain cause as hypotheses.
     - release 1.1's breakdown and the place of every hold buffer and
       repeater (``runs/top_power_2.rst``): 1,632 first-stage hold buffers
       draw 0.950 mW, the scan-input ones 0.012 mW, and the VDD drop's worst
       point is a first-stage hold buffer
   * - Q4
     - An early ``clk_isp`` first stage would break the plan's rule that the
       first and last pass-through stages arrive within 30 ps of the mean
       that sign-off takes over every ``clk_isp`` port register, and the
       flow's own report uses another mean.
     - high
     - Bringing stage 1 onto sign-off's mean, measured as sign-off measures
       it, is within the plan; a deliberately early stage 1 needs a design
       review first.
     - sign-off's clocks check (port skew of ``clk_isp``, 4.6 ps at FF in
       signoff-clean-5, so stage 1 already stood on the mean); no stage was
       made early
   * - Q5
     - Three attempts were counted from two: every layout of the spine
       buffer's gating is one attempt with no sign-off power figure.
     - medium
     - Two approaches other than that gating, each carried to a routed
       layout with sign-off's power over the window, before the target may
       stand as missed.
     - the attempt records (``runs/top_power_2.rst``): delay cells, estimates
       from the extraction rules, both with hold repair to its margin, and
       power priced in placement and repair, each judged by sign-off's power
       check

Review of the release 1.3 work order
------------------------------------

The work order for the register port's functional ECO (``STATUS.BAD_ADDR``
and the ID 0x4E4C4D02, made on release 1.2's routed top) was reviewed once
against the requirements, the plan, the sign-off command's help, the lock
and the top's flow, and five faults were shown, each fixed in the order
before the work began.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The order routed first and repaired after. The new scan link wants a
       delay cell at FF in shift, which would land unrouted on a filled row,
       and the routing check and LVS would fail; rerouted nets can also
       break antenna rules again.
     - high
     - The ECO stage keeps the routed repair's order: fill off, edits,
       repair, legalization of the new cells with the start cells locked,
       the changed nets' wires off, incremental global route, detailed
       route, antenna check, then fill and supplies. No cell is added after
       the last detailed route.
     - ``flow/nlm_top_eco1/functional_eco.tcl``; sign-off's routing, drc and
       lvs checks of the ECO configuration (``runs/eco_1.rst``)
   * - E2
     - Bounds on the ECO's size taken from the synthesized cone alone would
       fail a correct ECO, since the netlist has no scan and the layout
       also changes the ``cfg_clk`` leaf, the scan enable, the scan links and
       the nets that the router moves.
     - high
     - The goals on ``cells_added``, ``cells_removed`` and
       ``nets_rerouted`` count the layout-only cells and nets, with the
       router's share from a trial ECO, and are written before the
       sign-off run.
     - the frozen and goals checks of ``nlm_top_eco1`` (trial: 39 added,
       14 removed, 612 nets rerouted)
   * - E3
     - A configuration of its own failed the lock, because only the tile's
       and the top's limits were locked; naming it ``nlm_top`` would have
       overwritten release 1.2's report folder and record rows.
     - high
     - The configuration is ``nlm_top_eco1`` and includes the locked
       ``signoff/nlm_top_eco1.limits.toml``, an exact copy of the top's
       limits, which release 1.2's run copied into the project first.
     - the lock check of ``nlm_top_eco1`` in CI and in sign-off
   * - E4
     - The bench change sat outside the locked ``tb/`` and could be written
       with the RTL patch and weakened unseen.
     - medium
     - The bench and model patches are written from the specification apart
       from the RTL patch, remove and loosen no check, and every frozen check
       runs on the patched design.
     - ``eco/tb.patch`` (its commit says how it was written); sign-off's
       bench on the patched design, all twelve frozen tests passing; the
       three bad variants of ``make nlm_top_eco1-bench-cases``
   * - E5
     - A bench check of a set and a clear of ``BAD_ADDR`` in one cycle would
       pass vacuously, since the port serves one access at a time and a
       write to an unlisted address ignores its data.
     - low
     - The interface page says that the two cannot meet, and the bench
       checks a W1C of bit 4 in the access right after the bad one, with the
       other sticky bits held.
     - the W1C checks at the end of the patched ``registers`` test
