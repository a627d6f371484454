Whole sign-off from a clean checkout (signoff-clean-1)
======================================================

``make signoff`` ran on a fresh clone of commit 007dcce with an empty
``build/``, 8 layout threads and ``signoff run --record -j 12``, from 18:17
to 20:48 (2 h 31 min). Every part ran to its end.

.. list-table::
   :header-rows: 1

   * - part
     - result
     - minutes
   * - tile to GDS, with the line-end case
     - pass
     - 2
   * - top to GDS, picture and feed points
     - pass
     - 7
   * - ``signoff run signoff/nlm_tile.toml``
     - SIGNOFF PASS
     - 36
   * - ``signoff run signoff/nlm_top.toml``
     - SIGNOFF FAIL (ir, drc: stale pending rows)
     - 96
   * - flat timing, every mode at SS and FF, with its cases
     - pass
     - 5
   * - target check
     - FAIL (old drop bars in the script)
     - 0
   * - scan shift of the final tile, with its case
     - pass
     - 0
   * - scan shift of the final top, with its cases
     - pass
     - 1
   * - ``make test``
     - pass
     - 3

The verdict lines:

.. code-block:: text

   SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL nlm_top (not signed off): 27 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

What failed, and why
--------------------

Both of the top's failures are pending rows with nothing left under them,
which sign-off fails so that the list stays true:

.. code-block:: text

   FAIL  ir           3 of 4 items passed, 5403 s
           fail pending/drop/VSS: nothing fails under the pending row nlm_top:ir:drop/VSS: remove the row
   FAIL  drc          3 of 4 items passed, 5749 s
           fail pending/rule/M4.S.2: nothing fails under the pending row nlm_top:drc:rule/M4.S.2: remove the row
           note: the deck ran on 504 of the die's 2520 windows; --seed draws others

Every drop item and every deck item passed: VDD 1.23%, VDD_NLM 1.52% and
VSS 1.75% against the top's bar of 2.0%, and no M4.S.2 marker and no other
judged marker in the 504 windows. The rows had been kept until a run showed
both classes closed, and were not removed before this one.

The target check still held the drop to the bars of 0.8% (tile) and 1.6%
(top) that it carried as constants, and failed the top's 1.75%:

.. code-block:: text

   nlm_top static IR drop                       1.75% (at most 1.6%)                                       FAIL
   check_targets: FAIL, 1 of 16 targets missed or not measured

Fixes, in commit c5a4692: the three rows are removed (the top's two and the
tile's own M4 row), and the target check reads each level's bar from its
limits file. Run on this run's build, it then meets all 16 targets. The top's
sign-off was run again, whole, in the same clone and build (signoff-clean-1b,
below).

Closing the static drop
-----------------------

With the bump columns placed from the tiles' middles, the top's drop is
within its bar on every rail. The worst point of each rail:

.. list-table::
   :header-rows: 1

   * - rail
     - drop
     - worst point
   * - VDD
     - 1.23%
     - a hold buffer at the west edge of the spine (0.24, 182.79) um
   * - VDD_NLM
     - 1.52%
     - ``u_tile2`` (432.97, 79.72) um
   * - VSS
     - 1.75% (11.1 mV)
     - ``u_tile5`` (261.47, 272.19) um

VSS is the closest, at 88% of its bar, so outside the 10% that would call for
a change of grid. Its worst tiles are those whose middles lie 14.3 um from
the nearest column, as the replay of the last session predicted (1.74%).

An earlier power and drop run on this layout (signoff-top-ir5, ``--only
power,ir``) was stopped: the tile's report then named another GDS than the
rebuilt tile's, so sign-off gave the tiles no power and VDD_NLM read 0.00%.
Its figures were not used.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-tile-5 / signoff-top-3
     - signoff-clean-1
   * - tile verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - tile setup at SS / hold at FF (ps)
     - +38.7 / +9.0
     - +38.7 / +9.0
   * - tile static drop (bar)
     - 0.33% (0.8%)
     - 0.33% (0.4%)
   * - tile clock-pin slew (ps)
     - 57.4
     - 57.4
   * - tile mutants, all and control
     - 90%, 90%
     - 90%, 90%
   * - top verdict
     - SIGNOFF FAIL: ir, drc, levels
     - SIGNOFF FAIL: ir, drc, both only stale rows
   * - top setup at SS / hold at FF (ps)
     - +15.5 / +6.4
     - +15.5 / +6.4
   * - top drop VDD / VDD_NLM / VSS (bar)
     - 1.25% / 1.92% / 1.77% (1.6%)
     - 1.23% / 1.52% / 1.75% (2.0%)
   * - top drc (M4.S.2 markers in 504 of 2,520 windows)
     - 10
     - 0
   * - top mutants, all and control
     - 93.3%, 80%
     - 96.7%, 80%
   * - top line and branch coverage
     - 98.7%, 98.8%
     - 98.7%, 98.8%
   * - top power at the workload, tiles included (mW)
     - 274.0
     - 274.0
   * - flat timing, setup at SS / hold at FF (ps)
     - +5.7 / +6.5
     - +5.7 / +6.5
   * - scan shift, tile and top
     - passed
     - 9,166 bits on 8 chains; 82,746 bits on 70 chains, pwr_req 1 in every sample

After the run
-------------

In the same clone, moved on to commit c5a4692, which changes only the
pending list, the target check, records and targets that the run did not
use:

* ``make handoff HANDOFF_RUN=signoff-clean-1`` built every view of both
  levels and read each back (1 min), and ``make handoff-case`` refused the
  truncated abstract, the abstract without supply pins and the SPEF with a
  net missing.
* ``make nlm_top-bist-netlist`` ran BIST of all 48 SRAMs on the routed top
  with the routed tile in all eight tiles: BIST_FAIL0 and BIST_FAIL1 read 0
  in both BIST runs, ``BENCH PASS``. Its case refused a histogram SRAM's write
  bit and a signature SRAM's read bit, each tied low in the tile.
* The target check on this run's build met all 16 targets.

signoff-clean-1b
----------------

The top's second whole run (``signoff run signoff/nlm_top.toml --record -j 14``,
from 20:52, 91 min) on the same build, after the pending rows were removed:

.. code-block:: text

   SIGNOFF PASS nlm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal signoff-clean-1's (+15.5 ps setup at SS, +6.4 ps hold at FF,
274.0 mW), except for the drop, which read VDD 1.23%, VDD_NLM 1.51% and VSS
1.76%, and ir and drc, which now pass with no judged marker in the same 504
windows. The target check on its build then met all 16 targets, and
``make handoff HANDOFF_RUN=signoff-clean-1b`` rewrote the manifest with both
reports saying PASS.

