Clock gates on the top's register groups
========================================

Sign-off put the top's own logic at 17.7 mW over the workload, most of it in
register clock pins, at about 1.0 uW for each flop that its clock reaches in
a cycle. The 1,984 flops of the spine buffer were clocked in every cycle
behind a data enable, although each entry changes about once in 16 beats of
a row burst. Run ``top-gates-1`` puts the top's wide register groups behind
clock gates (``nlm_clock_gate``) that open only in the cycles that can change
them, at RTL commit 96b38a8.

Gates
-----

Every gate also opens on ``test_mode | scan_en``.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - enable
   * - spine buffer entry ``i`` (16 gates)
     - 16 x 124
     - ``entry_write`` with ``write_base`` at ``i``
   * - dealer write pointers
     - 10
     - reset, ``halt`` or ``entry_write``
   * - dealer read pointers
     - 21
     - reset, ``halt`` or ``head_load``
   * - dealer head
     - 124
     - ``head_load``
   * - dealer bus fields (``bus_data``, ``bus_last``, ``bus_sig``,
       ``bus_filter_shift``, ``bus_frame``)
     - 93
     - ``!tiles_on`` or ``tile_pop``
   * - input port beat
     - 65
     - ``hist_valid`` and ``hist_ready``
   * - signature sums, entry beat and tags
     - 109
     - ``in_valid``
   * - input frame state
     - 42
     - reset, ``halt`` or ``in_valid``
   * - collected signature codes
     - 18
     - ``entry_beat``
   * - arbiter ``out_`` fields
     - 84
     - reset, or ``out_free`` with the skid or a source sending
   * - arbiter skid
     - 84
     - skid empty and a source sending
   * - arbiter fill tags
     - 19
     - ``in_valid``
   * - arbiter result count
     - 16
     - reset, ``halt``, ``row_sent`` or ``result_sent``
   * - BIST fail bits
     - 48
     - state ``BIST_RUN`` and ``tiles_done``
   * - status word (``clk_core``)
     - 52
     - a send starts
   * - fail copy (``cfg_clk``)
     - 48
     - reset, or a delivered result
   * - core configuration
     - 13
     - reset, register port in reset, or the word strobe

The bus fields drive tile inputs and clear only on a clock edge, so their
gate stays open while ``tiles_on`` is low. The four-state case
``bus_gate_rail`` drops that term and fails on ``tile_inputs`` at the
power-down, where every tile still sees the last beat:

.. code-block:: text

   24196.0 ns: rail off, tile outputs, 323 registers and 18 memories a tile unknown
   ERROR [tile_inputs] 24196.000 ns: tile 0 inputs are 2c0100086a0f1603cd29b985000 while the rail is off
   check tile_inputs: 79352 errors

While ``out_valid`` is low, ``out_data`` and its tags now hold the last beat
instead of following the idle sources, which were 0.

Results
-------

Clock pulses of each gate were counted in the workload run on the RTL, over
the steady window (21,158 to 23,716 ns, 2,558 cycles) and over the whole run
(38,182 cycles). The input runs at the row burst through the whole window,
so there only the spine buffer, the BIST fail bits, the status word, the
configuration and the result count save. Savings are in flop clock events a
cycle, about 1 uW each.

.. list-table::
   :header-rows: 1

   * - group
     - saved, window
     - saved, whole run
   * - spine buffer
     - 1,860
     - 1,884
   * - dealer pointers, head and bus fields
     - 0
     - 47
   * - input stage
     - 0
     - 46
   * - arbiter
     - 12
     - 49
   * - BIST, status crossing, configuration
     - 118
     - 118
   * - total
     - 1,990 (about 2.0 mW)
     - 2,144

The 40 gates' own clock pins are clocked in every cycle, which takes back
roughly 40 of these events.

Synthesis of the top at the slow corner, with the tile's abstract views of
release 1.0 (the tile RTL is unchanged):

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - clock gates
     - cell area (um2)
     - estimated spare at 1,000 ps
   * - 7bed32f (before)
     - 14,368
     - 4,166
     - 8
     - 2,086.2
     - 7 ps
   * - 96b38a8 (after)
     - 9,777
     - 4,166
     - 40
     - 1,715.7
     - 35 ps

The tile synthesizes as before, to 42,210 cells and 6,009.3 um2. The window
printed by ``make power-window`` is still 21,158 to 23,716 ns, and the
workload figures stay at 32.000 tile cycles and 4.000 burst cycles a
histogram.

Gates in the layout
-------------------

Two layouts were tried, and release 1.1 keeps none of the top's gates.

1. All 40 gates (commit c0e4f6d). The other 24 gates save nothing in the
   steady window, where the input runs at the row burst in every cycle;
   their savings lie in start-up, drain and idle cycles, which do not count
   towards the power targets. Their trees crowded the clock root at the
   south mouth of the spine: the first global route overflowed by 10 tracks
   there and detailed routing left 677 faults. Commit 36cf3bf took those 24
   gates and the four-state case ``bus_gate_rail`` back out.
2. The 16 spine buffer entry gates alone (runs top-gates-2 and
   top-gates-3). Each enable is ``entry_write && write_base == i``, with
   ``test_mode | scan_en`` on the test enable; the store has no reset and
   BIST does not write it. The 16 entries each spread over the same 80 by
   30 um of the spine, bit by bit, so 16 gated trees overlapped there, next
   to the mouth of the centre channel. In top-gates-2 (with the tile views of commit
   7d9aa12) the first route fitted, but the repaired layout missed setup by
   55.5 ps at the slow corner on the histogram inputs, whose detailed routes
   ran up to twice the global route's length. With the tile's final views
   the same RTL overflowed by 45 tracks at the mouth in the first route. In top-gates-3 the gates were
   moved to the middle of their registers before the trees were built: the
   first route overflowed by 1 track, routing ended clean after one round
   on its last marker, with setup +64.1 ps and hold +7.8 ps, but four slews
   were over the limit, and the ECO's rerouted repair left 17 router faults
   in the centre channel that three rounds did not clear.

Release 1.1 therefore has the top RTL of release 1.0, and no top register
that drives a tile input is behind a new gate. The check that every tile
input is 0 while ``VDD_NLM`` is off is the four-state bypass test
(``tile_inputs`` in ``tests/fourstate``), as in release 1.0. The top's own
logic over the steady window falls from 18.101 to 16.870 mW (run
top-rtl10-1) through the layout alone, with 1,700 hold buffers in place of
2,835 and 5,673 repeaters in place of 6,128. Its flow differs from release
1.0's in the scan chain order (commit 805e7ee) and in the tile's views; which
of them took the hold buffers down was not isolated. That misses the 10% target; the
gating of the spine buffer, which the record counts at about 1.9 mW, is the
step that would meet it, once its trees no longer overlap the channel's
mouth.

Not checked
-----------

Sign-off power of top-gates-3 was not run, since its ECO did not finish
clean. Equivalence and the mutant draw were not run on the gated RTL.
