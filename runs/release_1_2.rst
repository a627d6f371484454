Release 1.2 sign-off from a clean checkout
==========================================

Release 1.2 is commit c9f542b. Its design inputs are those of 2692f74 (the
top) and 0bb2a41 (the tile): ``git diff --stat 2692f74 c9f542b`` over
``rtl``, ``constraints``, ``flow``, ``tools``, ``scripts``, ``signoff``,
``power``, ``designs``, ``tb``, ``tests``, ``model`` and the ``Makefile``
shows ``signoff/pending`` (rows of the project's own, which the release bars
do not judge) and ``signoff/nlm_top_eco1.limits.toml`` alone. The latter is
the lock's copy of the top's limits for the ECO configuration of release
1.3, which nothing in release 1.2 reads; the lock check wants it in the
project. The top's record in ``runs/signoff.csv`` is that of run top-rec-4.

Run signoff-clean-6
-------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 14"`` on a fresh clone of
c9f542b, with an empty ``build/`` linked to a new folder under
``/var/cache``, the shared lock beside the clone and an empty HOME, from
01:49:38 to 03:08:21 UTC on 2026-12-25 (1 h 19 min).

.. list-table::
   :header-rows: 1

   * - part
     - result
     - time
   * - flow-tile
     - pass
     - 1 min
   * - flow-top
     - pass
     - 3 min
   * - signoff-tile, release bars
     - SIGNOFF PASS, 29 checks; the record check matched all 16 figures
     - 19 min
   * - signoff-top, release bars
     - SIGNOFF PASS, 30 checks; the record check matched all 17 figures
     - 50 min
   * - flat-timing
     - pass, every mode at both corners, and the bad case and the slow tile
       view refused
     - 2 min
   * - check-targets
     - all 16 targets met, and the bad case refused
     - under 1 min
   * - scan-shift-tile, scan-shift-top
     - pass (tile 9,166 bits, top 82,746 bits), and a broken chain and the
       pwr_req fault refused
     - under 1 min each
   * - bist-netlist
     - pass, and the read fault refused
     - 1 min
   * - test
     - pass: unit benches, four-state benches and their bad cases, the top
       floorplan check's case
     - 1 min

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-all: pass

The top's sign-off took 50 minutes here against 44 in release 1.1's run,
because the first 16 minutes of it ran beside a layout run of four
threads.

Hand-off views
--------------

``make handoff HANDOFF_RUN=signoff-clean-6`` in the same clone, at 03:11 UTC,
built every view of both levels from that build and read each one back:
for each level the GDS that sign-off read, the abstract, the logical and
the power netlists, the three timing views (the top's in func and bypass),
the SPEF of each corner from sign-off's extraction and the constraints of
each mode, and the top's UPF and bump map. The MANIFEST names the run, the
commit c9f542b with a clean tree and both PASS reports. ``make
handoff-case`` then refused all four bad views (truncated and unpowered
abstracts, an obstruction past the outline, a SPEF with a net missing).

Against release 1.1
-------------------

Release 1.1's figures are those of signoff-clean-5 on 17e945f
(``release_1_1.rst``). The tile is release 1.1's, so its figures repeat.
The power of the top's own logic is that of
``scripts/power_window/breakdown.py`` on this run's power report; the
whole-run power is not part of this run and stays that of top-whole-1-2 on
the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-clean-5)
     - release 1.2 (signoff-clean-6)
   * - tile setup at SS, func, capture; shift
     - +70.0 ps, +70.0 ps; +6,428.3 ps
     - the same
   * - tile setup at TT and FF, func
     - +180.2 ps, +227.0 ps
     - the same
   * - tile hold at SS, TT, FF, every mode
     - +26.0, +15.4, +9.8 ps
     - the same
   * - top setup at SS, func, bypass, capture; shift
     - +32.5, +32.5, +32.5 ps; +5,137.3 ps
     - +59.6, +59.6, +59.6 ps; +5,173.6 ps
   * - top setup at TT and FF, func
     - +187.7 ps, +272.6 ps
     - +210.7 ps, +292.2 ps
   * - top hold at SS, TT, FF, every mode
     - +23.1, +16.0, +10.8 ps
     - +21.7, +11.8, +5.7 ps
   * - flat timing, setup at SS (func, bypass, capture)
     - +35.7, +35.7, +25.3 ps
     - +60.4, +60.4, +25.3 ps
   * - flat timing, hold at FF and SS, every mode
     - +10.3 ps, +23.5 ps
     - +7.0 ps, +22.6 ps
   * - tile power over the window (logic)
     - 28.904 mW (7.125)
     - the same
   * - top power over the window (own logic)
     - 248.48 mW (17.244)
     - 247.05 mW (15.817)
   * - top power over the whole run (own logic)
     - 234.77 mW (16.902), top-whole-1-1
     - 233.37 mW (15.508), top-whole-1-2, not part of this run
   * - tile drop over the window, VDD_NLM / VSS
     - 0.315% / 0.302%
     - the same
   * - top drop over the window, VDD / VDD_NLM / VSS
     - 1.423% / 1.354% / 1.568%
     - 0.990% / 1.354% / 1.568%
   * - tile cell area, die
     - 7,138.9 um2; 165.24 x 150.39 um
     - the same
   * - top cell area, placed cells, die
     - 3,119.8 um2, 22,854 cells; 694.116 x 351.270 um
     - 2,935.8 um2, 21,330 cells; the same die
   * - utilization, tile placed / top
     - 53.9% / 83.1%
     - 53.9% / 83.0%
   * - SLVT share, tile / top / die
     - 4.3% / 4.5% / 4.3%
     - 4.3% / 0.9% / 4.1%
   * - tile minus top register clocks, SS / FF
     - -9.4 to +6.3 ps / -2.7 to +9.5 ps
     - -4.7 to +11.0 ps / +7.0 to +21.5 ps (within 30, wider at FF)
   * - scan chains
     - tile 1,111 to 1,112 flops (8), top 163 to 1,028 (6)
     - the same
   * - scan shift
     - tile 9,166 bits, top 82,746 bits, pwr_req 1 throughout
     - the same
   * - mutant draws, all / control
     - tile 26 of 30 / 17 of 20, top 28 of 30 / 16 of 20
     - the same
   * - coverage, lines / branches
     - tile 99.31% / 99.42%, top 98.71% / 98.68%
     - the same
   * - BIST on the final netlists
     - passed: 960 histograms after BIST, 3,173 checked, the read fault
       refused
     - passed: 960 histograms after each BIST start, 3,180 checked in the
       mid-output case, the read fault refused

What was not run or stays open
------------------------------

* No separate ``signoff run --release`` was made with its own output
  folder; the release bars were applied inside the clean run.
* ``signoff/pending`` holds three rows of the project's own, which the
  release bars do not judge: the skew between the levels
  (``top_level_skew``: within 30 ps but wider than release 1.1's at FF),
  mutant survivors that no port of the design shows, and the tile's drc
  windows over the SRAMs.
* Crosstalk is checked by nothing: sign-off has no crosstalk delay or noise
  analysis, and the top's flow turns the layout tool's crosstalk repair
  off. The margins that stand against it are those above: setup +59.6 ps
  at SS and hold +5.7 ps at FF at the top, +70.0 / +9.8 ps in the tile,
  +25.3 / +7.0 ps flat.
* Power and static drop rest on the SRAMs' typical-only models, and the
  layout tool's power pricing on random inputs.
* CI was not dry-run on a fresh clone of c9f542b; ci-5 ran on 3d8316e,
  whose design inputs are the same.
