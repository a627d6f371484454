Mutant survivors of release 1.3
===============================

Release 1.3 changes only the register port of ``nlm_top``. The RTL patch
(``eco/rtl.patch``) touches ``nlm_top_regfile.sv`` alone, and the bench patch
(``eco/tb.patch``) changes only the register test and the reading of
``STATUS``. Every other RTL file of the patched copy equals ``rtl/`` of
release 1.2, and ``git log 4b43559..HEAD -- rtl tb model`` lists no commit, so
the tiles, the clamps and the arbiter are those of the draw in mutants-6
(``runs/mutant_survivors_5.rst``).

Sign-off's draw on ``signoff/nlm_top_eco1.toml`` caught 28 of 30 drawn
mutants and 16 of 20 control mutants. Its six survivors carry the numbers,
lines and texts of the six survivors of mutants-6, so each one is the same
fault, already answered. No test was added and ``eco/tb.patch`` is
unchanged. The table of the draw is kept beside this file as
``mutants.csv``.

Survivors
---------

Line numbers refer to the patched copy in ``build/nlm_top_eco1/src/rtl``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 14 20 42

   * - mutant
     - draw
     - unit
     - verdict
     - trace
   * - 1, ``nlm_tile_select.sv:145``, ``g_sel[3].valid_q`` stuck at 1
     - all
     - ``u_tile3.u_select``
     - explained in ``runs/mutant_survivors_5.rst``, sections "Survivors
       and verdicts" and "The fourth entry of the selected list"
       (equivalent)
     - Entry 3 loads ``winner_valid`` at the fourth pop of a pixel
       (``nlm_tile_select.sv:145`` and ``:146``), and ``winner_valid``
       (``:95``) is low only once every distance unit's list is empty. A
       candidate is valid when its row is in the frame and its column in
       the image (``nlm_tile_window.sv:402`` to ``:405``), and the pixel's
       own row keeps at least four of its seven columns even at the outer
       column of tile 0 or tile 7. The fourth pop therefore always finds a
       valid candidate and loads 1, which is the value the mutant forces.
       The fetch reads ``sel_valid`` only at ``sel_take``
       (``nlm_tile_fetch.sv:76``, ``:98`` and ``:99``), after all eight
       entries of the pixel are loaded, so the value before the first load
       is never read.
   * - 30, ``nlm_clamp.sv:12``, ``open`` stuck at 1 on pin B of
       ``g_bit[95].u_and``
     - all
     - ``g_tile_power[3].u_tile_power.u_clamp``
     - explained in ``runs/mutant_survivors_5.rst``, section "Survivors and
       verdicts", which refers to ``runs/mutant_survivors_1.rst``, section
       "Verdicts" (no port shows it)
     - Bit 95 is ``res_data[63]`` of tile 3 (``nlm_top.sv:619``), and the
       mutant passes it only while the clamp is closed
       (``nlm_top_tile_power.sv:74`` to ``:80``). The arbiter ANDs every
       beat with ``res_ready`` (``nlm_top_arbiter.sv:99`` and ``:100``),
       and ``res_ready[3]`` rises only for a grant to tile 3 (``:196``),
       which needs ``res_valid[3]`` through its own unmutated AND of bit 96
       (``:158`` and ``:164``). A clamp closes one cycle after the
       sequencer leaves ``TILES_RUN`` (``nlm_top_sequencer.sv:80``), and
       each exit comes with ``halt`` or ``drained``: a configuration reset
       (``nlm_top_sequencer.sv:32``) and a BIST restart both raise ``halt``
       (``nlm_top.sv:305``), and a power-down needs ``drained``
       (``nlm_top.sv:417``). In test mode the clamp is open anyway.
   * - 95, ``nlm_tile_ingest.sv:171``, ``tail_frame_done`` stuck at 0 in
       ``merge``
     - control
     - ``u_tile2.u_ingest``
     - explained in ``runs/mutant_survivors_5.rst``, section "Survivors and
       verdicts", and ``runs/mutant_survivors_1.rst``, section "Verdicts"
       (as ``:166``), and listed in the row ``mutant_survivors`` of
       ``signoff/pending`` (weakness, not reached)
     - The mutant lets a marker that comes without a beat merge into a
       youngest entry that already holds ``frame_done``
       (``nlm_tile_ingest.sv:166`` to ``:172``). A merge needs two entries
       waiting (``:169``), and a tile gets a marker alone only from a row's
       last histogram that goes to other tiles (``nlm_top_dealer.sv:198``
       to ``:201``). Output back-pressure blocks only tile 0's queue,
       because the dealer's credit check (``nlm_top_dealer.sv:160`` and
       ``:165``) then holds the bus at the next histogram for tile 0, so
       tile 2 never holds more than one entry. Where it is reached, the
       merged marker ends a frame that has already ended, and only the
       queue's credit changes by one entry.
   * - 97, ``nlm_tile_bist.sv:67``, ``finishing`` stuck at 0 in
       ``bist_busy``
     - control
     - ``u_tile3.u_bist``
     - explained in ``runs/mutant_survivors_5.rst``, section "Survivors and
       verdicts", and ``runs/mutant_survivors_1.rst``, section "Verdicts"
       (no port shows it)
     - The mutant keeps tile 3's ``bist_busy`` high after the finishing
       step (``nlm_tile_bist.sv:66`` to ``:71``), while ``bist_done`` rises
       as in the RTL. Bit 15 of the tile outputs feeds nothing in the top
       (``nlm_top.sv:618`` to ``:626``), and ``bist_done`` already holds
       the tile in reset (``nlm_tile.sv:109``). The extra reads of element
       6 (``nlm_tile_bist.sv:32``) write 0 over words that are 0 after
       element 4, and their first compare lands at the edge at which
       ``nlm_top_bist`` takes the fail bits from the registered done
       (``nlm_top_bist.sv:40``, ``:106`` and ``:107``), so the capture sees
       the RTL's bits. The ``reset_request`` that follows (``:78``) resets
       the tiles, which clears ``bist_busy`` before any later start.
   * - 104, ``nlm_tile_ingest.sv:201``, ``g_entry[3].write_hit`` stuck at 1
       in ``beat_q``
     - control
     - ``u_tile5.u_ingest``
     - explained in ``runs/mutant_survivors_5.rst``, section "The merge
       into entry 3", and listed in the row ``mutant_survivors`` of
       ``signoff/pending`` (weakness, not reached)
     - ``beat_q`` of entry 3 loads ``bus_valid`` at every edge of the
       entry's gate (``nlm_tile_ingest.sv:195``, ``:201`` and ``:206``),
       so a merge into entry 3, where ``bus_valid`` is 0, drops the beat
       that the entry holds. This changes function, but only at a merge,
       which needs a marker alone with two entries waiting (``:166`` to
       ``:172``), and tile 5's queue never held more than one entry. The
       gate's other opening, ``test_enable``, came in 308 cycles of
       ``test=passthrough`` while the queue was empty, and the entry is
       written again before it is read.
   * - 106, ``nlm_tile_accumulate.sv:100``, ``product_half == h[0]`` stuck
       at 1 in ``half_sums``
     - control
     - ``u_tile5.u_accumulate``
     - explained in ``runs/mutant_survivors_5.rst``, section "Survivors and
       verdicts", and ``runs/mutant_survivors_1.rst``, section "Verdicts"
       (as ``:88``, equivalent while the clock gates are closed)
     - The mutant drops the half test from the load of half 0
       (``nlm_tile_accumulate.sv:100``), but the half's clock gate keeps
       the same test as its enable (``:92``). ``half_sums`` of half 0 thus
       sees an edge only for a product of half 0, where both conditions
       agree, unless ``test_enable`` (``nlm_tile.sv:47``) forces the gate
       open. No product of half 1 was valid while ``test_enable`` was
       high, and in functional operation ``test_mode`` and ``scan_en`` are
       0.

Runs
----

Each survivor was made by hand in a scratch copy of
``build/nlm_top_eco1/src`` under ``/var/cache/nlm/h_mut``. The change is
limited to its instance by comparing ``%m`` with the instance's path, and
every copy prints the instance it changed and a count of the cycles in which
the mutant can differ from the RTL. The twelve runs of
``designs/nlm_top_eco1.json`` were run on each copy with
``nlm_top_eco1_bench_run`` of ``eco/bench.mk``, called through a scratch make
file, with 3 threads.

Every run passed, on the unchanged copy and on each mutant.

.. list-table::
   :header-rows: 1

   * - mutant
     - runs passed
     - counted over the twelve runs
   * - 1
     - 12 of 12
     - 6,156 takes by tile 3, no load of 0 into entry 3
   * - 30
     - 12 of 12
     - no ``res_ready[3]`` while the clamp is closed (from the arbiter's
       structure, not counted)
   * - 95
     - 12 of 12
     - 165 markers alone at tile 2, none with two entries waiting
   * - 97
     - 12 of 12
     - 30 cycles of ``bist_busy`` after done and 15 extra reads, all in
       ``test=bist``
   * - 104
     - 12 of 12
     - no merge into entry 3, 308 cycles with ``test_enable``
   * - 106
     - 12 of 12
     - no edge of half 0 with a valid product of half 1

A second copy counted the queue of every tile's ingest unit. Only tile 0
ever had a blocked pop, always on the signature hold, with up to 9 entries
and up to 1,991 cycles in a row in ``test=backpressure``. Tile 1 was
blocked for 44 cycles, and tiles 2 to 7 never held more than one entry. No
marker alone met two entries waiting in any tile, which is why the merges
of mutants 95 and 104 are not reached.

Note that the row ``mutant_survivors`` of ``signoff/pending`` names
mutant 95 by its release 1.0 line, ``nlm_tile_ingest.sv:166``, and not by
``:171``.

What was not run
----------------

* The runs used the simulator of ``eco/bench.mk``, not sign-off's Verilator
  build, and the mutants were made by hand, not from sign-off's mutant
  netlist.
* ``make nlm_top_eco1-bench-registers`` and
  ``make nlm_top_eco1-bench-cases`` were not repeated, since the bench
  patch is unchanged.
* The verdicts of mutants 1 and 106 rest on reasoning, probes and passing
  runs, and no formal proof backs them.
* No new stimulus that reaches a merge from the top's ports was tried.
