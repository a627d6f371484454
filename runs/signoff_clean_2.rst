Release sign-off from a clean checkout (signoff-clean-2)
========================================================

``make signoff`` ran on a fresh clone of commit 09209ec with an empty
``build/`` (a link to a new folder), an empty HOME, 8 layout threads and
``SIGNOFF_FLAGS="--release -j 14"``, from 03:40:57 to 04:44:19 UTC
(1 h 03 min). Both sign-off parts therefore applied the release bars, and
compared their figures with ``runs/signoff.csv`` in place of writing it.
Nothing else ran on the machine during the two sign-off parts.

.. list-table::
   :header-rows: 1

   * - part
     - result
     - minutes
   * - tile to GDS, with the line-end case
     - pass
     - 1
   * - top to GDS, picture and feed points
     - pass
     - 3
   * - ``signoff run signoff/nlm_tile.toml --release -j 14``
     - SIGNOFF PASS
     - 14
   * - ``signoff run signoff/nlm_top.toml --release -j 14``
     - SIGNOFF PASS
     - 41
   * - flat timing, every mode at SS and FF, with its case
     - pass
     - 2
   * - target check, with its case
     - pass, 16 of 16 targets
     - 0
   * - scan shift of the final tile, with its case
     - pass
     - 0
   * - scan shift of the final top, with its cases
     - pass
     - 0
   * - BIST of all 48 SRAMs on the final netlists, with its cases
     - pass
     - 0
   * - ``make test``
     - pass
     - 1

The verdict lines:

.. code-block:: text

   SIGNOFF PASS nlm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-all: pass

The record check passed at both levels (16 of 16 figures for the tile, 17 of
17 for the top), so the layouts repeat those of signoff-tile-6 and
top-outline-1 within 2%. The two sign-off parts took 55 min, against 132 min
in signoff-clean-1, because they ran with 14 jobs and no other work on the
machine.

Afterwards, in the same clone, ``make handoff HANDOFF_RUN=signoff-clean-2``
built and read back every view in 54 s. Its MANIFEST names commit 09209ec
with a clean tree, run signoff-clean-2 and both sign-off reports with
verdict PASS, and every layout file as the one that sign-off read. ``make
handoff-case`` refused all four bad views, the abstract with an obstruction
past the outline among them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-clean-1 / -1b
     - signoff-clean-2
   * - tile verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, release bars
   * - top verdict
     - SIGNOFF FAIL on two stale rows, then PASS in signoff-clean-1b
     - SIGNOFF PASS, release bars
   * - tile setup at SS / hold at FF (ps)
     - +38.7 / +9.0
     - +38.7 / +9.0
   * - tile static drop (bar 0.4%)
     - 0.33%
     - 0.33%
   * - tile clock-pin slew (ps, limit 60)
     - 57.4
     - 57.4
   * - tile mutants, all and control
     - 90%, 90%
     - 93.3%, 90%
   * - tile coverage, lines and branches
     - not in the record
     - 99.3%, 99.5%
   * - top setup at SS / hold at FF (ps)
     - +15.5 / +6.4
     - +24.4 / +5.4
   * - top drop VDD / VDD_NLM / VSS (bar 2.0%)
     - 1.23% / 1.52% / 1.75%
     - 1.40% / 1.51% / 1.74%
   * - top power at SS (mW)
     - 274.0
     - 274.8
   * - top cell area (um2)
     - 3,181
     - 3,252
   * - top drc, judged markers
     - 0 in 504 of 2,520 windows
     - 0 in 504 of 2,520 windows
   * - top mutants, all and control
     - 96.7%, 80%
     - 96.7%, 80%
   * - top coverage, lines and branches
     - 98.7%, 98.8%
     - 98.7%, 98.8%
   * - flat timing, setup at SS / hold at FF (ps)
     - +5.7 / +6.5
     - +30.8 / +5.6
   * - top shapes past the outline
     - M7 straps 9 nm, obstructions 23 nm
     - none
   * - target check
     - 15 of 16 (old drop bars), 16 of 16 on signoff-clean-1b
     - 16 of 16

The top's figures moved with the rows kept inside the outline
(``top_outline_1.rst``). The flat setup slack at SS rose from +5.7 to
+30.8 ps on the new placement; the two worst paths were not compared. The
tile's layout is unchanged.

What the run does not cover
---------------------------

* ``signoff/pending`` holds two rows of the project's own, which the release
  bars do not judge. One lists the mutant survivors that no port of the
  design shows (``mutant_survivors_2.rst``, ``mutant_survivors_3.rst``). In
  signoff-clean-2 the bench still lacked the BIST fault check, with which
  the top's seed-7 draw catches 26 of 30, its bar. The other lists the
  tile's drc windows that no seed draws (``tile_drc_seeds_1.rst``).
* Sign-off's drc drew 55 of the tile's 272 windows and 504 of the top's
  2,520.
* The power and drop figures rest on the SRAMs' typical-only models.

Second run, with the BIST fault check (signoff-clean-3)
-------------------------------------------------------

The bench then gained a check that BIST finds a stuck read bit in all 48
SRAMs (``mutant_survivors_3.rst``), which touched the bench, the SRAM models'
file lists and the four-state script. ``make signoff`` ran again in the same
way on a fresh clone of 27cafac, from 05:20:15 to 06:34:18 UTC (1 h 14 min),
with mutant runs of the bench on the machine during the tile's part.

.. list-table::
   :header-rows: 1

   * - part
     - result
     - minutes
   * - tile to GDS, top to GDS
     - pass
     - 1, 4
   * - ``signoff run signoff/nlm_tile.toml --release -j 14``
     - SIGNOFF PASS
     - 17
   * - ``signoff run signoff/nlm_top.toml --release -j 14``
     - SIGNOFF PASS
     - 47
   * - flat timing, target check, scan shifts, BIST on the final netlists,
       ``make test``
     - pass
     - 3, 0, 0, 0, 1, 1

.. code-block:: text

   SIGNOFF PASS nlm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-all: pass

Every figure of the results table above came out the same. The BIST run on
the final netlists now also shows the stuck bit found in all 48 SRAMs
(``BIST_FAIL0`` ffffffff, ``BIST_FAIL1`` 0000ffff) and a clean BIST after it.
``make handoff HANDOFF_RUN=signoff-clean-3`` took 53 s in that clone, and
``make handoff-case`` refused all four bad views. Its MANIFEST names commit
27cafac with a clean tree and both PASS reports.
