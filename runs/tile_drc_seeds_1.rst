Tile DRC over more windows (tile-drc-seeds-1)
=============================================

Sign-off's drc runs the deck on 55 of the tile's 272 windows in a run. The
tile is placed eight times, so a marker in a window that no run draws would
be eight markers in the chip. The tile's drc was run again with ten other
seeds (``signoff run signoff/nlm_tile.toml --only drc --seed N``, each with
its own output folder, two to four at a time) on the tile of 3240549, whose
layout is the one of the release build. Seed 0 is the draw of the tile's
whole run signoff-tile-6 on the same layout.

Results
-------

Every run passed, with no judged marker. The markers in rules that stock
blocks break too are not judged, and their counts are given for reference.

.. list-table::
   :header-rows: 1

   * - seed
     - drc
     - stock markers
     - distinct windows drawn so far
   * - 0 (signoff-tile-6)
     - pass, 0 judged
     - not counted
     - 55
   * - 1
     - pass, 0 judged
     - 26,455
     - 85
   * - 2
     - pass, 0 judged
     - 26,076
     - 110
   * - 3
     - pass, 0 judged
     - 26,278
     - 127
   * - 4
     - pass, 0 judged
     - 26,374
     - 134
   * - 5
     - pass, 0 judged
     - 25,582
     - 144
   * - 6
     - pass, 0 judged
     - 26,647
     - 147
   * - 7
     - pass, 0 judged
     - 24,384
     - 151
   * - 8
     - pass, 0 judged
     - 26,259
     - 153
   * - 9
     - pass, 0 judged
     - 26,526
     - 156
   * - 10
     - pass, 0 judged
     - 25,852
     - 157

The stock markers of seeds 1 to 10 lie in V5.M6.AUX.2, V4.M5.AUX.2, M1.S.2,
LIG.S.4-5, V2.M3.AUX.2, M4.S.5, M5.S.5, GATE.S.1, M4.S.3, V0.S.1 and M4.S.4.

Each window of a run was identified from its cut GDS (``drc/window*.gds``)
by the 10 um grid cell that holds most of its small shapes. A scratch script
did this and is not kept. Every run's 55 files gave 55 distinct windows.

Windows never drawn
-------------------

Eleven draws reached 157 of the 272 windows, and the last four seeds added
only six. The draw favours windows with more signal wires, so the 115 that
no seed drew are mostly those over the SRAMs. In the map below (north up,
column 0 at the west edge) ``#`` is a window drawn at least once:

.. code-block:: text

   .########........
   .#######.........
   .#######....##...
   ########.######..
   .#######.#######.
   ...#.###.#######.
   ..#.#############
   ..#####..######.#
   ..#####...#####..
   ..####.....####..
   ..#####...#####..
   ..#####...####...
   ..#####...####..#
   ..######........#
   #.#####.....#....
   ..#####...##.....

The four histogram banks lie in columns 0 and 1, 6 to 10 and 15 and 16 of
rows 0 to 8, and the two signature banks in columns 7 to 9 of rows 10 to
14. The windows that lie mostly over a bank are not drawn, and neither is
most of the north-east corner.
More seeds will not reach them. The bank edges are where the M4 line-end
class was found (tile-route-7). That class is held by the routed repair
stage's query over the whole tile, which finds no M4 line end facing a
supply pad. No other rule is checked over the undrawn windows, so they stay
unchecked by the deck.
