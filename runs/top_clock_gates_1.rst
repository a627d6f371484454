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

Not checked
-----------

The layout, sign-off power, equivalence and the top's mutant draw were not
run on this RTL. The mutant draw may now find survivors in gate enables,
since an enable that opens too often changes power and not function.
