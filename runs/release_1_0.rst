Release 1.0
===========

Release 1.0 is commit 27cafac. Its sign-off is one ``make signoff`` on a
fresh clone of that commit, with an empty ``build/`` linked to a new folder,
an empty HOME, 8 layout threads and the release bars
(``SIGNOFF_FLAGS="--release -j 14"``). The commits after it add run records,
the README's and the integration notes' figures, and change nothing that
the build reads. A first such run on 09209ec, before the bench's BIST fault
check, passed in the same way.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - time (UTC)
     - result
   * - ``make signoff`` with the release bars (signoff-clean-2)
     - 09209ec
     - 03:40:57 to 04:44:19, 1 h 03 min
     - SIGNOFF PASS at ``nlm_tile`` and ``nlm_top``, every own script
       passed
   * - ``make signoff`` with the release bars (signoff-clean-3)
     - 27cafac
     - 05:20:15 to 06:34:18, 1 h 14 min
     - SIGNOFF PASS at ``nlm_tile`` and ``nlm_top``, every own script
       passed, the same figures
   * - ``make handoff HANDOFF_RUN=signoff-clean-3`` in the same clone
     - 27cafac
     - 53 s
     - every view of both levels built and read back; MANIFEST names the
       run, the commit with a clean tree and both PASS reports
   * - ``make handoff-case`` in the same clone
     - 27cafac
     - under 1 min
     - four bad views refused (truncated and unpowered abstracts, an
       obstruction past the outline, a SPEF with a net missing)

Verdict lines of signoff-clean-3, both with the release bars:

.. code-block:: text

   SIGNOFF PASS nlm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run cannot write the record, so the record that the release runs
compared with was written beforehand on the same layouts: the tile's by
signoff-clean-1 (its layout has not changed since, and signoff-tile-6 on
3240549 matched all 16 figures), the top's by top-outline-1 on 3240549.
Every release run matched every recorded figure.

The parts of ``make signoff``, their times and a comparison with
signoff-clean-1 are in the record Release sign-off from a clean checkout.

Work that the release holds
---------------------------

.. list-table::
   :header-rows: 1

   * - change
     - record
   * - the top's rows stop one row inside the south and north edges, so
       that no shape of the top lies past its outline, and the hand-off
       checks fail on any that does
     - Top outline
   * - the bench checks ``STATUS.PWR_BUSY`` during a power-down timeout,
       ``BIST_DONE`` after a core reset, and that BIST finds a stuck read bit
       in all 48 SRAMs; the survivors of the mutant draws have their reasons
     - Mutant survivors of the bench (mutants-3), and its BIST section
   * - CI runs the top's mutants beside the tile's steps: 11 min 50 s on a
       fresh clone of 4f01249, against 30 min before
     - runs table, ci-2
   * - the tile's drc was run with ten more seeds: 157 of 272 windows in
       all, no judged marker
     - Tile DRC over more windows

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - criterion
     - result
   * - SIGNOFF PASS at both levels from one ``make signoff``
     - met in signoff-clean-3 (and in signoff-clean-2)
   * - ``signoff run --release`` on both levels
     - met: the release bars were applied to both sign-off parts of
       signoff-clean-3
   * - four-state bypass with every tile output unknown and a power cycle
     - passed in ``make test`` within signoff-clean-3
   * - BIST of all 48 SRAMs on the final netlists of both levels
     - passed (gatesim of each level, and the routed top with the routed
       tile in all eight tiles), with two SRAM data faults refused
   * - scan shift of every chain of the final tile and top
     - passed: 9,166 bits on 8 chains, and 82,746 bits on 70 chains with
       pwr_req 1 in all 4,533 samples
   * - hand-off views built from the release run
     - met

What was not run or stays open
------------------------------

* No separate ``signoff run --release`` was made with its own output
  folder. The release bars were applied inside the clean runs, which gave
  the verdicts above.
* ``signoff/pending`` holds two rows of the project's own, which the
  release bars do not judge. ``mutant_survivors`` lists survivors that no
  port of the design shows. The top's seed-7 draw now catches 26 of 30,
  its bar, and the usual draw, which sign-off judges, 29 of 30. ``tile_drc_coverage`` lists the 115 tile
  windows, mostly over the SRAM banks, that no draw of the deck reached.
* Sign-off's drc drew 55 of the tile's 272 windows and 504 of the top's
  2,520 in each release run.
* CI was dry-run on a fresh clone of ca89e80, which holds release 1.0 and
  its records, with ``CI=true`` and an empty HOME: 8 steps passed in
  11 min 29 s (run ci-4).
* Power and static drop rest on the SRAMs' typical-only models.
