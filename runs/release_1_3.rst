Release 1.3 sign-off from a clean checkout
==========================================

Release 1.3 is commit 40bbd3e: release 1.2's tile and routed top, with the
functional ECO of the top's register port (``runs/eco_1.rst``). Its design
inputs are those of the rehearsal signoff-dry-7 (7b44054): ``git diff --stat
7b44054 40bbd3e`` over ``rtl``, ``constraints``, ``flow``, ``tools``,
``scripts``, ``signoff``, ``power``, ``designs``, ``tb``, ``tests``,
``model``, ``eco`` and the ``Makefile`` is empty. The ECO configuration's
record in ``runs/signoff.csv`` is that of run eco1-rec-1 and the tile's
that of release 1.1.

Run signoff-clean-7
-------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 14"`` on a fresh clone of
40bbd3e, with an empty ``build/`` linked to a new folder under
``/var/cache``, the shared lock beside the clone and an empty HOME, from
14:16:57 to 16:10:49 UTC on 2026-12-25 (1 h 54 min). It signs off the tile
and the ECO'd top (``nlm_top_eco1``); release 1.2's top, which the ECO
starts from, is built but not signed off again.

.. list-table::
   :header-rows: 1

   * - part
     - result
     - time
   * - flow-tile
     - pass
     - 2 min
   * - flow-top (release 1.2's top)
     - pass
     - 4 min
   * - flow-eco1 (the patches, synthesis of the patched RTL, the cone, the
       ECO stage and its GDS)
     - pass
     - 6 min
   * - signoff-tile, release bars
     - SIGNOFF PASS, 29 checks; the record check matched all 16 figures
     - 32 min
   * - signoff-top-eco1, release bars
     - SIGNOFF PASS, 31 checks with frozen; the record check matched all 17
       figures
     - 64 min
   * - flat-timing
     - pass, every mode at both corners against +15 ps setup and +5 ps hold,
       and the bad case and the slow tile view refused
     - 3 min
   * - check-targets
     - all 16 targets met, and the bad case refused
     - under 1 min
   * - scan-shift-tile, scan-shift-top
     - pass (tile 9,166 bits, top 82,745 bits with pwr_req 1 in all 4,533
       samples), and a broken chain and the pwr_req fault refused
     - under 1 min each
   * - bist-netlist
     - pass, and the read fault refused
     - 1 min
   * - test, test-eco1
     - pass: unit benches, four-state benches and their bad cases, the top
       floorplan check's case; the four-state benches and the register test
       on the patched RTL, and all three bench variants refused
     - 1 min each

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 431 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nlm_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   signoff-all: pass

The run took 38 minutes longer than the rehearsal, because the session
built, simulated and laid out release 1.4 beside it: a four-thread layout
of the tile and the top, bench runs, and from 15:13 a three-job mutant draw
of release 1.4's top, which overlapped the ECO'd top's sign-off.

Hand-off views
--------------

``make nlm_top_eco1-handoff HANDOFF_RUN=signoff-clean-7`` in the same clone
built the tile's views and the top's from the ECO's database
(``build/nlm_top_eco1/functional_eco``), its GDS and the ECO
configuration's extraction, into ``build/handoff_nlm_top_eco1/``, and read
each one back, from 16:16 to 16:18 UTC. The MANIFEST names the run, the
commit 40bbd3e with a clean tree, and both PASS reports with the release
bars (``signoff/nlm_tile.toml`` and ``signoff/nlm_top_eco1.toml``, the
top's DEF ``build/nlm_top_eco1/functional_eco/nlm_top.def``). ``make
nlm_top_eco1-handoff-case`` then refused all four bad views:

.. code-block:: text

   handoff: truncated LEF refused
   handoff: unpowered LEF refused
   handoff: outside LEF refused
   handoff: SPEF with a net missing refused

Against release 1.2
-------------------

Release 1.2's figures are those of signoff-clean-6 on c9f542b
(``release_1_2.rst``). The tile is release 1.1's, so its figures repeat.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-clean-6)
     - release 1.3 (signoff-clean-7)
   * - tile setup at SS; hold at FF, every mode
     - +70.0 ps; +9.8 ps
     - the same
   * - top setup at SS, func, bypass, capture; shift
     - +59.6, +59.6, +59.6 ps; +5,173.6 ps
     - +62.7, +62.7, +62.7 ps; +5,083.4 ps
   * - top hold at SS, TT, FF, every mode
     - +21.7, +11.8, +5.7 ps
     - +21.7, +11.8, +6.2 ps
   * - flat timing, setup at SS (func, capture); hold at FF
     - +60.4, +25.3 ps; +7.0 ps
     - +61.7, +25.3 ps; +7.3 ps
   * - top power over the window (own logic)
     - 247.05 mW (15.817)
     - 247.06 mW (15.824)
   * - top drop over the window, VSS (worst rail)
     - 1.568%
     - 1.568%
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 39, 14, 0, 0; 612
   * - top placed cells, cell area
     - 21,330, 2,935.8 um2
     - 21,355, 2,938.3 um2
   * - ``cfg_clk`` scan chain; top scan shift
     - 163 flops; 82,746 bits
     - 164 flops; 82,745 bits
   * - tile minus top register clocks, SS / FF
     - -4.7 to +11.0 ps / +7.0 to +21.5 ps
     - -4.8 to +11.0 ps / +7.1 to +21.5 ps
   * - mutant draws, all / control
     - tile 26 of 30 / 17 of 20, top 28 of 30 / 16 of 20
     - the same, the top's on the patched design
   * - coverage of the top, lines / branches
     - 98.71% / 98.68%
     - 98.72% / 98.69%

What was not run or stays open
------------------------------

* Release 1.2's top was built in the run but not signed off again; its
  sign-off is signoff-clean-6's.
* ``signoff/pending`` holds the same three rows of the project's own as in
  release 1.2: the skew between the levels, mutant survivors that no port
  shows, and the tile's drc windows over the SRAMs.
* The bench reads ``STATUS.BAD_ADDR`` only at the next access, so the cycle
  on which it is set is not checked.
* Crosstalk is checked by nothing. The margins that stand against it are
  setup +62.7 ps at SS and hold +6.2 ps at FF at the top, +70.0 and +9.8 ps
  in the tile, and +25.3 and +7.3 ps flat.
* CI was not run on a fresh clone of 40bbd3e; ci-6 ran on bc4021f, whose
  design inputs are the same.
