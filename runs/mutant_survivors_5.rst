Mutant survivors of the bench (mutants-6)
=========================================

The top's RTL at release 1.1 equals release 1.0's, but the eight tiles it
holds carry the new clock gates (``git log 27cafac..HEAD -- rtl/tile``). Two
of them matter here. Each of the eight entries of the selected list in
``nlm_tile_select`` now has a gate that its own pop opens, and the beat, last,
sof, row-done and frame-done flags of each ingest queue entry moved under the
entry's gate, which a merge into that entry also opens.

Sign-off's mutants check on commit 4b43559 passed the bar with six
survivors. Four of them are changes that mutants-2 already answered, at new
line numbers. Two are new, and both sit in a group behind a new gate.

Draw
----

The draw was repeated in this clone with sign-off's mutants check alone, at 3
jobs::

  signoff run signoff/nlm_top.toml --only mutants -j 3 --out MUTANTS_OUT

It gave the sign-off run's figures and left the same six survivors under the
same numbers, in 26 min 3 s::

  PASS  mutants      2 of 2 items passed, 1562 s
  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Of the 28 caught in the full draw, 4 hung, and so did 5 of the 16 in the
control draw. The one proved equivalent is number 8, bit 4 of ``value + 10``
stuck at 1 in ``row_hist_slot`` of ``u_tile4``.

.. list-table::
   :header-rows: 1

   * - top, default seed
     - release 1.0 (``top_mut_3``)
     - release 1.1 (top-mut-5)
   * - all drawn
     - 29 of 30 (96.7%)
     - 28 of 30 (93.3%)
   * - control logic
     - 16 of 20 (80.0%)
     - 16 of 20 (80.0%)
   * - verdict
     - passed
     - passed

The bench is that of ``top_mut_3`` (tb/ last changed at 1e36095). The
gated tiles change the text of many expressions, so the draw differs from
release 1.0's. Four of release 1.0's five survivors are drawn again, and
``nlm_tile_fetch.sv:136`` in ``u_tile3`` is not. With the two new ones there
are six, so the full draw catches one mutant fewer.

Traces and probes
-----------------

The traces were taken as in mutants-5. A trace module was bound into
``nlm_top`` in a copy of sign-off's own mutant build, and each survivor was
switched on with ``+signoff_mutant=N``. The module samples ``hist_ready``,
the ``out_`` bus, ``scan_out``, ``cfg_ack``, ``cfg_rdata``, ``pwr_req``,
``pt_out_valid`` and ``pt_out_data`` at every ``clk_core`` edge and logs each
change. Every run used the twelve runs' own arguments with the seed and
random start that sign-off gives its mutant runs (``+verilator+seed+1
+verilator+rand+reset+1``).

The same trace on a plain build of the RTL matched the mutant build with no
mutant on in eleven runs, line for line. In ``test=resets`` the two traces
differ only in cycles 0 and 1, where ``+verilator+rand+reset+2`` gives the
output registers random values before the reset acts. So each mutant's
traces were compared with the mutant build's own traces with no mutant on.

Probes bound into ``nlm_tile_select``, ``nlm_tile_ingest`` and
``nlm_tile_accumulate`` of the plain RTL build counted, in every tile, the
conditions under which a survivor can differ from the RTL. Scratch copies,
probes and traces are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - run
     - ``clk_core`` cycles
     - logged port changes
     - pixels taken by the fetch
     - fewest valid candidates
     - markers alone
   * - ``test=workload``
     - 38,183
     - 36,608
     - 7,680
     - 8
     - 168
   * - ``test=frames``
     - 38,453
     - 36,795
     - 7,680
     - 8
     - 168
   * - ``test=edges``
     - 42,755
     - 39,761
     - 7,680
     - 4
     - 168
   * - ``test=framing``
     - 45,881
     - 42,682
     - 3,840
     - 4
     - 92
   * - ``test=backpressure,seed=1``
     - 44,743
     - 39,145
     - 3,520
     - 8
     - 77
   * - ``test=backpressure,seed=2``
     - 36,418
     - 32,451
     - 3,520
     - 8
     - 77
   * - ``test=bypass``
     - 41,343
     - 37,323
     - 2,560
     - 8
     - 64
   * - ``test=power``
     - 44,241
     - 40,596
     - 3,520
     - 4
     - 77
   * - ``test=resets``
     - 56,351
     - 49,527
     - 5,401
     - 4
     - 133
   * - ``test=registers``
     - 32,541
     - 27,006
     - 640
     - 8
     - 14
   * - ``test=bist``
     - 48,423
     - 41,223
     - 3,228
     - 8
     - 105
   * - ``test=passthrough``
     - 17,221
     - 15,713
     - 0
     - n/a
     - 14

Every run passed with each of the six mutants on, and every port trace
matched the traces with no mutant on. The last three columns count over all
eight tiles after the reset. At the first edge of ``test=resets`` the random
start also gave tile 2's select a take with three valid entries and tile 3's
queue a marker alone with 19 entries waiting, both before the reset acted,
and these are left out. No merge happened in any run.

Survivors and verdicts
----------------------

Equivalent below means equivalent by reasoning, backed by probes and port
traces but by no formal proof.

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - survivor (draw, number)
     - verdict
     - reason and evidence
   * - ``nlm_tile_select.sv:145``, ``g_sel[3].valid_q`` of ``u_tile3``
       stuck at 1 (all, 1)
     - new, equivalent
     - The entry sits behind a new gate and the mutant changes what it
       loads, not only when. It loads 1 where the RTL loads
       ``winner_valid`` of the fourth pop, which is 1 whenever a pixel has
       at least four valid candidates. See below. No port difference in 12
       runs.
   * - ``nlm_clamp.sv:12``, clamp open stuck at 1 on bit 95 of
       ``g_tile_power[3]`` (all, 30)
     - no port shows it, answered in mutants-2
     - The top RTL is unchanged. The arbiter still masks a tile's beat with
       ``res_ready``, so the open bit of a tile whose rail is off never
       reaches a port. No port difference in 12 runs.
   * - ``nlm_tile_ingest.sv:171``, ``tail_frame_done`` stuck at 0 in
       ``merge`` of ``u_tile2`` (control, 95)
     - weakness, not reached, answered in mutants-2
       (``nlm_tile_ingest.sv:166``)
     - The mutant merges a marker into a youngest entry that already ends
       its frame, which changes only the queue's credit. The condition
       needs a marker alone with two entries waiting, and of the 1,157
       markers alone in the twelve runs none found two entries waiting. No
       port difference in 12 runs. Already listed in ``signoff/pending``.
   * - ``nlm_tile_bist.sv:67``, ``finishing`` stuck at 0 in ``bist_busy``
       of ``u_tile3`` (control, 97)
     - no port shows it, answered in mutants-2
     - The BIST is unchanged at release 1.1, and the top still ignores a
       tile's ``bist_busy``. No port difference in 12 runs.
   * - ``nlm_tile_ingest.sv:201``, ``write_hit`` stuck at 1 in the load of
       ``g_entry[3].beat_q`` of ``u_tile5`` (control, 104)
     - new, weakness, not reached
     - A merge into entry 3 clears the entry's beat flag, so its beat is
       dropped. This is a change of function, not of power. The bench never
       merges. See below. No port difference in 12 runs.
   * - ``nlm_tile_accumulate.sv:100``, ``product_half == h[0]`` stuck at 1
       in ``g_half[0].half_sums`` of ``u_tile5`` (control, 106)
     - equivalent while the clock gates are closed, answered in mutants-2
       (``nlm_tile_accumulate.sv:88``)
     - The half groups and their gates are as at release 1.0. The lines
       moved because the read word and the products got gates of their
       own. The register sees an edge only when its gate's enable, the same
       condition, is high, so the mutant only changes what it loads at an
       edge that ``test_mode`` forces. No product was valid while
       ``test_mode`` was high. No port difference in 12 runs.

The fourth entry of the selected list
-------------------------------------

The select unit merges the distance units' sorted lists and pops the eight
best candidates of a pixel into the selected list, one entry a pop. An
entry's valid bit is ``winner_valid``, which is low only when the lists have
run out of valid candidates. The fetch reads the list only at ``sel_take``,
after all eight entries of the pixel have been loaded, and weights an
invalid entry with 0.

A candidate is valid when its row lies in the frame and its column in the
image. The pixel's own row is always in the frame, and a frame is 320
columns wide, so only tile 0 or tile 7 is at an edge, never both. Even the
outermost pixel of an edge tile keeps four of its seven columns. Every pixel
therefore has at least four valid candidates, the fourth pop always finds
one, and ``valid_q`` of entry 3 is 1 at every load, as the mutant makes it.
Only entries 4 to 7 can load 0.

The bench reaches this bound. Pixels with exactly four valid candidates (a
one-row frame at the outer column of tile 0 or tile 7) were taken in
``test=edges``, ``test=framing``, ``test=power`` and ``test=resets``, and
in none of the 49,269 takes after a reset was entry 3 invalid. With
``test_mode`` high, in the capture step of ``test=passthrough``, every entry
loads in each of 308 cycles, but no take follows before a pixel's eight pops
have loaded the list again.

The merge into entry 3
----------------------

Before release 1.1, ``beat_q`` and the other flags were written on the free
clock, and only the wide fields of an entry were gated. Mutants-3 found the
same stuck-at-1 enable on those fields equivalent (``nlm_tile_ingest.sv:186``),
because their gate opened on a write alone. The flags now share the entry's
gate, which a merge into the entry also opens. A merge needs a marker
without a beat, so with the mutant entry 3 loads ``bus_valid`` = 0 at a
merge into it, and a beat waiting there is dropped as if it were a marker.

The bench never merges, for the reason given in mutants-5: a tile gets a
marker alone only after its own beats have left the queue. With
``test_mode`` high, in the capture step of ``test=passthrough``, the entry
also loads in each of 308 cycles, but tile 5's queue was empty then, and the
entry is written again before it is read. The tile's unit bench
(``tests/unit/nlm_tile_tb.sv``) sends markers alone and does merge.
The change was applied by hand to scratch copies of the RTL and run in the
unit bench with a probe that counts merges.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - survivor 104 (entry 3)
     - same change in entry 5
     - same change in entry 9
   * - sign-off bench, twelve runs
     - passes, 0 merges
     - passes, no port difference
     - not run
     - not run
   * - unit tile bench
     - passes, 38 merges, none into entry 3
     - passes
     - fails, 1,277 errors
     - fails, 204 errors

The first errors in entry 5 and entry 9::

  ERROR: row 3 column 39 bin 4 is 3, expected 2
  ERROR: row 0 column 39 bin 0 is 165, expected 164

Survivor 104 is therefore not equivalent, and neither bench reaches it. It
is added to the own row ``mutant_survivors`` in ``signoff/pending`` beside
the merge survivors of mutants-5, which the bench misses for the same
reason.

What was not run
----------------

* The equivalence verdicts of survivors 1 and 106 rest on reasoning, probes
  and port traces. No formal proof backs them.
* The top's seed-7 draw was not repeated on release 1.1.
* The unit bench runs used copies with the change made by hand, run by the
  simulator directly with the files of ``make unit-tile`` and the bench's
  own 4 distance units, not through ``make unit``.
* No stimulus that reaches a merge from the top's ports was tried beyond
  those of mutants-3 and mutants-5.
