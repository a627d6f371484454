Tile sign-off with eight scan chains
====================================

Run signoff-tile-3 is a whole ``signoff run signoff/nlm_tile.toml --record``
on the tile of tile-route-5 (eight scan chains, commit 822f7b0 for the tile's
RTL and scripts) with the bench of commit 2e575f1. It took 48.7 minutes at
``-j 8`` and wrote the figures of ``runs/signoff.csv``.

It passed 27 checks, mutants among them, and failed one::

    PASS  slack        54 of 54 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  clocks       12 of 15 items passed
            fail slew/func/TT: 68.426 ps (at most 60), reset_n$_DFF_P_/CLK; 9 of 8890 pins over
            fail slew/capture/TT: 68.426 ps (at most 60), reset_n$_DFF_P_/CLK; 9 of 8890 pins over
            fail slew/shift/TT: 68.426 ps (at most 60), reset_n$_DFF_P_/CLK; 9 of 8890 pins over
    SIGNOFF FAIL nlm_tile (not signed off): 27 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-tile-2
     - signoff-tile-3
   * - setup slack, func at SS (ps)
     - +43.0
     - +37.2
   * - hold slack, func at FF (ps)
     - +9.0
     - +8.6
   * - mutants caught, all and control
     - 83.3%, passed
     - 90.0%, 90.0%
   * - clock-pin slew at TT (ps, at most 60)
     - passed
     - 68.4 on 9 pins
   * - static drop (at most 0.8%)
     - 0.49%
     - 0.46%
   * - power at the workload (mW)
     - n/a
     - 32.1
   * - bench time on the RTL (s, 40 recommended)
     - 40.6
     - 40.7

The nine pins hang on one leaf of the tree, ``clknet_leaf_20_clk_core``,
whose ``BUFx16f_ASAP7_75t_L`` at (72.4, 140.7) um drives about 20 ingest
registers spread over 19 x 16 um, ``west_edge`` and ``reset_n`` among them
at up to 14 um. The tree builder aimed at 37.5 ps at the slow corner with
its wire estimate, which the routed leaf exceeds. The next step is to bound
the leaves' spread or slew in the tile's clock tree stage, and to report the
clock-pin slew at the typical corner in the ECO stage, so that such a leaf
is split before sign-off. The miss is listed in ``signoff/pending``.

The bench's runs took 40.7 s together in this run, against 38.3 s measured
alone, so the bench sits at the 40 s that sign-off recommends.
