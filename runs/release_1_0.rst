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

Targets at release 1.0
----------------------

These are the README's figures at release 1.0. Each names the run (see the
runs table) and the commit that made it. Figures through the SRAMs rest on
their typical-only models and are estimates, as are power and static drop.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run, commit
   * - tile sign-off, every mode and corner
     - SIGNOFF PASS
     - SIGNOFF PASS with the release bars, 29 checks
     - signoff-clean-3, 27cafac
   * - top sign-off, every mode and corner
     - SIGNOFF PASS
     - SIGNOFF PASS with the release bars, 30 checks
     - signoff-clean-3, 27cafac
   * - tile slack, clk_core at SS with 5% OCV and 3% uncertainty
     - at least 0
     - +38.7 ps setup at SS, +9.0 ps hold at FF
     - signoff-clean-3, 27cafac
   * - top slack, tiles by their views
     - at least 0
     - +24.4 ps setup at SS, +5.4 ps hold at FF, every mode
     - signoff-clean-3, 27cafac
   * - flat timing of both levels
     - slack at least 0
     - +30.8 ps setup at SS, +5.6 ps hold at FF, every mode
     - signoff-clean-3, 27cafac
   * - throughput per tile
     - at most 32 cycles a histogram
     - 32.0
     - signoff-clean-3 (bench workload), 27cafac
   * - input rate at the row burst
     - at most 4 cycles a histogram
     - 4.0
     - signoff-clean-3 (bench workload), 27cafac
   * - pass-through latency
     - at most 5 clk_isp cycles
     - 4
     - bench passthrough, 2e575f1
   * - tile result register to ``out_``
     - one clk_core cycle
     - one cycle (RTL structure, timed in the top)
     - signoff-clean-3, 27cafac
   * - SLVT share
     - at most 32% of cells
     - tile 5.2%, top 6.1%, die 5.2%
     - signoff-clean-3 (target check), 27cafac
   * - tile starting utilization
     - 53%
     - 54.0% placed
     - signoff-clean-3 (target check), 27cafac
   * - outline
     - tile at most 25,000 um2, top at most 245,000 um2
     - tile 165.24 x 150.39 um (24,850 um2), top 694.116 x 351.270 um
       (243,822 um2), with every shape inside the outline
     - signoff-clean-3 (goals), 27cafac
   * - top aspect ratio and channels
     - about 2:1, channels at most 12 um
     - 1.98, channels 5.13 to 7.34 um
     - signoff-clean-3 (target check), 27cafac
   * - routing layers
     - tile M1 to M6, top M1 to M7
     - as limited, checked by sign-off routing and the floorplan checks
     - signoff-clean-3, 27cafac
   * - tile cells
     - about 26,000 in the specification's estimate, 52,000 ceiling
     - 42,210 synthesized at 2 distance units, 46,318 placed without taps
       and fill (the plan's budget follows these counts)
     - signoff-clean-3, 27cafac
   * - top's own cells
     - about 16,000 in the specification's estimate
     - 14,368 synthesized, 23,627 placed without taps and fill
     - signoff-clean-3, 27cafac
   * - whole die
     - about 224,000 placed cells in the specification's estimate
     - 394,171 placed without taps and fill, 48 SRAMs
     - signoff-clean-3 (target check), 27cafac
   * - static IR drop, tile
     - 0.4% at peak load (0.5% at 1.25 times)
     - 0.33%
     - signoff-clean-3, 27cafac
   * - static IR drop, top
     - 2.0% at peak load (2.5% at 1.25 times)
     - VDD 1.40%, VDD_NLM 1.51%, VSS 1.74%
     - signoff-clean-3, 27cafac
   * - scan chains
     - at most 1,300 flops
     - tile 1,111 to 1,112 (eight a tile), top 163 to 1,028
     - signoff-clean-3 (target check), 27cafac
   * - tile and top registers on a shared path
     - within 30 ps
     - tile minus top -25.9 to +3.3 ps at SS, -16.9 to +3.9 ps at FF
     - signoff-clean-3 (target check), 27cafac
   * - scan shift through every chain of the final tile and top
     - every bit, pwr_req 1 in test mode
     - tile 9,166 bits on 8 chains, top 82,746 bits on 70 chains with
       pwr_req 1 throughout
     - signoff-clean-3, 27cafac
   * - BIST of all 48 SRAMs on the final netlists
     - passes
     - passed on the routed top with the routed tile in all eight tiles;
       gatesim with the BIST run passed at both levels
     - signoff-clean-3, 27cafac
   * - four-state bypass with unknown tile outputs and a power cycle
     - no unknown output, data intact, denoising resumes
     - passed: 3,840 raw and 3,840 denoised histograms checked over two
       power-ups and a power-down
     - signoff-clean-3 (``make test``), 27cafac
