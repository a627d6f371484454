Mutant survivors of the bench (mutants-4)
=========================================

Each tile runs March C- over its six SRAMs and reports one fail bit for
each, and the top gathers the 48 bits into ``BIST_FAIL0`` and
``BIST_FAIL1``. Until now the bench only ran BIST on fault-free SRAM
models, so it saw that a good SRAM passes but never that a bad one fails.
The top's seed-7 draw left ``nlm_tile_bist.sv:32`` in ``u_tile5`` (number
2, ``read_now`` never set) alive for that reason: the BIST keeps its
schedule but reads nothing, so every fail bit stays 0.

Fault switch and check
----------------------

The SRAM models read a switch, ``read_bit0_stuck``, from the package
``nlm_sram_fault_pkg`` beside them in ``tb/models``. While it is 1, bit 0 of
every word read is 1. The package is part of the bench's file list, so
sign-off compiles it ahead of the models in every simulation that it builds
with the bench. The switch has an initial value of 0, so random starts
leave it off (``test=bist`` passed with ``+verilator+rand+reset+2`` at two
seeds).

``test=bist`` now runs two more BISTs after the restart check:

1. With the switch on, it expects ``BIST_FAIL0`` = ``ffffffff`` and
   ``BIST_FAIL1`` = ``0000ffff``.
2. With the switch off again, it expects both registers at 0.

The rest of the test then runs as before, because a stuck read bit leaves
the stored words as a clean BIST does. The rule behind the check was added
to the interface's Tile BIST section: every word is read holding 0 and
holding 1, so a bit stuck at either value sets its SRAM's fail bit, and
the fail registers keep the result of the last finished BIST.

The mutant was applied by hand to a scratch copy, with a renamed copy of
the tile in ``u_tile5`` alone. ``test=bist`` fails on it with exactly tile
5's six bits missing (SRAMs 30 to 35)::

  [17197000] ERROR register 6 reads 3fffffff, expected ffffffff (mask ffffffff)
  [17237000] ERROR register 7 reads 0000fff0, expected 0000ffff (mask ffffffff)

Places that compile the models
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - place
     - change
     - run here
   * - bench files of both designs
     - package added before the bench package
     - yes, both levels
   * - sign-off ``[[macro]]`` models
     - none: sign-off takes the package from the bench's files
     - yes (bench, coverage, mutants)
   * - unit tile bench (``make test``)
     - package added before the models
     - yes
   * - four-state tile register list
     - elaborates a copy with the switch as a constant, because synthesis
       cannot read a bench variable (the frontend stopped with an internal
       error)
     - yes (``make test``)
   * - four-state benches
     - none: they take every file of ``tb/models``
     - yes (``make test``)
   * - hand-off netlist simulations
     - package added to the model list
     - no, needs layouts
   * - top BIST netlist run
     - package added to the bench list
     - no, needs layouts
   * - sign-off gatesim
     - none
     - no, needs netlists

Survivors not analysed before
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - survivor
     - verdict
     - reason
   * - ``nlm_tile_control.sv:221``, bit 3 of ``int'(row) + offset`` stuck at
       1 (``tile_mut_s7`` 30)
     - equivalent
     - The mutated sum is ``row + 2`` (signature row 6 of the patch), a
       9-bit net whose one reader is the test ``row + offset < 0`` of
       ``clamp_offset``. In the mutant build that test is an unsigned
       compare with zero (``assign _1104_ = { _1102_[8:4], _3115_,
       _1102_[2:0] } < 1'h0``), which is 0 whatever the bits. Sign-off's
       proof left it undecided, so the draw kept it.
   * - ``nlm_tile_window.sv:406``, ``pixel_row_last`` inverted into
       ``info_row_last`` (``tile_mut_s7`` 110)
     - weakness, no port shows it
     - The flag reaches only ``row_finish``, which retires a row from the
       in-flight list of the histogram write hold. Inverted, rows retire
       early, so the hold only loosens, in the same way as
       ``nlm_tile_control.sv:212`` and ``:213``. The signature hold still
       keeps row ``m`` until the window has left row ``m - 6``, and by then
       every fetch of row ``m - 7`` is done, because only a few pixels sit
       between the window and the fetch. No frame edge changes this, and
       no stimulus was found that reaches it.

No check was added for either. The first changes nothing, and the second
breaks no behaviour at the ports that the specification states.

Runs
----

All runs used commit 1e36095, each with its own ``--out`` under the bench
output folder. Caught counts include runs that hung.

.. list-table::
   :header-rows: 1

   * - run (``--out``)
     - checks
     - result
   * - ``top_dbc3``
     - top, design, bench and coverage
     - passed; lines 98.7%, branches 98.8% (unchanged)
   * - ``tile_dbc3``
     - tile, design, bench and coverage
     - passed; lines 99.3%, branches 99.5% (unchanged)
   * - ``top_mut_s7_3``
     - top, mutants, seed 7
     - passed; 26 of 30 (86.7%), control 14 of 20 (70.0%)
   * - ``top_mut_3``
     - top, mutants, default seed
     - passed; 29 of 30 (96.7%), control 16 of 20 (80.0%)

In ``top_mut_s7_3`` sign-off's own mutant build logged the same two lines
for number 2 in ``test=bist``. The draw is the one of ``top_mut_s7_2``, so
the count moves from 25 to 26 of 30, the bar. Its survivors are numbers 6,
15, 21 and 24 of the full draw and 90, 93, 99, 101, 103 and 107 of the
control draw, all answered in mutants-3. ``top_mut_3`` repeats the usual
draw with the same count as ``top_mut_2`` and the same five survivors,
among them ``nlm_tile_bist.sv:67`` in ``u_tile3``, which mutants-3 lists as
one that no port shows. The fault check does not catch it.

.. list-table::
   :header-rows: 1

   * - top, seed 7
     - before (``top_mut_s7_2``)
     - after (``top_mut_s7_3``)
   * - all drawn
     - 25 of 30, failed
     - 26 of 30, passed
   * - control logic
     - 14 of 20
     - 14 of 20

Bench time
----------

The two extra BISTs add 5.6 us of simulated time to ``test=bist``, which
took 2.5 s of wall time at the top level and 2.0 s at the tile level. The
twelve runs of each level, repeated one after the other from sign-off's
build, took 23.9 s (top) and 24.6 s (tile) together, with a mutant draw
loading the machine at the same time. Both stay under the 40 s limit.

What was not run
----------------

* The hand-off netlist simulations and the top's BIST netlist run compile
  the models with their new package, but both need layouts, which this
  checkout does not have. Their file lists were changed and not run.
* Gatesim was not run. It takes the package from the bench as the bench
  check does, and the switch starts at 0 from random starts.
* The tile's mutant draws were not repeated. None of their survivors is in
  the BIST, so the new check cannot lower their counts.
* The verdicts on ``nlm_tile_control.sv:221`` and
  ``nlm_tile_window.sv:406`` rest on the mutant netlist and on reasoning,
  not on a proof or a trace.
