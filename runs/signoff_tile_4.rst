Tile sign-off with wide M6 pins and one bank a clock leaf
=========================================================

Run signoff-tile-4 is a whole ``signoff run signoff/nlm_tile.toml --record
-j 8`` on the tile of tile-route-6 (commit acbab0e: M6 supply pins of
0.544 um every 3.24 um for each net, and each SRAM's clock pin on a leaf of
its own). It took 44.4 minutes and wrote the figures of ``runs/signoff.csv``.

Every check passed but ``clocks``, whose three failing items were the
pending rows of signoff-tile-3's clock-pin slew, which no longer fail::

    FAIL  clocks       15 of 18 items passed, 1315 s
            fail pending/slew/func/TT: nothing fails under the pending row nlm_tile:clocks:slew/func/TT: remove the row
            fail pending/slew/capture/TT: nothing fails under the pending row nlm_tile:clocks:slew/capture/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row nlm_tile:clocks:slew/shift/TT: remove the row
    SIGNOFF FAIL nlm_tile (not signed off): 27 passed; failed: clocks

The three rows were removed from ``signoff/pending``; a whole run without
them has not been made in this record.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-tile-3
     - signoff-tile-4
   * - setup slack, func at SS (ps)
     - +37.2
     - +38.7
   * - hold slack, func at FF (ps)
     - +8.6
     - +9.0
   * - worst clock-pin slew (ps, at most 60 at TT)
     - 68.4
     - 57.4
   * - static drop (at most 0.8%)
     - 0.46%
     - 0.33%
   * - power at the workload (mW)
     - 32.1
     - 32.1
   * - mutants caught, all and control
     - 90.0%, 90.0%
     - 90.0%, 90.0%
   * - line and branch coverage
     - 99.0%
     - 99.3%, 99.5%
   * - placed cells, utilization
     - n/a
     - 46,318, 54.9%
   * - router and DRC violations
     - 0, 0
     - 0, 0 (25,834 markers in the stock rules)

The synthesized netlist counts 42,210 cells in this run; the earlier figure
of 42,316 in ``signoff/pending`` came from the netlist before the RTL
freeze.

Run signoff-tile-5
------------------

Run signoff-tile-5 is the same whole run (``--record -j 8``) on the same
tile at commit 02f086b, without the three stale rows. It took 42.7 minutes
and ended ``SIGNOFF PASS nlm_tile: 28 passed``, with the same figures as
signoff-tile-4.

One fault of the tile's layout is known that this run does not show: the
top's drc (run signoff-top-3, ``runs/signoff_top_3.rst``) found an M4
spacing of 33 nm (M4.S.2, 40 nm) at tile coordinates (72.3, 126.6) um in
two tile copies. The tile's drc draws 55 of its 272 windows and did not
draw that one. It is listed in ``signoff/pending``.
