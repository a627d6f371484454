Tile M4 line ends at the banks (tile-route-7)
=============================================

Run signoff-top-3 reported ten M4.S.2 markers in the top's drc, all one place
of the tile's layout seen in tiles 3 and 4:

.. code-block:: text

   fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (79.63, 219.51) in nlm_top, ...

Cause
-----

The marker lies at the west edge of signature bank 0. A signal wire ends on
the bank's pin at x = 72.284 um, and a V4 via of the tile's grid sits on the
bank's VSS bar 33 nm further east, 12 nm off the wire's track. The GDS
draws no bank pins, so the deck sees the via's M4 pad face the wire end and
wants 40 nm. The router judges the wire end against the bar itself, which
the LEF places 24 nm from the pin, and the M4 end spacing does not apply
there. The via is one of 55 that the grid puts where an M5 strap straddles
a bank's side edge. The tile's own drc draws 55 of its 272 windows and had
not drawn this one.

A query of the routed database (``flow/common/line_ends.tcl``) lists every
M4 line end of a signal net that faces a supply pad on M4 closer than
40 nm, with overlapping spans. On the database of tile-route-6 it found five
such ends, all on the west edge of signature bank 0, at y = 100.5, 109.0,
118.2, 126.6 and 136.6 um. Only the one at 126.6 um had been drawn by a drc
window.

Fix
---

* The grid removes every bank via whose M4 pad lies within 64 nm of a bank's
  side edge (the pin's 24 nm and the 40 nm spacing): 55 vias.
* The routed repair stage runs the query, removes any supply pad that still
  faces a line end, and fails if any remain. Rerouting cannot help here,
  since the line end is the bank's own pin.
* The case ``make nlm_tile-line-ends-case`` plants a VIA45 pad 33 nm from a
  bank pin's wire end and must be refused; it was:

.. code-block:: text

   case: pad planted at (63.98, 0.624) um beside the pin of _09019_
   M4 line end of _09019_ at (63.924, 0.636) um faces a supply pad 0.033 um away
   line-end check: planted pad refused

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-6
     - tile-route-7
   * - M4 line ends facing a supply pad
     - 5
     - 0
   * - routed setup at SS (ps)
     - +30.8
     - +30.8
   * - routed hold at FF (ps)
     - +8.8
     - +8.8

The removed vias were partial ones at the bank edges, and each strap keeps
its other vias on the bank. The deck itself was not run on the tile here: the
closing sign-off run judges the new layout.
