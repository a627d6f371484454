Power at release 1.0
====================

Sign-off's power figure averages the whole ``test=workload`` run: three
frames of 8 rows with reset, set-up, the power-up handshake, the fill before
the first row can be scored and the drain at the end. In an 8-row frame 6 of
the 8 rows lie within three rows of a frame edge, where candidates are
masked. This record measures release 1.0 (commit 27cafac) over that whole run
and over the steady window of the middle frame, which is the specification's
peak load: sustained denoising, one histogram every four cycles at the row
burst and the pass-through toggling in every cycle.

The steady window
-----------------

``make power-window`` runs the workload on the RTL with a probe
(``scripts/power_window/probe.sv``) bound into the top. The probe prints, for
every tile, the cycles in which each row of each frame is scored, and the
cycles in which the input port takes beats. ``scripts/power_window/window.py``
then picks the window:

- the scored rows are rows 3 and 4 of frame 1, the only rows of an 8-row
  frame whose 7x7 window lies inside the frame;
- over the same cycles the input takes rows 0 and 1 of frame 2 at the row
  burst, one histogram every four cycles, and the pass-through carries ISP
  data in every cycle;
- from the release of row 3's first pixel to row 4's last result is
  21,158 to 23,716 ns (2,558 cycles of ``clk_core``); the latency from a
  pixel's release to its result is 210 ns.

The script fails when the probe's log is missing, has an unparsed line or
does not show both rows in all eight tiles; a log with row 4 cut was seen to
fail. Both sign-off configurations set ``[power] from_ns = 21158`` and
``to_ns = 23716``, so that power and static drop are judged over that window.

Runs
----

Each run is sign-off's power and ir checks alone (``--only power,ir``, each
with its own ``--out``) on the layouts of release 1.0, built from a clone of
27cafac. The window runs add the ``[power]`` window to the configurations. A
top run counts each tile at the power of the tile's own whole sign-off run;
a ``--only`` tile report is not read, so the top's window run was given the
tile's window figure as ``macro_mw = { nlm_tile = 34.078 }``.

.. list-table::
   :header-rows: 1

   * - run
     - span
     - tile power (logic)
     - tile drop VDD_NLM / VSS
     - top power (own logic)
     - top drop VDD / VDD_NLM / VSS
   * - power-1-0-whole
     - whole run, 0 to 38,182 ns
     - 32.135 mW (10.603)
     - 0.326% / 0.329%
     - 274.78 mW (17.699)
     - 1.403% / 1.505% / 1.741%
   * - power-1-0-window
     - 21,158 to 23,716 ns
     - 34.078 mW (12.258)
     - 0.332% / 0.335%
     - 290.72 mW (18.101)
     - 1.411% / 1.596% / 1.846%

Logic power is the power of every cell but the SRAMs, the tiles, fill and
taps. The die's logic is 8 x 12.258 + 18.101 = 116.2 mW in the window and
8 x 10.603 + 17.699 = 102.5 mW over the whole run. The drop stays under the
locked bars (0.4% for the tile, 2.0% for the top) in the window too, so
release 1.0 meets them at peak load.

Window by kind
--------------

From sign-off's ``power/instances.tsv`` of the window runs, grouped by
``scripts/power_window/breakdown.py``; registers count their clock pins and
internal power.

.. list-table::
   :header-rows: 1

   * - kind
     - tile cells
     - tile mW
     - top cells
     - top mW
   * - registers
     - 8,890
     - 6.250
     - 4,166
     - 5.997
   * - clock tree
     - 289
     - 2.274
     - 268
     - 2.345
   * - clock gates
     - 24
     - 0.043
     - 8
     - 0.057
   * - repeaters
     - 2,032
     - 0.628
     - 6,128
     - 6.142
   * - hold buffers
     - 1,822
     - 0.124
     - 2,835
     - 1.069
   * - port buffers
     - 110
     - 0.015
     - 57
     - 0.018
   * - logic
     - 33,151
     - 2.925
     - 10,165
     - 2.474
   * - total (logic power)
     -
     - 12.258
     -
     - 18.101

Leakage is small: 0.29 mW of the tile's logic (0.16 mW of it in 2,387 SLVT
cells) and 0.19 mW of the top's.

Registers by unit, window
-------------------------

``clocked`` is clock-pin pulses per ``clk_core`` cycle, averaged over a
unit's flops; ``Q toggles`` is output transitions per cycle.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - flops
     - mW
     - clocked
     - Q toggles
   * - tile
     - ``u_window``
     - 2,607
     - 2.700
     - 0.763
     - 0.223
   * - tile
     - ``g_unit`` (distance units)
     - 553
     - 0.716
     - 1.000
     - 0.228
   * - tile
     - ``u_accumulate``
     - 1,009
     - 0.705
     - 0.548
     - 0.090
   * - tile
     - ``u_normalize``
     - 1,010
     - 0.498
     - 0.370
     - 0.059
   * - tile
     - ``u_ingest``
     - 1,827
     - 0.367
     - 0.201
     - 0.005
   * - tile
     - ``u_control``
     - 293
     - 0.281
     - 1.000
     - 0.000
   * - tile
     - ``u_select``
     - 484
     - 0.272
     - 0.550
     - 0.027
   * - tile
     - ``u_fetch``
     - 277
     - 0.264
     - 1.000
     - 0.016
   * - tile
     - ``u_result``
     - 640
     - 0.228
     - 0.378
     - 0.010
   * - tile
     - other (top level, ``u_reciprocal``, ``u_bist``)
     - 190
     - 0.217
     - 1.000
     - 0 to 0.19
   * - top
     - ``u_passthrough``
     - 1,028
     - 2.807
     - 0.800
     - 0.800
   * - top
     - ``u_dealer``
     - 2,254
     - 2.345
     - 1.000
     - 0.035
   * - top
     - ``u_arbiter``
     - 241
     - 0.315
     - 1.000
     - 0.194
   * - top
     - ``u_input``
     - 249
     - 0.301
     - 1.000
     - 0.172
   * - top
     - the rest (synchronizers, BIST, power, registers)
     - 394
     - 0.23
     - 0.1 to 1.0
     - 0.000

What the registers see:

- The signature window rotates on every candidate step: 76% of its 2,607
  flops are clocked in each cycle, while their outputs change in 22% of
  cycles. It is the tile's largest single item.
- The distance units, control and fetch are clocked in every cycle.
- The top's spine buffer (``u_dealer``, 1,984 of its flops in 16 entries) is
  clocked in every cycle behind a data enable, while an entry changes about
  once in 16 beats (Q toggles 0.035).
- The pass-through toggles in every clocked cycle (0.8 of ``clk_core``,
  since ``clk_isp`` runs at 800 MHz) and does its work; it is left as is.

The top's repeaters (6.1 mW) and hold buffers (1.1 mW) are mostly on the
spine's buses and the pass-through: 1,777 hold buffers stand on the
pass-through's first stage inputs, which the port budget times with a
minimum input delay of 0 against the mean clock arrival, and 517 on the
spine buffer's scan inputs.

Inner tiles against the edge tile
---------------------------------

The tile is signed off as ``u_tile0``'s column range, an edge tile. ``make
power-window-tiles`` dumps every tile register's toggles over the window on
the RTL and ``scripts/power_window/tile_activity.py`` compares them: an inner
tile, ``u_tile3``, toggles 1.015 times as often as ``u_tile0``, since its
candidates are masked less at the frame's side edges. Applied to the whole of
the tile's logic power, that is at most 0.18 mW more per inner tile, so the
top's figure, which counts every tile at the tile run's power, is low by at
most 6 x 0.18 = 1.1 mW, 0.4% of the die's 290.7 mW. The SRAMs' power is a
fixed estimate and does not change with the tile's position.

Cells that each stage adds
--------------------------

Counted by ``scripts/power_window/stage_cells.py`` from each stage's DEF of
release 1.0 (macros included, fill and taps left out). Repair also removes
cells (the count in brackets).

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - cells
     - added by kind (removed)
   * - tile
     - floorplan (synthesized netlist)
     - 42,216
     -
   * - tile
     - placement
     - 44,191
     - repeaters 1,998, port buffers 110 (133)
   * - tile
     - clock tree and its repair
     - 45,308
     - clock tree 289, repeaters 466, hold buffers 815, other buffers 23,
       logic 223 (699)
   * - tile
     - routing and its repair
     - 46,324
     - repeaters 33, hold buffers 1,007 (24)
   * - tile
     - ECO
     - 46,324
     - none
   * - top
     - floorplan (synthesized netlist)
     - 14,376
     -
   * - top
     - placement
     - 21,143
     - repeaters 6,756, hold buffers 16, logic 19 (24)
   * - top
     - clock tree and its repair
     - 22,245
     - clock tree 268, repeaters 636, hold buffers 1,550, port buffers 57,
       other buffers 22 (1,431)
   * - top
     - global route and its repair
     - 23,630
     - repeaters 120, hold buffers 1,265
   * - top
     - ECO
     - 23,635
     - repeaters 1, hold buffers 4

The six SRAMs and the eight tiles are in these counts, so the tile's 42,210
synthesized cells and the top's 14,368 read 42,216 and 14,376 here.

Not run
-------

No glitch power: sign-off's activity comes from a run without cell delays.
The inner-tile figure rests on RTL toggles, not on a power run of an inner
tile.
