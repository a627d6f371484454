Top sign-off on the rebuilt grid
================================

Layout
------

Run top-route-5 is ``make nlm_top-gds`` at commit 9052606 with the views of
tile-route-6: the grid of ``runs/top_grid_1.rst``, a halo of 0.2 um between
the top's lower straps and the tiles, and the new routed repair stage
(``flow/nlm_top/eco.tcl``).

- Global route: 3 congested gcell edges, 2 tracks over, setup +10.5 ps at
  SS. With VSS straps left in the spine across the centre channel's mouth
  it had been 12 edges and 16 tracks; with no halo, detailed routing left
  55 spacing violations between channel M6 straps and the tiles' edges.
- Detailed route: 0 violations, setup -1.7 ps at SS, hold +6.5 ps at FF.
- Routed repair: 1 cell added, 10 nets routed again, 0 violations, setup
  +2.2 ps at SS, hold +14.4 ps at SS and +6.5 ps at FF.

The layout timer here ignores ``set_timing_derate``: with 5% set, the worst
slack did not move. The routed repair stage still sets it, with its reason,
for a timer that reads it.

Flat timing (flat-4, ``make flat-timing``) of the routed top with all eight
routed tiles passes every mode: +5.7 ps setup at SS and +6.5 ps hold at FF.
The top's scan shift (``make nlm_top-scan-shift``) checked 82,746 bits on
70 chains with pwr_req 1 in all 4,533 samples.

Sign-off
--------

Run signoff-top-s1 (``--only slack,electrical``, 17 minutes) passed both
checks in every mode and corner; its only failing items were the three
pending rows of the old input path, which no longer fail.

Run signoff-top-3 is a whole ``signoff run signoff/nlm_top.toml --record
-j 10`` at commit 02f086b. It took 91.5 minutes, wrote the top's rows of
``runs/signoff.csv``, and passed 26 checks::

    PASS  slack        84 of 84 items passed
    PASS  electrical   25 of 25 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  ir           1 of 3 items passed, 4600 s
            fail drop/VDD_NLM: 1.9163 % (at most 1.6), 12.1 mV at u_tile0 (89.964, 79.723)
            fail drop/VSS: 1.7713 % (at most 1.6), 11.2 mV at u_tile7 (604.476, 272.187)
    FAIL  drc          3 of 4 items passed, 5469 s
            fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (79.63, 219.51) in nlm_top, (79.66, 219.51) in nlm_top, (594.17, 131.76) in nlm_top and 7 more; stock blocks have none
    FAIL  levels       0 of 1 items passed, 0 s
            fail nlm_tile: build/signoff/nlm_tile/report.json says FAIL
    SIGNOFF FAIL nlm_top (not signed off): 26 passed; failed: ir, drc, levels

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-1
     - signoff-top-3
   * - setup slack at SS (ps)
     - -17.9
     - +15.5
   * - hold slack at FF (ps)
     - passed
     - +6.4
   * - static drop VDD / VDD_NLM / VSS (at most 1.6%)
     - 1.54% / 8.10% / 6.48%
     - 1.25% / 1.92% / 1.77%
   * - power at the workload, tiles included (mW)
     - n/a
     - 274.0
   * - drc
     - not finished
     - 10 markers of M4.S.2 in 504 of 2,520 windows
   * - mutants caught, all and control
     - 93.3%, 80.0%
     - 93.3%, 80.0%
   * - line and branch coverage
     - 98.7%
     - 98.7%, 98.8%
   * - worst clock-pin slew (ps)
     - n/a
     - 58.2

What failed, and why
--------------------

**ir.** The drop analysis that sign-off runs draws each tile's current at
the middle of each of its supply pins, which carry it sideways to the M7
straps under the nearest bump column. With the columns centred on the die,
the middles of tiles 0 and 4 lay 18 um from a column and read 12.1 mV;
tiles 2 and 6, 11 um away, read 5.7 mV. The drop runs of
``runs/top_grid_1.rst`` used another analysis, which spreads that current,
and read 1.09% where sign-off reads 1.92%. Replaying sign-off's own
analysis on its database with another bump map, whose column phase puts a
column within 14.3 um of every tile's middle (``power/make_bumps.py``),
read 1.52% on VDD_NLM and 1.74% on VSS with the tiles' current alone. The
VSS drop stays over the limit at tile 7, whose column holds VSS in only
one of the row's three bumps.

**drc.** All ten markers are one place of the tile, seen in its copies
(tile 3 and tile 4 at tile coordinates 72.3, 126.6 um): an M4 wire ends at
x = 72.284 um and the M4 pad of a V4 via of another wire starts 33 nm
further, 12 nm off its track, which the router's rules allow and the deck's
M4.S.2 (40 nm) does not. The tile's own drc draws 55 of its 272 windows and
did not draw this one. The tile's routed repair stage does not yet look for
deck rules that the router does not know.

**levels.** The tile's report said FAIL because of its three stale pending
rows, which were removed after signoff-tile-4.

Bump columns from the tiles' middles
------------------------------------

``power/make_bumps.py`` now places the columns so that every tile's middle
lies within 14.3 um of one (13 columns, phase 47.2 um), and the feed points
follow. Run signoff-top-ir4 (``--only power,ir -j 12`` on the same layout)
read VDD 1.23% and VDD_NLM 1.52%, both within 1.6%; its VSS analysis had not
ended when this record was written. The replay of sign-off's analysis
above read 1.74% on VSS, which stays listed in ``signoff/pending``.
