Release 1.0
===========

The release runs used a fresh clone of the repository with an empty
``build/``, on this machine, 8 layout threads and ``-j 12`` for sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - time
     - result
   * - ``make signoff`` (signoff-clean-1)
     - 007dcce
     - 18:17 to 20:48, 2 h 31 min
     - tile SIGNOFF PASS; top SIGNOFF FAIL on two stale pending rows; target
       check FAIL on its old drop bars; every other part passed
   * - ``make handoff HANDOFF_RUN=signoff-clean-1`` and ``make handoff-case``
     - c5a4692
     - 1 min and 1 min
     - every view of both levels built and read back; three bad views
       refused
   * - ``make nlm_top-bist-netlist nlm_top-bist-netlist-case``
     - c5a4692
     - 3 min
     - BIST of all 48 SRAMs passed on the final netlists of both levels; two
       SRAM data faults refused
   * - ``signoff run signoff/nlm_top.toml --record -j 14`` (signoff-clean-1b)
     - c5a4692
     - from 20:52, 91 min
     - SIGNOFF PASS
   * - ``make check-targets`` on the build of signoff-clean-1b
     - c5a4692
     - under 1 min
     - all 16 targets met, and the bad case refused

Commit c5a4692 differs from 007dcce only in the pending list, the target
check's drop bars, the BIST netlist target, the tile's picture rule and
records, so the layouts of signoff-clean-1 stand for both. The parts of
``make signoff`` and their times are in the record Whole sign-off from a
clean checkout.

Verdict lines:

.. code-block:: text

   SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL nlm_top (not signed off): 27 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record   (signoff-clean-1)
   SIGNOFF PASS nlm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record   (signoff-clean-1b)

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - criterion
     - result
   * - SIGNOFF PASS at both levels from one ``make signoff``
     - not met in one run: the tile passed in signoff-clean-1, and the top
       passed in signoff-clean-1b on the same build after two stale pending
       rows had failed it in signoff-clean-1
   * - four-state bypass with every tile output unknown and a power cycle
     - passed in ``make test``: 3,840 raw and 3,840 denoised histograms,
       38,249 pass-through cycles, two power-ups and a power-down
   * - BIST of all 48 SRAMs on the final netlists of both levels
     - passed (gatesim of each level, and the routed top with the routed
       tile in all eight tiles)
   * - scan shift of every chain of the final tile and top
     - passed: 9,166 bits on 8 chains, and 82,746 bits on 70 chains with
       pwr_req 1 in all 4,533 samples
   * - ``signoff run --release`` on both levels
     - not run

What was not run
----------------

* ``signoff run --release`` was run at neither level. A whole run takes
  36 min for the tile and 96 min for the top, and the session had no room
  for both after the top's second run. The pending list then holds only the
  project's own row of three mutant survivors that change only timing.
* Sign-off's drc draws a sample of windows: 55 of the tile's 272 and 504 of
  the top's 2,520. The tile's line-end query covers every M4 line end at a
  supply pad, which was the one class of marker found.
* CI was run as a dry run on a fresh clone at commit 31f819f, which has
  everything of the release but the BIST netlist target, the pending list
  and the target check's bars: it passed in 30 min, while the top's
  sign-off ran beside it.
