Mutant survivors of the bench (mutants-2)
=========================================

The survivors are those of the mutants check of signoff-tile-5 and
signoff-top-3 (``mutants/mutants.csv`` of each run). Each one was applied by
hand to a scratch copy of the RTL, and the top-level bench was built on that
copy with the simulator as sign-off sets it up and run on all twelve runs. A
mutant in one tile of the top was limited to that instance by its
hierarchical name. Probes that print when a mutant's condition differs from
the RTL's were built the same way. The scratch copies, probes and models are
not kept in the repository.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - mutant
     - verdict
     - reason and evidence
   * - tile, ``nlm_tile_normalize.sv:169``, bit 10 of the first stage-3 sum
       stuck at 0
     - equivalent
     - Clearing the bit lowers the total by 2^10, which reaches bits 38 to
       31 only if the total's bits 30 to 10 are all zero. An exhaustive
       model of the stage over every weight sum
       from 255 to 2040 and every 19-bit sum, the range of
       ``tests/unit/nlm_tile_reciprocal_check.py``, found the bit set in
       467,402,752 products and no quotient changed.
   * - tile, ``nlm_tile_control.sv:98``, ``table_count[0]`` stuck at 1
     - equivalent
     - The change only adds a write of ``table_ended`` and ``table_end`` at
       ``newest`` while ``table_count`` is 0. Then ``table_head`` equals
       ``table_tail``, so ``newest`` is a free slot. Both fields are read
       only at ``table_head`` while ``head_loaded`` is set, which needs a
       nonzero count, and a slot is rewritten by ``frame_start`` before it
       can hold the head frame again.
   * - tile, ``u_window.sig_rd_ce`` bit 0 stuck at 1 in the ``or`` of
       ``sig_rd_ce[bank_b] = 1'b1``
     - equivalent, no pin changes
     - The ``or`` is selected only for a read pair with two different
       slots. Adjacent clamped rows differ by at most one slot modulo 10,
       so two different slots always lie in different banks and
       ``sig_rd_ce`` is already ``2'b11``. An exhaustive script checked every
       slot base, row and last row: 1,290,340 pairs of different slots, none
       in one bank.
   * - tile, ``nlm_tile_ingest.sv:310``, ``take_beat`` stuck at 1 in
       ``sig_wr_valid``
     - weakness, timing only
     - The dealer drives ``bus_last`` to every tile, so a marker entry
       without a beat can carry ``last``. A probe shows the condition
       2 to 24 times a run in tiles 0 to 6, and at most once in tile 7. The extra write repeats the last
       signature word at its own address, because ``sig_wr_addr`` and
       ``sig_wr_data`` load only on a taken beat, so the banks never change.
       It only blocks one window read for a cycle. The bench checks every
       result and a lower bound on its timing, but no cycle-exact schedule,
       and every run passes.
   * - tile, ``nlm_tile_result.sv:49``, ``!filling[start_select]`` stuck at 1
     - equivalent
     - ``entry_start`` needs ``!running``. An entry runs for 16 cycles and
       its last write comes 3 cycles later through stages that never stall,
       so the entry at ``start_select``, started at least 34 cycles before,
       has always finished filling when the next start is possible. A probe,
       which prints whenever ``held_full``, ``!running``,
       ``!full`` and ``filling`` meet at ``start_select``, never fired in the
       twelve runs on any tile.
   * - top, ``nlm_top_cfg_to_core.sv:52``, ``request_toggle`` inverted in
       ``finished``
     - killed by ``test=bist``
     - The inverted compare raises ``finished`` in the first busy cycle, so
       ``bist_request`` clears before the transfer completes. A core reset
       that cuts the transfer then loses the BIST start. The new step of
       ``test=bist`` resets the core 0 to 4 ``cfg_clk`` cycles into a
       ``CTRL`` write with ``BIST_START``. When the write is acknowledged
       after the reset, ``STATUS`` must show ``BIST_BUSY``, ``BIST_DONE`` or
       ``BIST_REFUSED``. On the mutant copy the run fails in
       cycles 3 and 4 (``BIST start lost to rst_core_n in cycle 3: STATUS
       00000b00``). On the RTL every cycle shows ``STATUS 00000f08``
       (refused, because the tiles are off after the reset), and
       ``test=bist`` passes.
   * - top, ``nlm_clamp.sv:12``, ``g_tile_power[3]`` clamp open stuck at 1 on
       bit 95 (``res_data[63]`` of tile 3)
     - no port shows it, not even in four states
     - ``bypass_x_tb`` with this one bit unclamped (a scratch case that patches
       ``res_data`` in ``nlm_top.sv``) passes. The arbiter masks each tile's beat with
       ``res_ready``, a top register that rises only for the granted tile,
       so the x of a tile with its rail off never reaches a port. Only a check of the isolation
       itself (a clamp on every output of the switched domain) can show it.
       The case ``clamp_always_open``, which opens ``res_valid`` as well,
       was run in the same way and fails on ``x_output`` as it should.
   * - top, ``nlm_tile_ingest.sv:166`` in ``u_tile2``, ``tail_frame_done``
       stuck at 0 in ``merge``
     - weakness, not reached and timing only
     - The change merges a beat-less marker into a tail that already holds
       ``frame_done``. From the top this needs a second end marker with no
       ``hist_sof`` between, such as a raw frame's end marker behind a
       denoised frame's end, since raw frames send no ``row_done``. The frame is closed by then, so
       the merged marker does nothing either way and only the queue's
       credit differs by one entry. A probe never saw the condition in
       the twelve runs.
   * - top, ``nlm_tile_fetch.sv:136`` in ``u_tile3``, ``read_index == 4'd0``
       inverted in ``recip_start``
     - weakness, timing only
     - The reciprocal restarts on every read but the first. ``weight_sum``
       holds the pixel's sum until the last read, so the last restart gives
       the same reciprocal and ``handoff`` only comes later. The tile keeps
       the 32-cycle pace (all strips 32.00 cycles per result in
       ``test=workload`` with and without the mutant), and the results leave
       after the row release as before.
   * - top, ``nlm_tile_bist.sv:67`` in ``u_tile3``, ``finishing`` stuck at 0 in
       ``bist_busy``
     - no port of ``nlm_top`` shows it
     - Tile 3 keeps ``bist_busy`` high after its BIST finishes. The top does
       not use a tile's ``bist_busy`` (bit 15 of the tile outputs), it takes
       ``BIST_FAIL`` in the cycle that all tiles report done, before the
       tile's extra reads can update its fail bits, and then turns the
       tiles off and on again (``reset_request``), which clears the
       register. All twelve runs pass on the mutant.
   * - top, ``nlm_tile_accumulate.sv:88`` in ``u_tile5``,
       ``product_half == h[0]`` stuck at 1 in ``half_sums``
     - equivalent unless the clock gates are forced open
     - The register is clocked by the gate whose enable is the same
       condition, so with ``test_mode`` and ``scan_en`` low it holds at every
       edge. Only ``test_mode`` (scan shift and capture) opens the gate
       otherwise. Sign-off sets aside a gate's test pin only where
       ``[[inserted]]`` holds it, which covers ``scan_en`` but not
       ``test_mode``. All twelve runs pass on the mutant. Of the four mutants
       listed for tiles 2, 3 and 5, this is the only one that depends on the
       clock gates.

The control draw counts mutants in state machines, counters, enables, resets
and one-bit outputs, found by structure (``signoff help function``). The
draw has nothing to do with the clock gates.

Bench time
----------

Both columns were taken on the same machine, one after the other, with the
twelve runs four at a time.

.. list-table::
   :header-rows: 1

   * - measure
     - before
     - after
   * - ``test=bist``, simulated time
     - 41 us
     - 43 us
   * - ``test=bist``, wall time
     - 2.8 s
     - 3.2 s
   * - twelve runs, sum of wall times
     - 31.8 s
     - 33.3 s

Sign-off's bench (``--only design,bench``) passed for both blocks with the
new bench. Run alone, the tile's twelve runs took 32.9 s; with both blocks
run at once they took 43.5 s (``nlm_tile``) and 39.3 s (``nlm_top``). The
runs before the change took 40.2 s and 42.3 s under another load, so the
step's 0.4 s is within the spread that load gives.

Three survivors stay listed in ``signoff/pending`` as weaknesses of the
bench: ``nlm_tile_ingest.sv:310``, ``nlm_tile_fetch.sv:136`` and
``nlm_tile_ingest.sv:166``. Each changes only timing, and catching it would
need a cycle-exact result schedule, which the specification does not fix.
The equivalence verdicts above rest on reasoning, exhaustive models and
probes, not on a formal proof.
