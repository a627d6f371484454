Release 1.1 sign-off from a clean checkout
==========================================

``make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 14"`` was started on a
fresh clone of 0d86e71 (the records of tile-rec-3 and top-rec-3 in place),
with an empty ``build/`` linked to a new folder and an empty HOME, at
19:09:32 UTC (run signoff-clean-4). It had not finished when the work had
to land, and was stopped with the session.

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
     - running at the stop: 25 checks passed and none failed, ir and drc
       not finished
     - over 35 min
   * - flat timing, target check, scan shifts, BIST on the netlists, make test
     - not reached
     -

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's part and the own scripts passed on the same layouts outside the
clean run (top-rec-3, flat-1-3, targets-1-1, own-1-1), but a release needs
them inside one clean run, and ``make handoff`` needs its build. Release 1.1
is therefore not signed off.
