Mutant survivors of the bench (mutants-3)
=========================================

This record follows the three bench weaknesses of mutants-2
(``nlm_tile_ingest.sv:310`` in the tile, ``nlm_tile_fetch.sv:136`` in
``u_tile3`` and ``nlm_tile_ingest.sv:166`` in ``u_tile2``) and answers the
survivors of four new draws of sign-off's mutants check: the usual seed and
seed 7 on each level.

Where a check can look
----------------------

Each of the three weaknesses breaks a rule of one tile unit: the normalize
step starts one reciprocal of ``W`` a pixel, a signature bank is written only
for a beat that the tile takes, and a marker joins the youngest queue entry
only when that entry has not yet taken the same marker. A check bound into
the unit would state each rule directly, but it cannot serve, for three
reasons that were each tried:

* Sign-off's design check refuses a ``bind`` or a ``dut.`` name in the bench.
  A trial bench with one bind into ``nlm_tile_fetch`` failed it
  (``fail bench/inside: 1 places where the bench reaches inside the design:
  tb/nlm_tb.sv:1751 bind nlm_tile_fetch``, run ``bindprobe``).
* The mutants check simulates the design as one flat module. In ``top_mut``
  the file ``mutated.v`` holds only ``nlm_top`` and the mutant selector, with
  no ``nlm_tile`` or ``nlm_tile_fetch``, and no net named ``recip_start``.
  The tile's draws use a flat ``nlm_tile`` in the same way, and gatesim runs
  flat netlists.
* The simulator drops a ``bind`` whose target module does not exist, with no
  warning (a small case with a bind into a missing module built and ran).
  A bound check would vanish from exactly the simulations that have to see
  the mutant.

A check therefore has to stand on the design's ports. To find what the ports
show, every output port (``hist_ready``, the ``out_`` bus, ``scan_out``,
``cfg_ack``, ``cfg_rdata`` and ``pwr_req``) was traced in every
``clk_core`` cycle of the twelve runs, on the RTL and with each mutant on.
The three weaknesses were applied by hand to scratch copies of the RTL, the
top mutants limited to their instance through a renamed copy of the tile.
The survivors of the new draws were switched on in a copy of sign-off's own
mutant build (``+signoff_mutant=N``) with the trace added. Scratch copies and
traces are not kept in the repository.

The three weaknesses
--------------------

All three leave every port trace identical to the RTL's in all twelve runs
(6,021 to 30,309 traced changes a run). No port check, not even a
cycle-exact one, can catch them with the present stimulus.

For the ingest merge, a variant of ``test=backpressure`` wrote ``BYPASS``
while ``out_ready`` was held low, so that a raw frame's start marker (which
carries ``frame_done`` and no ``hist_sof``) followed the denoised frame's
end. A probe in tile 2 showed the end marker arriving with the queue empty
and the raw frame's marker one cycle later with one entry queued, so the
merge, which needs two, was not reached. A stall that keeps tile 2's queue
full also holds the other tiles, and the dealer sends in order, so no
stimulus was found that reaches it from the ports. Even where
the merge is reached, it only folds an end marker into an entry that already
ends the frame, so function is unchanged. The queue keeps one entry more of
credit, and ``in_ready`` still promises room for 12 beats, as the
interface's Tile input transfer section requires.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - mutant
     - check
     - failing line on the mutant
   * - top seed 7, number 5: ``nlm_top_power.sv:141``, ``state != POWER_OFF``
       stuck at 0 in ``busy``
     - ``test=power``: ``STATUS.PWR_BUSY`` is read while a power-down waits
       for ``pwr_ack`` past its timeout
     - ``[11597000] ERROR register 5 reads 00000202, expected 00000400 (mask
       00000400)``
   * - top seed 7, number 26: ``nlm_top_bist.sv:45``, ``!rst_n`` stuck at 0
       in ``bist_start``
     - ``test=bist``: after a core reset that cuts a BIST start and the
       start is refused, ``BIST_DONE`` must be 0
     - ``[14587000] ERROR BIST_DONE survived rst_core_n in cycle 0: STATUS
       00002f08``
   * - tile, ``nlm_tile_ingest.sv:310``
     - none possible at the ports
     - every port identical in all runs
   * - top, ``nlm_tile_fetch.sv:136`` in ``u_tile3``
     - none possible at the ports
     - every port identical in all runs
   * - top, ``nlm_tile_ingest.sv:166`` in ``u_tile2``
     - none possible at the ports
     - every port identical in all runs, and the merge not reached

Both new checks pass on the RTL. The rule behind the second one is now in the
plan's Top pipeline section: a core reset ends any BIST and clears
``BIST_DONE``, and a refused start runs no BIST. ``PWR_BUSY`` was already
defined in the interface's register table. The failing lines were first
seen on a copy of the mutant build of ``top_mut_s7`` with the bench of
commit 1089064, and ``top_mut_s7_2`` logged the same lines for mutants 5
(``test=power``) and 26 (``test=bist``).

Mutant draws
------------

The first four draws ran at commit 298a38b, whose bench is that of
mutants-2. ``top_mut_2`` and ``top_mut_s7_2`` repeat the top's draws with
the two new checks (commit 1089064). Caught counts include runs that hung,
and proved mutants are replaced.

.. list-table::
   :header-rows: 1

   * - run (``--out``)
     - level, seed
     - all drawn
     - control logic
     - verdict
   * - ``tile_mut``
     - tile, default
     - 28 of 30 (93.3%)
     - 18 of 20 (90.0%)
     - passed
   * - ``tile_mut_s7``
     - tile, 7
     - 27 of 30 (90.0%)
     - 17 of 20 (85.0%)
     - passed
   * - ``top_mut``
     - top, default
     - 29 of 30 (96.7%)
     - 16 of 20 (80.0%)
     - passed
   * - ``top_mut_s7``
     - top, 7
     - 23 of 30 (76.7%)
     - 14 of 20 (70.0%)
     - failed (at least 85% of all)
   * - ``top_mut_2``
     - top, default
     - 29 of 30 (96.7%)
     - 16 of 20 (80.0%)
     - passed
   * - ``top_mut_s7_2``
     - top, 7
     - 25 of 30 (83.3%)
     - 14 of 20 (70.0%)
     - failed (at least 85% of all)

With the two new checks the top's seed-7 draw still falls one mutant short
of the 26 that the bar asks for. Of its five remaining survivors in the full
draw, only the shorter tile reset (number 21) changes a port, and only in
timing. Sign-off judges the usual seed, which passes on both levels.

Survivors and verdicts
----------------------

Survivors already answered in mutants-2 are only named here: tile
``nlm_tile_window`` ``sig_rd_ce`` (equivalent), tile ``nlm_tile_result.sv:49``
(equivalent), top ``nlm_clamp.sv:12`` in tile 3 (no port shows it),
``nlm_tile_bist.sv:67`` in ``u_tile3`` (no port shows it) and
``nlm_tile_accumulate.sv:88`` in ``u_tile5`` (equivalent while the clock
gates are closed). "No port difference" below means that the port trace
matched the RTL's in all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - survivor (run, number)
     - verdict
     - reason and evidence
   * - ``nlm_tile_ingest.sv:310`` (``tile_mut`` 91), ``nlm_tile_fetch.sv:136``
       in ``u_tile3`` (``top_mut`` 97), ``nlm_tile_ingest.sv:166`` in
       ``u_tile2`` (``top_mut`` 96) and the same change in ``u_tile1``
       (``top_mut_s7`` 103)
     - weakness, no port shows it
     - See above. Each breaks a unit rule that only a check inside the tile
       could see.
   * - ``nlm_tile_ingest.sv:186``, enable of one entry register stuck at 1
       (``tile_mut_s7`` 91 and 92, ``top_mut_s7`` 90 and 101)
     - equivalent while the clock gates are closed
     - The register sees a clock edge only when its gate's enable, which is
       the same condition, is high. Only ``test_mode`` opens the gate
       otherwise. No port difference.
   * - ``nlm_clock_gate.sv:9``, clock inverted at one ingest entry gate of
       ``u_tile7`` (``top_mut_s7`` 15)
     - equivalent in the bench's zero-delay simulation
     - The entry loads the same bus word half a cycle early. An entry is
       never read in the cycle that writes it, because a pop needs a nonzero
       count. No port difference.
   * - ``nlm_tile_ingest.sv:161``, ``merge`` stuck at 0 in ``u_tile6``
       (``top_mut_s7`` 93), and ``nlm_tile_ingest.sv:221``, the merged
       ``tail_row_done`` inverted (``tile_mut_s7`` 32)
     - weakness, credit only
     - Both change only whether a lone marker takes an entry of its own.
       Every row brings each tile beats of its own between two
       ``row_done`` markers, so no marker is lost, and the queue still has
       room for the 12 beats that ``in_ready`` promises. No port
       difference.
   * - ``nlm_tile_reciprocal.sv:31``, reset value of ``busy`` (``u_tile7``,
       ``top_mut_s7`` 24) or of ``done`` (``u_tile6``, ``top_mut_s7`` 107)
       inverted
     - no port shows it
     - Either change can leave ``done`` high after a reset. The first
       ``start`` restarts the unit and clears ``done`` long before a pixel's
       sums are ready, since a pixel needs four complete rows. No port
       difference.
   * - ``nlm_tile_bist.sv:32``, ``read_now`` never set in ``u_tile5``
       (``top_mut_s7`` 2)
     - no port shows it
     - The BIST keeps its schedule but reads nothing, so it can only miss a
       faulty SRAM. The SRAM models have no faults. No port difference.
   * - ``nlm_top_arbiter.sv:207``, fill tags loaded in idle cycles
       (``top_mut_s7`` 6)
     - weakness, not reached
     - The one zero-completed histogram of ``test=bist`` still carried its
       own tags on the mutant, and so did five in a scratch variant that cut
       the output six times under different back-pressure. No stimulus was
       found that changes the held tags before a fill. No port difference.
   * - ``nlm_top_sequencer.sv:32``, tile reset count starting at 8
       (``top_mut_s7`` 21)
     - weakness, timing only
     - The tile reset lasts 8 cycles instead of the 16 that the interface's
       Tile ports section asks for, and ``hist_ready`` rises 10 ns earlier
       after the BIST in ``test=bist``. The ports show the tile reset only
       through paths that cross to ``cfg_clk``, whose latency the
       specification leaves open, so no port bound separates 8 cycles from
       16.
   * - ``nlm_top.sv:305``, ``!cfg_alive`` stuck at 0 in the arbiter's
       ``halt`` (``top_mut_s7`` 99)
     - timing only, inside the specification
     - ``core_configured`` falls a cycle after ``cfg_alive``, so the arbiter
       halts one cycle later and one more beat leaves at a configuration
       reset in ``test=passthrough`` and ``test=resets``. The interface's
       Resets section allows the core four ``clk_core`` cycles to see
       ``rst_cfg_n``.
   * - ``nlm_tile_control.sv:212``, ``hold_valid`` low with no pixel pending
       (``tile_mut_s7`` 31), and ``nlm_tile_control.sv:213``,
       ``table_head[1]`` stuck at 0 in ``hold_row`` (``tile_mut`` 34)
     - weakness, no port shows it
     - Both loosen the histogram write hold only while no pixel is in
       flight, where the signature hold (row ``m`` waits for the window of
       row ``m - 6``) may still hold the same writes. No port difference,
       and no proof.
   * - ``nlm_tile_control.sv:221``, bit 3 of a patch row sum stuck at 1
       (``tile_mut_s7`` 30), and ``nlm_tile_window.sv:406``,
       ``pixel_row_last`` inverted into ``info_row_last`` (``tile_mut_s7``
       110)
     - weakness, not analysed further
     - No port difference in any run.

Bench time and gatesim
----------------------

Sign-off's design, bench and coverage passed on both levels before the
draws (``tile_dbc``, ``top_dbc``) and with the new checks (``tile_dbc2``,
``top_dbc2``), with line and branch coverage unchanged (tile 99.3% and
99.5%, top 98.7% and 98.8%).

.. list-table::
   :header-rows: 1

   * - measure
     - before (298a38b)
     - after (1089064)
   * - twelve runs, sum of wall times, tile level
     - 15.5 s
     - 15.8 s
   * - twelve runs, sum of wall times, top level
     - 15.2 s
     - 16.0 s

Gatesim of the tile with the new bench (``tile_gatesim``) passed all 24
items on the synthesized and the final netlist, copied unchanged from the
main build (``PASS gatesim 24 of 24 items passed, 793 s``).

What was not run
----------------

The tile draws were not repeated with the new checks. Both checks read
only ``STATUS``, and no survivor of those draws changed a port, so their
outcome cannot move. The verdicts marked equivalent rest on
reasoning and port traces, not on a formal proof, and the weaknesses listed
stay in ``signoff/pending``.
