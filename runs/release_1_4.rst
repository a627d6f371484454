Release 1.4: three mends of the top, laid out anew
==================================================

Release 1.4 mends three faults of the top's RTL and lays the top out again
from its RTL; the tile is release 1.1's. The RTL of release 1.3, with
``BAD_ADDR`` and ID 0x4E4C4D02, moved from ``eco/rtl.patch`` into ``rtl/``
first (96d582d), so that the design as it stood is release 1.3's. ``tb/``
stays as locked: the bench that signs the top off is ``tb/`` with
``eco/tb.patch`` (release 1.3's checks) and ``eco/tb_1_4.patch`` applied to
a copy under ``build/nlm_top/src``. The new tests were written from the
interface page and the integration notes, apart from the mends.

Power-up retried while a late pwr_ack is 1
------------------------------------------

After a power-up timeout the switch can still answer the withdrawn request.
``POWER_WAIT_OFF`` left as soon as the synchronized ``pwr_ack`` was 0,
which right after the timeout is before any late answer, and
``POWER_OFF`` raised ``pwr_req`` on the next ``BYPASS`` = 0 without looking
at the rail, so ``POWER_WAIT_ON`` took a ``pwr_ack`` that was already 1 as
its answer and the core started the tiles on a collapsing rail.
``POWER_OFF`` now goes to ``POWER_WAIT_OFF`` when a power-up is asked for
with the rail on, so ``pwr_req`` rises only after ``pwr_ack`` has fallen,
and a timeout in that wait sets ``STATUS.PWR_TIMEOUT`` as in a power-down
(3232428). ``POWER_WAIT_OFF`` is the only way into ``POWER_OFF``, and
``POWER_OFF`` the only state that raises ``pwr_req``. The test
``power_retry`` retries at nine points of a late answer after a timeout and
at two after ``rst_cfg_n``; on the RTL as it stood:

.. code-block:: text

   ERROR pwr_req rose at 596 ns with pwr_ack still 1 (retry 50 ns into a late pwr_ack after a power-up timeout (PWR_TIMEOUT 1000), late pwr_ack from 506 ns)
   ERROR STATUS.TILES_ON reads 1 at 687 ns, before any pwr_ack answered a pwr_req raised after the retry 50 ns into a late pwr_ack ...

A late answer that rises within the two ``cfg_clk`` cycles of the
``pwr_ack`` synchronizer before the new ``pwr_req`` cannot be seen in time
and is still taken as the answer; the interface page states it (Power
handshake).

STATUS events lost at rst_core_n
--------------------------------

``nlm_top_core_to_cfg`` cleared its pending events and its send side,
request toggle included, on the core reset, and its receive side while the
core was in reset, so an event that the core had taken, or whose toggle had
moved, was dropped. The send side now resets with the register port alone,
the receive side with ``rst_cfg_n`` alone, and the pending events are
cleared only while the register port sees both resets at once, through a
new two-flop synchronizer of the core's reset state back to ``clk_core``;
the events taken before ``rst_cfg_n`` are dropped at its start (1ce180f,
b7576b2). A BIST result on its way reaches ``BIST_FAIL0`` and
``BIST_FAIL1``, and ``BIST_DONE`` stays cleared by the core reset, as the
interface page says. The test ``status_reset`` sweeps ``rst_core_n`` over
0 to 30 ``clk_core`` cycles after a discarded beat, 0 to 60 ns after an
abort by ``rst_cfg_n`` ends, after a refused BIST start and around the end
of a BIST; on the RTL as it stood:

.. code-block:: text

   ERROR STATUS.DISCARD reads 0 1000 ns after rst_core_n 3 cycles after a discarded beat, expected 1 until cleared
   ERROR STATUS.OUT_ABORT reads 0 1000 ns after an abort by rst_cfg_n in a raw frame, with rst_core_n 24 ns after rst_cfg_n ended, expected 1 until cleared

The first version of the mend also held the BIST result through the core
reset and raised ``BIST_DONE`` after it; ``status_reset`` refused that with
34 errors (``STATUS 00002b00`` after ``rst_core_n``), and the result now
lands with ``BIST_DONE`` at 0.

A frame's last rows held by the next frame's first histogram
------------------------------------------------------------

The input stage put the end of the old frame on the new frame's first entry,
which commits only with the histogram's fourth beat, and the dealer reads
only committed entries, so the tiles learnt of the end only once the next
histogram was whole. The input stage now flags a ``hist_sof`` that cuts an
open denoised frame short, and the dealer sends ``in_frame_done`` alone to
all tiles once every entry ahead of the start has been dealt; an owed end
counts as tile work, so a power-down waits for it (ce7d8d9). The start entry
is still dealt only when whole. The test ``frame_end`` ends 6-row frames
with the next frame's first 1, 2 and 3 beats and no more, and with a raw
frame's lone first beat and a power-down pending, and holds all 1,920
results to 8,832 cycles (six rows of 192 + 1,280). It then ends five frames
in a row by the next frame's ``hist_sof`` with ``out_ready`` held low near
each end, so that the spine buffer still holds the frame's last entries and
the end travels with the next frame's ``in_sof``: the mend sends the lone
``in_frame_done`` only when the buffer has drained, and without that part
the tile's mutant 20 (``u_control.newest[0]`` stuck at 0 in a write of the
frame table's ended flags) survived the tile's draw, which fell to 25 of
30. On the RTL as it stood:

.. code-block:: text

   ERROR frame 0 (parity 0, denoised, 240 rows, shift 2) ended by the next frame's hist_sof beat alone: 640 of 1920 results within 8832 cycles, the first missing at row 2 column 0
   ERROR pwr_req still 1 9832 cycles after a raw frame's hist_sof ended frame 3, power-down pending

The bench
---------

Sign-off's design check allows at most 12 bench runs, so the new tests run
after an existing one in the same run (``+then=``): framing then
``frame_end``, power then ``power_retry``, passthrough then
``status_reset``. Between the two the bench drains, resets both domains and
waits for the rail to go off. ``make nlm_top-bench-cases`` (in ``make
test``) runs each new test alone on the RTL as it stood before its mend
(``tests/cases/top_*``), and all three are refused for their reason.

Layout
------

The top was laid out again from its RTL at 4 threads (``make BLOCK=nlm_top
nlm_top-gds``, 6 minutes), with the flow and settings of release 1.2: 4,128
flops swapped to scan (44 kept off the chains, two of them the new
synchronizer), the ``clk_core`` chains at 734 flops each, ``cfg_clk`` at 164.
The flow's own reports after its routed repair read setup +57.7 ps at SS,
hold +7.1 ps at FF and 0 router violations.

Run top-rec-5
-------------

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 14"`` on 7eacf15, on the
build of that layout, from 17:07:32 to 18:28:26 UTC (1 h 21 min). Both
levels' records were written: the tile's came out unchanged, and the top's
moves from release 1.2's layout (top-rec-4) to this one. After 7eacf15 the
design inputs change only by the record itself, ``signoff/pending``, the
tools' README and a comment in ``flow/nlm_tile/pdn.tcl`` (the tile's drop
limit), none of which changes a layout.

.. list-table::
   :header-rows: 1

   * - part
     - result
     - time
   * - flow-tile, flow-top
     - up to date
     - under 1 min
   * - signoff-tile, ``--record``
     - SIGNOFF PASS, 28 checks (record written, unchanged)
     - 25 min
   * - signoff-top, ``--record``
     - SIGNOFF PASS, 29 checks (record written)
     - 50 min
   * - flat-timing
     - pass against +15 ps setup and +5 ps hold, and the bad case and the
       slow tile view refused
     - 3 min
   * - check-targets
     - all 16 targets met, and the bad case refused
     - under 1 min
   * - reset-outputs
     - pass (536.5, 627.3 and 1,394.1 ps against 700, 700 and 1,500), and
       the 100 ps bounds refused
     - under 1 min
   * - scan-shift-tile, scan-shift-top
     - pass (tile 9,166 bits, top 82,742 bits with pwr_req 1 in all 4,533
       samples), and a broken chain and the pwr_req fault refused
     - under 1 min each
   * - bist-netlist
     - pass, and the read fault refused
     - 1 min
   * - test
     - pass, with all five bench cases refused
     - 1 min

.. code-block:: text

   SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nlm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-all: pass

Two earlier attempts did not finish. The first failed the tile's bench and
gatesim runs, all on register 0 (``reads 4e4c4d02, expected 4e4c4d01``):
the tile is tested inside the top by the top's bench, and its design
description still named ``tb/`` as locked. The second failed the tile's
mutant draw at 25 of 30 (mutant 20 above). A sign-off of the top alone
with ``--only lock,design,bench,coverage,mutants`` before them failed its
design check on 15 bench runs (at most 12), which folding the new tests
into existing runs mended.

Run signoff-clean-8
-------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 14"`` on a fresh clone
of 1da9da7, with an empty ``build/`` linked to a new folder under
``/var/cache``, the shared lock beside the clone and an empty HOME, from
20:38:29 to 21:56:17 UTC on 2026-12-25 (1 h 18 min), with nothing else
running. It is release 1.4's run with the release bars. Both levels' routed
DEFs came out equal byte for byte to those of top-rec-5, and every figure
of the table above and of the targets is unchanged.

.. list-table::
   :header-rows: 1

   * - part
     - result
     - time
   * - flow-tile, flow-top (from an empty build)
     - pass, and the tile's planted line-end pad refused
     - 1 and 2 min
   * - signoff-tile, release bars
     - SIGNOFF PASS, 29 checks; the record check matched all 16 figures
     - 21 min
   * - signoff-top, release bars
     - SIGNOFF PASS, 30 checks; the record check matched all 17 figures
     - 49 min
   * - flat-timing
     - pass, every mode at both corners against +15 ps setup and +5 ps hold
       (+25.3 ps setup at SS in capture, +7.1 ps hold at FF), and the bad
       case and the slow tile view refused
     - 2 min
   * - check-targets
     - all 16 targets met, and the bad case refused
     - under 1 min
   * - reset-outputs
     - pass (536.5, 627.3 and 1,394.1 ps against 700, 700 and 1,500), and
       the 100 ps bounds refused
     - under 1 min
   * - scan-shift-tile, scan-shift-top
     - pass (tile 9,166 bits, top 82,742 bits with pwr_req 1 in all 4,533
       samples), and a broken chain and the pwr_req fault refused
     - under 1 min each
   * - bist-netlist
     - pass, and the read fault refused
     - 1 min
   * - test
     - pass, with all five bench cases refused
     - 1 min

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nlm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-all: pass

The mutant draws gave the record run's counts: tile 26 of 30 and 17 of 20,
top 28 of 30 and 16 of 20.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-clean-7)
     - release 1.4 (top-rec-5)
   * - top setup at SS, func, bypass, capture; shift
     - +62.7, +62.7, +62.7 ps; +5,083.4 ps
     - +60.4, +60.4, +60.4 ps; +5,215.6 ps
   * - top setup at TT and FF, func
     - +212.1 ps, +293.3 ps
     - +235.1 ps, +290.9 ps
   * - top hold at SS, TT, FF, every mode
     - +21.7, +11.8, +6.2 ps
     - +15.5, +10.1, +6.8 ps
   * - flat timing, setup at SS (func, capture); hold at FF and SS
     - +61.7, +25.3 ps; +7.3 ps, +22.6 ps
     - +57.5, +25.3 ps; +7.1 ps, +15.9 ps
   * - top power over the window (own logic)
     - 247.06 mW (15.82)
     - 247.15 mW (15.92)
   * - top drop over the window, VDD / VDD_NLM / VSS
     - 0.99% / 1.35% / 1.57%
     - 0.90% / 1.35% / 1.57%
   * - top synthesized cells, registers
     - 14,344, 4,167
     - 14,406, 4,172
   * - top placed cells, cell area, utilization
     - 21,355, 2,938.3 um2, 83.0%
     - 21,165, 2,931.3 um2, 83.0%
   * - SLVT share, top / die
     - 0.9% / 4.1%
     - 2.0% / 4.1%
   * - top clock skew; port registers within, clk_core at SS
     - 30.6 ps; 13.2 ps
     - 42.1 ps; 19.6 ps
   * - tile minus top register clocks, SS / FF
     - -4.8 to +11.0 ps / +7.1 to +21.5 ps
     - -17.3 to -2.1 ps / -9.2 to +15.0 ps
   * - top scan chains; scan shift
     - 733 to 734, 1,028, 164 flops; 82,745 bits
     - 734, 1,028, 164 flops; 82,742 bits
   * - mutant draws, all / control
     - tile 26 of 30 / 17 of 20, top 28 of 30 / 16 of 20
     - the same, with the same survivors
   * - coverage of the top, lines / branches
     - 98.72% / 98.69%
     - 98.73% / 98.71%
   * - bench runs, time in all
     - 12, 39.6 s
     - 12, 75.0 s

Hand-off views
--------------

``make handoff HANDOFF_RUN=signoff-clean-8`` in the clone, right after
that run, built every view of both levels and read each one back; the
MANIFEST names the run, commit 1da9da7 with a clean tree, and both PASS
reports with the release bars, each layout the same file that sign-off
read. ``make handoff-case`` refused all four bad views. These are release
1.4's views.

Before it, ``make handoff HANDOFF_RUN=top-rec-5`` on the record run's
build, at 19:13 UTC, built every view of both levels and read each one
back; the MANIFEST names the run, commit 27054b2 with a clean tree (the design inputs of
7eacf15, see above), and both PASS reports without the release bars, each
layout the same file that sign-off read. ``make handoff-case`` refused all
four bad views (truncated, unpowered and outside abstracts, a SPEF with a
net missing).

CI
--

CI now runs the tile's lock, design, bench, coverage and mutants in the
background beside the top's. With a third of the cores each, ci-7
(2512087) passed in 22 min 38 s, over the 20-minute aim: the foreground
steps ended after 9 min 42 s and the tile's run after its 681 s draw, but
the top's draw took 1,347 s, since its bench runs now take 75 s in all.
With seven fifteenths of the cores for the top's draw, four for the tile's
and four for the foreground, ci-8 (534102d) passed in 17 min 13 s, the
tile's run ending last (draws of 1,027 s for the top and 808 s for the
tile).

What was not run or stays open
------------------------------

* ``ID`` reads 0x4E4C4D02 as in release 1.3, so software cannot tell the two
  apart by it.
* The power handshake's exception for a late ``pwr_ack`` (the interface
  page, Power handshake): no test drives that window.
* The two resets together, and their order at power-on (the interface
  page, Resets): ``status_reset`` asserts ``rst_core_n`` only after
  ``rst_cfg_n`` has ended, and the four-state reset bench asserts both
  together; no test reads the sticky bits with ``rst_core_n`` asserted
  before ``rst_cfg_n`` ends.
* ``status_reset`` does not check ``DISCARD`` for a core reset in the very
  cycle that took the beat, which clears the beat before it is classified.
* The sign-off bench's runs now take 75 s in all, over the 40 s that
  sign-off advises for gatesim and mutants; both passed.
* ``signoff/pending`` keeps the three rows of release 1.2, with this
  release's skew between the levels (within 30 ps) and its mutant draws.
* Crosstalk is checked by nothing; the margins that stand against it are
  those of the table above.
