Mutant survivors of the bench (mutants-5)
=========================================

Release 1.1 clocks most of the tile's registers through gates (``git log
27cafac..HEAD -- rtl/tile``). Each entry of the ingest queue now has a gate
of its own, opened by a write to the entry or by a merge into it, so the
marker merge is decided per entry by ``merge_hit``, a compare of
``tail_ptr`` with the entry's number. Apart from the gates, the window now
picks its candidate columns with multiplexers instead of rotating its
registers.

Sign-off's mutants check on commit 7d9aa12, whose tile RTL equals this
branch's, left seven survivors. Five of them are the changes that mutants-2
and mutants-3 already answered, at new line numbers. Two are new, and both
sit in the new per-entry merge compare.

Draw
----

The draw was repeated in this clone with sign-off's mutants check alone::

  signoff run signoff/nlm_tile.toml --only mutants -j 3 --out MUTANTS_OUT

It left the same seven survivors, under the same numbers, as the sign-off
run, and took 9 min 57 s::

  PASS  mutants      2 of 2 items passed, 595 s
  86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - tile, default seed
     - release 1.0 (signoff-clean-2)
     - release 1.1 (tile-mut-5)
   * - all drawn
     - 28 of 30 (93.3%)
     - 26 of 30 (86.7%)
   * - control logic
     - 18 of 20 (90.0%)
     - 17 of 20 (85.0%)
   * - verdict
     - passed
     - passed

The draw comes from each expression's text, so the gated RTL draws a
different set from release 1.0. The count of all drawn mutants now meets the
bar of 26 exactly, and one more survivor would fail it. To repeat one
mutant's last run, you can use the command file that sign-off leaves beside
its log (``mutants/runs/N.log.cmd`` in the run folder).

Traces and probes
-----------------

Each survivor was switched on with ``+signoff_mutant=N`` in a copy of
sign-off's own mutant build, compiled with a trace module bound into the
bench. The trace samples every output port (``hist_ready``, the ``out_``
bus, ``scan_out``, ``cfg_ack``, ``cfg_rdata``, ``pwr_req``, and also
``pt_out_valid`` and ``pt_out_data``) at every ``clk_core`` edge and logs
each change. The runs use the twelve runs' own arguments and the seed and
random start that sign-off gives its mutant runs. The same trace on a
plain build of the RTL matched the mutant build with no mutant on, line for
line.

Probes bound into every tile of a plain RTL build counted the condition
under which each mutant differs from the RTL. Scratch copies, probes and
traces are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - run
     - ``clk_core`` cycles
     - logged port changes
     - markers alone
     - repeated signature writes
   * - ``test=workload``
     - 38,183
     - 60,858
     - 168
     - 168
   * - ``test=frames``
     - 38,453
     - 60,984
     - 168
     - 168
   * - ``test=edges``
     - 42,755
     - 62,068
     - 168
     - 168
   * - ``test=framing``
     - 45,881
     - 66,711
     - 92
     - 84
   * - ``test=backpressure,seed=1``
     - 44,743
     - 52,592
     - 77
     - 77
   * - ``test=backpressure,seed=2``
     - 36,418
     - 45,731
     - 77
     - 77
   * - ``test=bypass``
     - 41,343
     - 54,940
     - 64
     - 64
   * - ``test=power``
     - 44,241
     - 61,820
     - 77
     - 77
   * - ``test=resets``
     - 56,351
     - 67,541
     - 133
     - 133
   * - ``test=registers``
     - 32,541
     - 32,056
     - 14
     - 14
   * - ``test=bist``
     - 48,423
     - 51,919
     - 105
     - 105
   * - ``test=passthrough``
     - 17,221
     - 23,547
     - 14
     - 14

Every run passed with each of the seven mutants on, and every port trace
matched the RTL's. "Markers alone" counts ``row_done`` or ``frame_done``
arriving at a tile without a beat, over all eight tiles, and the last
column counts the extra write of survivor 91.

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
   * - ``nlm_tile_normalize.sv:202``, bit 10 of the first stage-3 sum
       stuck at 0 (all, 1)
     - equivalent, answered in mutants-2 (``nlm_tile_normalize.sv:169``)
     - The stage's sums are unchanged, and only its register moved under
       ``u_write_gate``. A probe found the bit set in 754,473 sums of the
       twelve runs, and no quotient changed. No port difference in 12 runs.
   * - ``nlm_tile_control.sv:105``, ``table_count[0]`` stuck at 1 in
       ``table_count != 3'd0`` (all, 4)
     - equivalent, answered in mutants-2 (``nlm_tile_control.sv:98``)
     - The frame table now loads on ``table_clk``, whose enable holds
       ``frame_end``, so the mutant still only adds a write at a free slot
       that is rewritten before it is read. A probe never saw
       ``frame_end`` without ``frame_start`` on an empty table. No port
       difference in 12 runs.
   * - ``nlm_tile_ingest.sv:191``, bit 0 of the constant inverted in
       ``tail_ptr == e[3:0]`` of entry 5 (all, 16)
     - new, weakness, not reached
     - Entry 5 takes merges when the youngest entry is 4 instead of 5. A
       marker merged while entry 5 is the youngest is lost. See below. No
       port difference in 12 runs.
   * - ``u_window.sig_rd_ce``, bit 0 stuck at 1 in the ``or`` of
       ``sig_rd_ce[bank_b] = 1'b1`` (all, 17)
     - equivalent, answered in mutants-2
     - The read address logic is unchanged. Of 90,747 reads of two
       different slots in the twelve runs, none had both slots in one
       bank. No port difference in 12 runs.
   * - ``nlm_tile_ingest.sv:337``, ``take_beat`` stuck at 1 in
       ``sig_wr_valid`` (control, 91)
     - weakness, no port shows it, answered in mutants-2 and mutants-3
       (``nlm_tile_ingest.sv:310``)
     - ``u_sig_gate`` opens only for a taken last beat, so the extra write
       still repeats the last signature word at its own address. It only
       holds off one window read for a cycle, which the ports do not show.
       It happened 1,149 times, in tiles 0 to 6. No port difference in 12
       runs. Already listed in ``signoff/pending``.
   * - ``nlm_tile_ingest.sv:191``, ``tail_ptr == e[3:0]`` of entry 9
       inverted (control, 95)
     - new, weakness, not reached
     - Entry 9 takes the marker of every merge into another entry, and
       misses the merges made while it is the youngest itself. See below.
       No port difference in 12 runs.
   * - ``nlm_tile_result.sv:50``, ``!filling[start_select]`` stuck at 1
       (control, 96)
     - equivalent, answered in mutants-2 (``nlm_tile_result.sv:49``)
     - The normalize stages still advance on plain valid registers and
       never stall, so an entry has finished filling long before the next
       start. In 1,021,692 cycles in which an entry waited to start,
       the entry at ``start_select`` was never still filling. No port
       difference in 12 runs.

The merge into the youngest entry
---------------------------------

A marker that arrives without a beat joins the youngest entry when at least
two entries wait, that entry holds no ``hist_sof`` or ``frame_done``, and it
has not taken the same marker. Survivors 16 and 95 change which entry takes
the merge, so each loses markers or adds them to a waiting entry, and the
tile then miscounts its rows or ends a frame early. They are not
equivalent.

The bench never reaches a merge. In the twelve runs the tiles saw 1,157
markers alone, and every one of them found fewer than two entries waiting,
so the mutants cannot act and no port check of the present stimulus can
catch them. The likely reason is the dealer's order. A tile receives a
marker alone at the end of a row or frame whose last beats go to other
tiles, and it has emptied its queue of its own beats by then. Eight scratch
variants of ``test=backpressure`` dropped ``out_ready`` every 50 to 2,000
cycles for 40 to 1,500 cycles, with input gaps of 0 to 50%. All passed with
the same 77 markers alone, none with two entries waiting. Mutants-3 found no
stimulus either.

The tile's unit bench (``tests/unit/nlm_tile_tb.sv``) drives the tile's
ports directly and sends markers alone, so it does reach the merge. Each
mutant was applied by hand to a scratch copy of the RTL, and the unit bench
was built with the tile's 2 distance units instead of its own 4.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - survivor 16
     - survivor 95
   * - sign-off bench, twelve runs
     - passes, 0 merges
     - passes, no port difference
     - passes, no port difference
   * - unit tile bench
     - passes, 38 merges (17 into entry 5, 6 into entry 9)
     - fails, 11,874 errors
     - fails, 4,071 errors

The first errors on each mutant::

  ERROR: row 3 column 0 bin 0 is 24, expected 31
  ERROR: row 3 column 1 bin 1 is 4, expected 3

Sign-off counts an extra bench in the draw but not at a release, so a
release draw keeps both survivors. They are added to the own row
``mutant_survivors`` in ``signoff/pending`` as a weakness of the bench's
stimulus.

What was not run
----------------

* The equivalence verdicts of survivors 1, 4, 17 and 96 rest on reasoning,
  probes and port traces. No formal proof backs them.
* The tile's draw with seed 7 and the top's draws were not repeated on
  release 1.1.
* Sign-off's design check passed on this branch (``--only design``).
  Gatesim and the bench check were not run on their own. The draw's own
  runs with no mutant on passed, as the mutants check requires.
* The unit bench runs of survivors 16 and 95 used copies with the change
  made by hand, not sign-off's mutant build, and were not run through
  ``make unit``.
