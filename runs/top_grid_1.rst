Top power grid over the tiles
=============================

Why
---

Run signoff-top-1 read a static drop of 8.10% on VDD_NLM and 6.48% on VSS
(limit 1.6%) once each tile's 32.1 mW was counted. Over the tiles the top
had one M7 VDD_NLM strap of 0.544 um and one VSS strap of 1.0 um every
10.8 um, so a 16 um bump pad covered one or two straps of its net, and the
tile's M6 supply pins (0.288 um every 6.48 um) had to carry the current
sideways to them. The partial DRC of the same run also showed that the
1.0 um M6 and M7 straps break the deck's maximum width of 0.64 um (M6.W.2,
M7.W.2), and that cutting the VDD straps over the tiles left a V6 via with
no M7 above it at one tile edge (M7.W.3).

How the grid was judged
-----------------------

Drop runs on the top's floorplan database, outside the sign-off command:
the grid was built again with the candidate script, the layer resistances
set to the sign-off's (M5 0.463, M6 0.38, M7 0.401 ohm a square, V6 8.2 ohm
a cut), each tile given 32.1 mW at 0.63 V, and feed points put every 2 um on
each strap of the bump's net under a 16 um pad, as ``power/bump_sources.tcl``
does. Only the tiles' current was counted, so the VSS figures leave out the
top's own cells. The same method read 9.03% on VDD_NLM for the old grid,
against the sign-off's 8.10%.

A candidate tile pin pattern was tried by editing a copy of the tile's
abstract before the top's floorplan was read; the final row uses the
abstract of the rebuilt tile.

.. list-table::
   :header-rows: 1

   * - top M7 over the tiles
     - tile M6 pins
     - VDD_NLM drop
     - VSS drop
   * - VDD_NLM 0.544, VSS 1.0, every 10.8 um (old)
     - 0.288 um every 6.48 um
     - 9.03%
     - not run
   * - VDD_NLM, VSS and VDD 0.544 um in turn every 2.7 um, phase 2.0 um
     - 0.288 um every 6.48 um
     - 1.75%
     - 2.31%
   * - the same
     - 0.544 um every 6.48 um
     - 1.41%
     - 1.71%
   * - the same, phase 0.65 to 2.45 um
     - 0.544 um every 3.24 um
     - 1.08 to 1.63%
     - 0.84 to 1.20%
   * - the same, phase 1.0 um (chosen)
     - rebuilt tile, 0.544 um every 3.24 um
     - 1.09%
     - 0.84%

Two further checks: with M7's resistance divided by ten the VDD_NLM drop
fell from 1.75% to 0.69%, and with M6's divided by ten also to 0.69%, so
both the top's M7 and the tile's M6 pins held about half of the drop. A
pitch of 1.92 um for the three M7 nets left the straps 0.096 um apart, and
the grid generator then dropped most VSS and VDD straps; 2.304 um gave
3.44% on VDD_NLM at one phase. The drop moves with the phase of the M7
straps against the tiles and the bumps by up to half, which is why the
phase is a setting with its reason.

Result
------

The tile's M6 pins are 0.544 um every 3.24 um for each net (commit
acbab0e). The top's M6 and M7 straps are all 0.544 um: M7 repeats VDD_NLM,
VSS and VDD 0.9 um apart every 2.7 um from x = 1.0 um, VDD cut over the
tiles together with the vias under the removed pieces; the spine's M6
holds VDD and VSS pairs every 2.7 um and one VDD_NLM strap at its north
edge. Sign-off figures of the rebuilt top are in the runs table.
