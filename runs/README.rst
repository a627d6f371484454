Runs
====

One row a run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and the specified uncertainty, hold at the fast
corner unless said otherwise. Placement figures use estimated wires, routed
ones extracted wires. The commit is that of the RTL and scripts that the run
used; a run on work that was committed later names the commit that holds it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - tile-place-1
     - tile, 4 units
     - 1e8af28
     - place
     - -61.3
     - -277.8
     - +34.7 (ideal clock)
     - n/a
     - n/a
     - 14,006 (54%)
     - ``tile_place_1.rst``
   * - count-1
     - tile, 2 to 7 units
     - 3eba2c2
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,001 to 7,823 (cells)
     - ``cell_counts.rst``
   * - tile-place-2
     - tile, 2 units
     - 775a644
     - place
     - +20.6
     - 0
     - -5.9 (ideal clock)
     - n/a
     - n/a
     - 13,158 (54%)
     - ``tile_place_1.rst``
   * - tile-route-1
     - tile, 2 units
     - 0d9ccfb
     - route and ECO
     - +24.7
     - 0
     - +10.7
     - 0
     - 0
     - 13,405 (55%)
     - ``tile_route_1.rst``
   * - top-place-1
     - top, stand-in tile views
     - 1e8af28
     - place
     - -138.1
     - -7,025
     - -20.1 (ideal clock)
     - n/a
     - n/a
     - 633.5 x 320.5 um die
     - ``top_place_1.rst``
   * - top-route-1
     - top, stand-in tile views
     - de2522a
     - route
     - +29.8
     - 0
     - +8.3
     - 1 gcell edge
     - 0
     - 709.6 x 358.8 um die
     - ``top_place_1.rst``
   * - top-place-2
     - top, tile views of tile-route-1
     - 055b1ca
     - place, clock tree
     - -118.7 placed, +59.9 after the clock tree
     - -2,548 placed, 0 after
     - +17.8 (SS), +5.9 (FF)
     - n/a
     - n/a
     - n/a
     - ``top_place_1.rst``
   * - bench-1
     - top, RTL
     - 0d9ccfb
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench_1.rst``
   * - tile-route-2
     - tile, 2 units
     - 840cb4a
     - route, views
     - +37.1
     - 0
     - +10.4
     - 0
     - 0
     - 13,404 (55%)
     - ``tile_route_1.rst``
   * - top-route-2
     - top, views of tile-route-2
     - 64a0efa
     - route, GDS
     - +124.0
     - 0
     - +17.8 (SS), +9.3 (FF)
     - 1 track, resolved
     - 0
     - 694.2 x 351.3 um die
     - ``top_route_1.rst``
   * - signoff-tile-1
     - tile, sign-off
     - ba61436
     - sign-off
     - +44.3
     - 0
     - +9.0
     - n/a
     - 0 (drc check passed)
     - 24,859 die
     - ``signoff_tile_1.rst``
   * - mutants-top-1
     - top, sign-off mutants
     - ba61436
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``signoff_tile_1.rst``
   * - flat-1
     - both levels, flat
     - c1f15d6
     - routed, flat timing
     - +37.1
     - 0
     - +6.6
     - n/a
     - n/a
     - n/a
     - ``signoff_tile_1.rst``
   * - tile-route-3
     - tile, 2 units
     - 5a197a5
     - route, views
     - +32.9
     - 0
     - +9.4
     - 0
     - 0
     - n/a
     - ``signoff_tile_1.rst``
   * - tile-route-4
     - tile, 2 units
     - 5cd7d62
     - route, views
     - +32.7
     - 0
     - +9.6
     - 0
     - 0
     - n/a
     - ``signoff_tile_1.rst``
   * - signoff-tile-2
     - tile, sign-off with record
     - f4020b0
     - sign-off
     - +43.0
     - 0
     - +9.0
     - n/a
     - 0 (drc check passed)
     - 24,859 die
     - ``signoff_tile_1.rst``
   * - tile-route-5
     - tile, eight scan chains
     - 822f7b0
     - route, views
     - +28.7
     - 0
     - +9.0
     - 0
     - 0
     - 13,457
     - ``scan_skew_1.rst``
   * - top-route-3
     - top, tile views of tile-route-5, tile clocks balanced
     - 12ef61f
     - route, GDS
     - +108.8
     - 0
     - +13.2 (SS), +7.7 (FF)
     - 1 track
     - 0
     - 694.1 x 351.3 um die
     - ``scan_skew_1.rst``
   * - flat-2
     - both levels, flat
     - 12ef61f
     - routed, flat timing
     - +28.7
     - 0
     - +7.7
     - n/a
     - n/a
     - n/a
     - ``scan_skew_1.rst``
   * - signoff-top-q1
     - top, sign-off checks without bench, mutants, DRC and LVS
     - 12ef61f
     - sign-off (partial)
     - slack passed, 84 of 84
     - 0
     - slack passed
     - n/a
     - n/a
     - 243,822 die
     - ``signoff_top_1.rst``
   * - signoff-top-ir1 to ir3
     - top, power and static drop after each grid change
     - 55b12e9
     - sign-off (power, ir)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 7.44% to 1.54% (VDD)
     - ``signoff_top_1.rst``
   * - top-route-4
     - top, strengthened grid, tile views of tile-route-5
     - 55b12e9
     - route, GDS
     - +32.3
     - 0
     - +11.6 (SS), +5.3 (FF)
     - 1 track
     - 0
     - 694.1 x 351.3 um die
     - ``signoff_top_1.rst``
   * - flat-3
     - both levels, flat
     - 55b12e9
     - routed, flat timing
     - +19.2
     - 0
     - +5.3
     - n/a
     - n/a
     - n/a
     - ``signoff_top_1.rst``
   * - signoff-tile-3
     - tile, whole sign-off with record
     - 2e575f1
     - sign-off
     - +37.2
     - 0
     - +8.6
     - n/a
     - 0 (drc check passed)
     - 24,850 die
     - ``signoff_tile_3.rst``
   * - signoff-top-1
     - top, whole sign-off, stopped before drc ended
     - 8464030
     - sign-off (stopped)
     - -17.9
     - -17.9
     - slack passed
     - n/a
     - drc not finished
     - 243,822 die
     - ``signoff_top_2.rst``
   * - top-grid-1
     - top, drop runs of candidate grids on the floorplan
     - 9052606
     - floorplan, static drop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - VDD_NLM 9.03% to 1.09%, VSS 0.84% (tiles' current)
     - ``top_grid_1.rst``
   * - tile-route-6
     - tile, M6 pins 0.544 um every 3.24 um, one bank a clock leaf
     - acbab0e
     - route, ECO, views
     - +30.8
     - 0
     - +8.8
     - 0
     - 0
     - 24,850 die
     - ``signoff_tile_4.rst``
   * - signoff-tile-4
     - tile, whole sign-off with record
     - acbab0e
     - sign-off
     - +38.7
     - 0
     - +9.0
     - n/a
     - 0 (drc check passed)
     - 24,850 die
     - ``signoff_tile_4.rst``
   * - top-route-5
     - top, rebuilt grid, routed repair stage, views of tile-route-6
     - 9052606
     - route, ECO, GDS
     - +2.2
     - 0
     - +14.4 (SS), +6.5 (FF)
     - 2 tracks, resolved
     - 0
     - 694.1 x 351.3 um die
     - ``signoff_top_3.rst``
   * - signoff-top-s1
     - top, slack and electrical of top-route-5
     - 9052606
     - sign-off (slack, electrical)
     - +15.5
     - 0
     - +6.4
     - n/a
     - n/a
     - n/a
     - ``signoff_top_3.rst``
   * - flat-4
     - both levels, flat, top-route-5 and tile-route-6
     - 9052606
     - routed, flat timing
     - +5.7
     - 0
     - +6.5
     - n/a
     - n/a
     - n/a
     - ``signoff_top_3.rst``
   * - signoff-top-3
     - top, whole sign-off with record
     - 02f086b
     - sign-off
     - +15.5
     - 0
     - +6.4
     - n/a
     - 10 markers of M4.S.2 (tile layout)
     - 243,822 die
     - ``signoff_top_3.rst``
   * - signoff-tile-5
     - tile, whole sign-off with record, SIGNOFF PASS
     - 02f086b
     - sign-off
     - +38.7
     - 0
     - +9.0
     - n/a
     - 0 (drc check passed, 55 of 272 windows)
     - 24,850 die
     - ``signoff_tile_4.rst``
   * - targets-4
     - both levels, ``make check-targets`` on top-route-5 and tile-route-6
     - 02f086b
     - target check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15 of 16 targets met; top drop 1.92% missed
     - ``signoff_top_3.rst``
   * - signoff-top-ir4
     - top, power and drop with bump columns from the tiles' middles
     - c2d0635
     - sign-off (power, ir)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - VDD 1.23%, VDD_NLM 1.52%, VSS not ended
     - ``signoff_top_3.rst``
   * - tile-route-7
     - tile, bank vias off the pin edges, line-end check in the repair stage
     - 7a154dd
     - route, ECO, views
     - +30.8
     - 0
     - +8.8
     - 0
     - 0 (5 M4 line ends facing a pad before, 0 after)
     - 24,850 die
     - ``tile_line_ends_1.rst``
   * - mutants-2
     - both levels, each survivor of signoff-tile-5 and signoff-top-3 by hand
     - a3e84f1
     - bench on mutated copies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 killed by a new test=bist step, 7 without a port that shows them, 3 timing-only weaknesses
     - ``mutant_survivors_1.rst``
   * - signoff-top-ir5
     - top, power and drop on tile-route-7 views, stopped
     - 7a154dd
     - sign-off (power, ir)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped: tiles given no power (the tile report named the old GDS)
     - ``signoff_clean_1.rst``
   * - signoff-top-drc5
     - top, deck on the layout with the tile line-end fix, stopped at 406 of 504 windows
     - 7a154dd
     - sign-off (drc)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 M4.S.2 in 406 windows, 3 of them with M4.S.2 before
     - n/a
     - ``signoff_clean_1.rst``
   * - signoff-clean-1
     - both levels, ``make signoff`` on a clean checkout
     - 007dcce
     - GDS, sign-off, own scripts
     - +38.7 tile, +15.5 top
     - 0
     - +9.0 tile, +6.4 top
     - n/a
     - 0 judged markers at both levels
     - tile SIGNOFF PASS; top FAIL on two stale pending rows only; drop 1.23 / 1.52 / 1.75%
     - ``signoff_clean_1.rst``
   * - signoff-clean-1b
     - top, whole sign-off again on the build of signoff-clean-1
     - c5a4692
     - sign-off
     - +15.5
     - 0
     - +6.4
     - n/a
     - 0 judged markers
     - SIGNOFF PASS
     - ``signoff_clean_1.rst``
   * - top-outline-1
     - top with the rows inside the outline, ``--only`` on every recorded figure with ``--record``
     - 3240549
     - sign-off (partial)
     - +24.4
     - 0
     - +5.4
     - n/a
     - not run
     - 21 checks passed; drop 1.40 / 1.51 / 1.74%; nothing past the outline
     - ``top_outline_1.rst``
   * - signoff-tile-6
     - tile, whole sign-off on the build of top-outline-1
     - 3240549
     - sign-off
     - +38.7
     - 0
     - +9.0
     - n/a
     - 0 judged markers in 55 windows
     - SIGNOFF PASS
     - ``top_outline_1.rst``
   * - ci-2
     - CI (``.ci/run``) on a fresh clone, with ``CI=true`` and an empty HOME; the top's mutants beside the tile's steps
     - 4f01249
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8 steps passed in 11 min 50 s (was 30 min at 31f819f); the top's mutants 700 s with 7 jobs, the other steps 7 min; two tile drc runs and bench work shared the 15 cores
     - none
   * - bindprobe
     - tile, design check with a trial bind into the fetch unit
     - 298a38b
     - design
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fail bench/inside at the bind
     - ``mutant_survivors_2.rst``
   * - tile_dbc
     - tile, design, bench and coverage before the mutant draws
     - 298a38b
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; runs 15.5 s, lines 99.3%, branches 99.5%
     - ``mutant_survivors_2.rst``
   * - top_dbc
     - top, design, bench and coverage before the mutant draws
     - 298a38b
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; runs 15.2 s, lines 98.7%, branches 98.8%
     - ``mutant_survivors_2.rst``
   * - tile_mut
     - tile, sign-off mutants, default seed
     - 298a38b
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; 28 of 30, control 18 of 20
     - ``mutant_survivors_2.rst``
   * - tile_mut_s7
     - tile, sign-off mutants, seed 7
     - 298a38b
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; 27 of 30, control 17 of 20
     - ``mutant_survivors_2.rst``
   * - top_mut
     - top, sign-off mutants, default seed
     - 298a38b
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; 29 of 30, control 16 of 20
     - ``mutant_survivors_2.rst``
   * - top_mut_s7
     - top, sign-off mutants, seed 7
     - 298a38b
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - failed; 23 of 30 (at least 85%), control 14 of 20
     - ``mutant_survivors_2.rst``
   * - tile_dbc2
     - tile, design, bench and coverage with the new checks
     - 1089064
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; runs 15.8 s, lines 99.3%, branches 99.5%
     - ``mutant_survivors_2.rst``
   * - top_dbc2
     - top, design, bench and coverage with the new checks
     - 1089064
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; runs 16.0 s, lines 98.7%, branches 98.8%
     - ``mutant_survivors_2.rst``
   * - tile_gatesim
     - tile, gatesim of the new bench on the synthesized and final netlists
     - 1089064
     - gatesim
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; 24 of 24 items
     - ``mutant_survivors_2.rst``
   * - top_mut_2
     - top, sign-off mutants, default seed, new checks
     - 1089064
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; 29 of 30, control 16 of 20
     - ``mutant_survivors_2.rst``
   * - top_mut_s7_2
     - top, sign-off mutants, seed 7, new checks
     - 1089064
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - failed; 25 of 30 (at least 85%), control 14 of 20
     - ``mutant_survivors_2.rst``
   * - tile-drc-seeds-1
     - tile, drc alone with seeds 1 to 10 on the layout of signoff-tile-6
     - 3240549
     - sign-off (drc)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers; 157 of 272 windows drawn over 11 draws
     - all ten passed; windows over the SRAMs never drawn
     - ``tile_drc_seeds_1.rst``
   * - signoff-clean-2
     - both levels, ``make signoff`` on a clean checkout with the release bars
     - 09209ec
     - GDS, sign-off, own scripts
     - +38.7 tile, +24.4 top
     - 0
     - +9.0 tile, +5.4 top
     - n/a
     - 0 judged markers at both levels
     - SIGNOFF PASS at both levels with ``--release``; every own script passed; drop 1.40 / 1.51 / 1.74%; 1 h 03 min
     - ``signoff_clean_2.rst``
   * - ci-3
     - CI (``.ci/run``) on a fresh clone, with ``CI=true`` and an empty HOME, at the release records
     - e049c5b
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8 steps passed in 11 min 42 s; the top's mutants 699 s with 7 jobs; bench work shared the cores
     - none
   * - top_dbc3
     - top, design, bench and coverage with the BIST fault check
     - 1e36095
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; runs 23.9 s under load, lines 98.7%, branches 98.8%
     - ``mutant_survivors_3.rst``
   * - tile_dbc3
     - tile, design, bench and coverage with the BIST fault check
     - 1e36095
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; runs 24.6 s under load, lines 99.3%, branches 99.5%
     - ``mutant_survivors_3.rst``
   * - top_mut_s7_3
     - top, sign-off mutants, seed 7, BIST fault check
     - 1e36095
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; 26 of 30 (at least 85%), control 14 of 20
     - ``mutant_survivors_3.rst``
   * - top_mut_3
     - top, sign-off mutants, default seed, BIST fault check
     - 1e36095
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; 29 of 30, control 16 of 20
     - ``mutant_survivors_3.rst``
   * - signoff-clean-3
     - both levels, ``make signoff`` on a clean checkout with the release bars, with the BIST fault check
     - 27cafac
     - GDS, sign-off, own scripts
     - +38.7 tile, +24.4 top
     - 0
     - +9.0 tile, +5.4 top
     - n/a
     - 0 judged markers at both levels
     - SIGNOFF PASS at both levels with ``--release``; every own script passed; 1 h 14 min
     - ``signoff_clean_2.rst``
   * - ci-4
     - CI (``.ci/run``) on a fresh clone, with ``CI=true`` and an empty HOME, at the records of release 1.0 (27cafac)
     - ca89e80
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8 steps passed in 11 min 29 s; the top's mutants 683 s with 7 jobs; nothing else on the machine
     - none
   * - top-gates-1
     - top, register clock gates
     - 96b38a8
     - synthesis, workload on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,715.7 (cells), from 2,086.2, with about 1,990 flop clock events a cycle saved in the steady window
     - ``top_clock_gates_1.rst``
   * - tile-mut-5
     - tile, sign-off mutants, default seed, release 1.1 clock gates
     - 6d6f745
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; 26 of 30, control 17 of 20; 2 new survivors in the queue's merge, never reached by the bench
     - ``mutant_survivors_4.rst``
   * - power-1-0-whole
     - both levels, release 1.0 layouts, power and ir alone, whole workload run
     - 27cafac
     - sign-off (power, ir)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tile 32.135 mW (logic 10.603), top 274.78 mW (own logic 17.699); drop tile 0.326% / 0.329%, top 1.403% / 1.505% / 1.741%
     - ``power_1_0.rst``
   * - power-1-0-window
     - both levels, release 1.0 layouts, power and ir alone, steady window 21,158 to 23,716 ns
     - 27cafac, window of 7bed32f
     - sign-off (power, ir)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tile 34.078 mW (logic 12.258), top 290.72 mW (own logic 18.101); drop tile 0.332% / 0.335%, top 1.411% / 1.596% / 1.846%
     - ``power_1_0.rst``
   * - tile-w1
     - tile, window held still, power alone over the window
     - 942f8c0
     - route, sign-off (power)
     - +40.5
     - 0
     - +8.9
     - 0
     - n/a
     - 31.12 mW, logic 9.35 mW
     - ``tile_power_1.rst``
   * - tile-rec-1
     - tile, every power change, whole sign-off with ``--record``
     - 7d9aa12
     - sign-off
     - +43.6
     - 0
     - +8.8
     - 0
     - 0 judged markers
     - SIGNOFF FAIL: drop 0.414% of 0.4% (VDD_NLM) and clock slew 62.5 ps of 60 at TT; 28.834 mW
     - ``tile_power_1.rst``
   * - tile-ir-1
     - tile, bank side straps and SRAM leaf buffers, power, ir, clocks, slack and electrical alone
     - f57fb41
     - sign-off (5 checks)
     - +43.2
     - 0
     - +9.8
     - n/a
     - n/a
     - all passed; 28.985 mW, logic 7.207 mW; drop 0.314% / 0.300%
     - ``tile_power_1.rst``
   * - tile-rec-2
     - tile, whole sign-off with ``--record`` on the release 1.1 tile
     - f57fb41
     - sign-off
     - +43.2
     - 0
     - +9.8
     - 0
     - 0 judged markers in 55 windows
     - SIGNOFF PASS, 28 checks, 32 min; 7,125.0 um2
     - ``tile_power_1.rst``
   * - top-gates-2
     - top, 16 spine buffer entry gates, tile views of 7d9aa12
     - 7d9aa12
     - ECO
     - -55.5
     - -169.5
     - +5.2
     - 0
     - 0
     - setup missed on the histogram inputs
     - ``top_clock_gates_1.rst``
   * - top-gates-3
     - top, 16 entry gates moved to the middle of their registers, final tile views
     - f81906a with the gates
     - global route, route, ECO
     - +64.1 routed
     - 0
     - +7.8 routed
     - 1
     - 17 router faults left by the ECO
     - stopped
     - ``top_clock_gates_1.rst``
   * - top-rtl10-1
     - top, release 1.0 top RTL, final tile views, power alone over the window
     - 973922f
     - ECO, sign-off (power)
     - +79.3
     - 0
     - +6.5
     - 0
     - 0
     - own logic 16.870 mW
     - ``top_clock_gates_1.rst``
   * - top-mut-5
     - top, sign-off mutants, default seed, release 1.1 tiles
     - 4b43559
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; 28 of 30, control 16 of 20; 2 new survivors, the fourth selected entry (equivalent) and a merge that clears entry 3's beat flag (not reached)
     - ``mutant_survivors_5.rst``
   * - flat-1-1
     - both levels flat, tile of f57fb41 in the top of 973922f, every mode at SS and FF
     - 973922f
     - flat timing
     - -11.8 (capture, SS)
     - -118.4
     - +5.3
     - n/a
     - n/a
     - failed in capture at SS on the fetch's weight sum, passed elsewhere
     - ``flat_capture_1.rst``
   * - flat-1-2
     - capture at SS, tile with 40 ps repair margin in the top of flat-1-1
     - 0bb2a41
     - flat timing
     - +25.3
     - 0
     - +18.2 (SS)
     - n/a
     - n/a
     - passed
     - ``flat_capture_1.rst``
   * - tile-rec-3
     - tile, whole sign-off with ``--record``, repair margin 40 ps
     - 0bb2a41
     - sign-off
     - +70.0
     - 0
     - +9.8
     - 0
     - 0 judged markers in 55 windows
     - SIGNOFF PASS, 28 checks; 7,138.9 um2; 28.904 mW over the window, logic 7.125 mW; drop 0.315%
     - ``tile_power_1.rst``
   * - tile-whole-1-1
     - tile, power alone over the whole workload run
     - 0bb2a41
     - sign-off (power)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27.233 mW, logic 5.727 mW
     - ``tile_power_1.rst``
   * - top-rec-2
     - top, whole sign-off with ``--record`` on the tile of tile-rec-3
     - 34bc78d
     - sign-off
     - +31.6
     - 0
     - +6.2
     - 0
     - 0 judged markers in 504 windows
     - SIGNOFF FAIL: two slews over 320 ps (351 ps at rebuffer1993/A), which the ECO had read at 254 ps
     - none
   * - top-rec-3
     - top, whole sign-off with ``--record``, ECO slew margin 30%
     - c4e6cf5
     - sign-off
     - +32.5
     - 0
     - +10.8
     - 0
     - 0 judged markers in 504 windows
     - SIGNOFF PASS, 29 checks, 52 min; 3,119.8 um2; 248.48 mW over the window, own logic 17.244 mW; drop VDD 1.42%, VDD_NLM 1.35%, VSS 1.57%
     - README, Release 1.1
   * - top-whole-1-1
     - top, power alone over the whole workload run, each tile at 27.233 mW
     - c4e6cf5
     - sign-off (power)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 234.77 mW, own logic 16.902 mW
     - README, Release 1.1
   * - flat-1-3
     - both levels flat on the layouts of tile-rec-3 and top-rec-3, every mode at SS and FF
     - c4e6cf5
     - flat timing
     - +25.3 (capture, SS)
     - 0
     - +10.3
     - n/a
     - n/a
     - passed in every mode, both bad cases refused
     - none
   * - targets-1-1
     - target check on the layouts and reports of tile-rec-3 and top-rec-3
     - c4e6cf5
     - target check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16 of 16 targets met, bad case refused
     - none
   * - own-1-1
     - scan shift of the final tile and top, BIST on the final netlists, ``make test``
     - c4e6cf5
     - own scripts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed: 9,166 and 82,746 scan bits, pwr_req 1 in all 4,533 samples, BIST of 48 SRAMs, four-state bypass; every bad case refused
     - none
   * - signoff-clean-4
     - both levels, ``make signoff`` on a clean checkout with the release bars
     - 0d86e71
     - GDS, sign-off
     - +70.0 tile
     - 0
     - +9.8 tile
     - n/a
     - 0 judged markers in the tile
     - stopped in the top's part: tile SIGNOFF PASS with the release bars, record matched; top 25 checks passed, none failed, when stopped
     - ``release_1_1.rst``
   * - signoff-clean-5
     - both levels, ``make signoff`` on a clean checkout with the release bars, then ``make handoff`` and ``make handoff-case``
     - 17e945f
     - GDS, sign-off, own scripts, hand-off
     - +70.0 tile, +32.5 top
     - 0
     - +9.8 tile, +10.8 top
     - n/a
     - 0 judged markers at both levels
     - SIGNOFF PASS at both levels with ``--release``, records matched (16 and 17 figures); every own script passed; 1 h 08 min; hand-off views built and read back, four bad views refused
     - ``release_1_1.rst``
   * - top-hold-1
     - top, hold repair with HB3xp67 and HB4xp67 alone, from release 1.1's floorplan, four threads
     - 79a47eb (trial before it)
     - routed, sign-off power and ir
     - +37.9 (flow)
     - 0
     - +9.1 (flow)
     - 2
     - 0
     - own logic 16.635 mW over the window (-0.609); 1,503 hold cells 0.321 mW; drop VDD 1.090%
     - ``top_power_2.rst``
   * - top-est-1
     - top, estimates from the extraction rules alone, four threads
     - 887cd26 (trial before it)
     - routed, sign-off power and ir
     - +11.7 (flow)
     - 0
     - +8.3 (flow)
     - 2
     - 0
     - own logic 17.454 mW (+0.210); 680 hold buffers on pt_out_data; drop VDD 1.564%
     - ``top_power_2.rst``
   * - top-hold-2
     - top, both, hold repair to its margin, routed repair at 7 ps
     - 79a47eb
     - routed, sign-off power and ir
     - +44.0 (flow)
     - 0
     - +6.9 (flow)
     - 3
     - 0
     - own logic 16.434 mW (-0.810); drop VDD 1.017%, VSS 1.570%
     - ``top_power_2.rst``
   * - top-power-2
     - top, as top-hold-2 with power priced in placement and repair, eight threads
     - 69f17d6
     - routed, sign-off power
     - +53.0 (flow)
     - 0
     - +7.2 (flow)
     - 3
     - 0
     - own logic 15.842 mW (-1.402)
     - ``top_power_2.rst``
   * - top-rec-4a
     - top, whole sign-off with ``--record`` on top-power-2's layout; record not kept
     - 69f17d6
     - sign-off, own scripts
     - +52.5
     - 0
     - +5.7
     - 3
     - 0 judged markers in 504 windows
     - SIGNOFF PASS, 29 checks; 247.07 mW; drop VDD 0.934%; target check 14 of 16: tile minus top 15.8 to 37.0 ps at SS, up to 40.0 at FF
     - ``top_power_2.rst``
   * - top-rec-4
     - top, whole sign-off with ``--record``, BUFx6f before the inner tiles' clock pins only
     - 2692f74
     - sign-off
     - +59.6
     - 0
     - +5.7
     - 3
     - 0 judged markers in 504 windows
     - SIGNOFF PASS, 29 checks, 44 min; 2,935.8 um2; 247.05 mW over the window, own logic 15.817 mW; drop VDD 0.990%, VDD_NLM 1.354%, VSS 1.568%
     - README, Release 1.2
   * - own-1-2
     - flat timing, target check, top scan shift, BIST on the netlists, make test, each with its bad cases, on top-rec-4's layout
     - 2692f74
     - own scripts
     - +25.3 flat (capture)
     - 0
     - +7.0 flat
     - n/a
     - n/a
     - all passed; 16 of 16 targets; tile minus top -4.7 to +11.0 ps at SS, +7.0 to +21.5 ps at FF; 82,746 scan bits
     - README, Release 1.2
   * - top-whole-1-2
     - top, power alone over the whole workload run, each tile at 27.233 mW
     - 2692f74
     - sign-off power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 233.37 mW, own logic 15.508 mW
     - README, Release 1.2
   * - ci-5
     - CI (``.ci/run``) on a fresh clone, with ``CI=true`` and an empty HOME, at release 1.2's top record
     - 3d8316e
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8 steps passed, 0 failed, in 14 min 08 s
     - none
   * - signoff-clean-6
     - both levels, ``make signoff`` on a clean checkout with the release bars (release 1.2), then ``make handoff`` and ``make handoff-case``
     - c9f542b
     - GDS, sign-off, own scripts, hand-off
     - +70.0 tile, +59.6 top
     - 0
     - +9.8 tile, +5.7 top
     - n/a
     - 0 judged markers at both levels
     - SIGNOFF PASS at both levels with ``--release``, records matched (16 and 17 figures); every own script passed; 1 h 19 min; hand-off views built and read back, four bad views refused
     - ``release_1_2.rst``
   * - eco1-rec-1
     - top's functional ECO 1 (``nlm_top_eco1``), ``signoff run --record`` on the ECO built in release 1.2's clean build
     - 5484e3f
     - functional ECO, sign-off
     - +62.7
     - 0
     - +6.2
     - n/a
     - 0 judged markers
     - SIGNOFF PASS, 30 checks; 39 cells added, 14 removed, 612 nets rerouted; record written (15 figures); own scripts passed (eco1-own-1)
     - ``eco_1.rst``
   * - ci-6
     - CI (``.ci/run``) on a fresh clone, with ``CI=true`` and an empty HOME, with the ECO's lock, design, bench, coverage, mutants and early check
     - bc4021f
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 steps passed, 0 failed, in 19 min 22 s
     - none
   * - signoff-dry-7
     - rehearsal of release 1.3's ``make signoff`` with the release bars on a clean checkout (tile and ECO'd top), then ``make nlm_top_eco1-handoff`` and its case
     - 7b44054
     - GDS, ECO, sign-off, own scripts, hand-off
     - +70.0 tile, +62.7 top
     - 0
     - +9.8 tile, +6.2 top
     - n/a
     - 0 judged markers at both levels
     - SIGNOFF PASS at both levels with ``--release``, records matched (16 and 17 figures); every own script passed; 1 h 16 min; not the release run
     - ``eco_1.rst``
   * - signoff-clean-7
     - release 1.3's ``make signoff`` with the release bars on a fresh clone with an empty build (tile and ECO'd top), then ``make nlm_top_eco1-handoff`` and its case
     - 40bbd3e
     - GDS, ECO, sign-off, own scripts, hand-off
     - +70.0 tile, +62.7 top
     - 0
     - +9.8 tile, +6.2 top
     - n/a
     - 0 judged markers at both levels
     - SIGNOFF PASS at both levels with ``--release``, records matched (16 and 17 figures); every own script passed; 1 h 54 min; hand-off views from the ECO's database built and read back, four bad views refused
     - ``release_1_3.rst``
   * - top-early-1-4
     - release 1.4's top before its record, ``signoff run --only lock,design,bench,coverage,mutants -j 3``, beside signoff-clean-7
     - 4e4e852, f1ee57a
     - lock, design, bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - at 4e4e852 design failed on 15 bench runs (at most 12), stopped; at f1ee57a, with the new tests folded into 12 runs, all five passed, mutants 28 of 30 and 16 of 20 with release 1.2's six survivors
     - ``release_1_4.rst``
   * - top-rec-5
     - release 1.4, the top laid out anew with the three mends, ``make signoff`` with ``--record`` on its build (both levels, own scripts)
     - 7eacf15
     - sign-off, own scripts
     - +70.0 tile, +60.4 top
     - 0
     - +9.8 tile, +6.8 top
     - n/a
     - 0 judged markers at both levels
     - SIGNOFF PASS at both levels, records written (the tile's unchanged); every own script passed; 1 h 21 min; ``make handoff`` built and read back every view, four bad views refused
     - ``release_1_4.rst``
   * - ci-7
     - CI (``.ci/run``) on a fresh clone, with ``CI=true``; the tile's lock, design, bench, coverage and mutants in the background beside the top's, a third of the cores each
     - 2512087
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9 steps passed, 0 failed, in 22 min 38 s; the top's mutant draw 1,347 s, the tile's background run done after 681 s of mutants, the foreground after 9 min 42 s
     - ``release_1_4.rst``
   * - ci-8
     - CI as ci-7, with seven fifteenths of the cores for the top's draw, four for the tile's and four for the foreground
     - 534102d
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9 steps passed, 0 failed, in 17 min 13 s; mutant draws 1,027 s (top) and 808 s (tile)
     - ``release_1_4.rst``
   * - signoff-clean-8
     - release 1.4's ``make signoff`` with the release bars on a fresh clone with an empty build (tile and top), then ``make handoff`` and its case
     - 1da9da7
     - GDS, sign-off, own scripts, hand-off
     - +70.0 tile, +60.4 top
     - 0
     - +9.8 tile, +6.8 top
     - n/a
     - 0 judged markers at both levels
     - SIGNOFF PASS at both levels with ``--release``, records matched (16 and 17 figures); every own script passed; 1 h 18 min; routed DEFs equal to top-rec-5's; hand-off views built and read back, four bad views refused
     - ``release_1_4.rst``
