Ranomafana-NLM plan
===================

Ranomafana-NLM denoises the timing histograms of a stacked SPAD depth sensor
on the sensor's logic die. Every pixel's histogram is replaced by the
weighted mean of the eight histograms in its 7x7 neighbourhood whose 3x3
signature patches are closest to its own. The design is an ASAP7 block at
1.0 GHz: a top level, ``nlm_top``, and eight copies of one hardened tile,
``nlm_tile``. The tiles are on the switched rail VDD_NLM. The top is on the
always-on VDD. The ports, registers and transfer rules are in the interface
page.

Function
--------

This section is the reference for the model and the testbench. Every rule
that decides an output bit is here.

Frames and histograms
~~~~~~~~~~~~~~~~~~~~~

A frame has ``R`` rows of 320 columns, where ``R`` is ``FRAME_ROWS`` as
sampled at the frame's ``hist_sof``, or fewer when the frame ends early. A
pixel's histogram ``H[y][x]`` has 32 bins ``H[y][x][b]`` of 8 bits. Only
complete rows count: ``L`` below is the last complete row of the frame, and
rows 0 to ``L`` are the image.

Signature
~~~~~~~~~

Group ``g`` (0 to 7) is bins ``4g`` to ``4g+3``. Its sum ``s`` (0 to 1020) is
coded in 3 bits:

.. list-table::
   :header-rows: 1

   * - ``s``
     - code
   * - 0 to 3
     - 0
   * - 4 to 7
     - 1
   * - 8 to 15
     - 2
   * - 16 to 31
     - 3
   * - 32 to 63
     - 4
   * - 64 to 127
     - 5
   * - 128 to 255
     - 6
   * - 256 and above
     - 7

The signature ``S[y][x]`` is 24 bits, with the code of group ``g`` in bits
``3g+2:3g``.

Patch samples outside the image take the nearest pixel inside it:
``Sc[y][x] = S[clamp(y, 0, L)][clamp(x, 0, 319)]``.

Distance
~~~~~~~~

The candidates of pixel ``(y, x)`` are the 49 offsets ``(dy, dx)`` with
``dy`` and ``dx`` from -3 to 3. A candidate is valid if ``y+dy`` lies in 0 to
``L`` and ``x+dx`` in 0 to 319. Its distance is

``d = sum over py, px in -1..1 and g in 0..7 of |c_g(Sc[y+py][x+px]) - c_g(Sc[y+dy+py][x+dx+px])|``

where ``c_g`` is the code of group ``g``. ``d`` lies in 0 to 504 and is held in
9 bits. The centre, ``(0, 0)``, always has ``d = 0``.

Selection
~~~~~~~~~

Each candidate has a fixed rank that orders ties. Ranks follow
``dy*dy + dx*dx`` upwards, then ``dy`` upwards, then ``dx`` upwards, so the
centre has rank 0, ``(-1, 0)`` rank 1, ``(0, -1)`` rank 2, ``(0, 1)`` rank 3
and ``(1, 0)`` rank 4. Valid candidates are ordered by ``(d, rank)`` and the
first eight are selected. When fewer than eight candidates are valid (a frame
of one or two rows), all valid candidates are selected.

Because the centre has ``d = 0`` and rank 0, it is always selected, and a flat
region keeps the pixel's own histogram with the highest weight.

Weights
~~~~~~~

``w = TABLE[min(d >> FILTER_SHIFT, 15)]`` with this table:

.. list-table::
   :header-rows: 1

   * - index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - ``TABLE``
     - 255
     - 208
     - 170
     - 139
     - 113
     - 92
     - 75
     - 61
     - 50
     - 41
     - 33
     - 27
     - 22
     - 18
     - 15
     - 12

``FILTER_SHIFT`` is the value sampled at the frame's ``hist_sof``. The sum of
the selected weights, ``W``, lies between 255 and 2,040.

Output
~~~~~~

For each bin ``b``, with the selected candidates ``i``:

``A[b] = sum of w_i * H[y+dy_i][x+dx_i][b]``

``out[b] = floor((A[b] + floor(W / 2)) / W)``

``A[b]`` fits in 19 bits and ``out[b]`` in 8 bits. The division is exact: the
hardware's reciprocal must give this result for every ``A`` and ``W`` in
range.

Raw frames
~~~~~~~~~~

In a raw frame every histogram that was accepted in full is sent unchanged,
with ``out_raw`` set and its row and column.

Architecture
------------

Top pipeline
~~~~~~~~~~~~

All of it runs on ``clk_core`` but the pass-through and the register port.

1. Input stage. It registers each beat and keeps the beat, column and row
   counts and the framing rules of the interface page.
2. Signature unit. It adds the bins of each group as the beats pass and codes
   the sums. The signature goes with the histogram's fourth beat.
3. Dealer. Tile ``t`` owns columns ``40t`` to ``40t+39`` and also receives
   the four columns on each side that exist: 44 columns for tiles 0 and 7 and
   48 for the others. One broadcast bus carries each beat with a per-tile
   valid, so a column shared by two tiles costs no extra cycle. The bus is
   registered at the spine centre and again in each tile. The markers
   ``in_sof``, ``in_row_done`` and ``in_frame_done`` ride on the same bus
   beside the beats, so they cost no cycles either.
4. Output arbiter. Each tile's result register drives a clamp and then an
   8:1 round-robin multiplexer that grants one whole histogram at a time, to
   the ``out_`` register in one cycle. A new grant starts in the cycle after
   the previous histogram's last beat, so the output bus loses no cycle. A
   one-beat skid register beside ``out_`` holds the beat that a tile sends in
   the cycle after ``out_ready`` falls, and the multiplexer takes the skid
   first. In raw frames the multiplexer takes the input's beats through a
   skid buffer of at least three beats at the spine centre and grants no
   tile.
5. Pass-through on ``clk_isp``: four register stages of 257 bits at about 0,
   1/3, 2/3 and the whole die width.
6. Register file and power controller on ``cfg_clk``, BIST control on
   ``clk_core``. A core reset ends any BIST and clears ``BIST_DONE``, which
   then stays 0 until a later BIST finishes. A start refused while the tiles
   are off runs no BIST.

Tile pipeline
~~~~~~~~~~~~~

1. Ingest. A 16-beat input buffer, then two beats are joined into a 128-bit
   word and written into histogram bank ``j mod 4`` (``j`` the strip column),
   and the signature into a signature bank.
2. Signature window. The 9x9 signatures around the current pixel are held in
   registers. For each new pixel one column of nine signatures is read and
   shifted in. At a row start the other eight columns are read. The window
   holds still while a pixel is scored, and the distance units take each
   candidate's patch through a column multiplexer on the step.
3. Distance units. ``NUM_DIST_UNITS`` units each score one candidate a cycle.
   The 49 candidates take ``ceil(7 / NUM_DIST_UNITS)`` passes of seven cycles.
   The parameter can be set from 2 to 7. It is 2, the value whose synthesized
   size comes nearest the planned 26,000 cells, and the service time at 2
   units still fits the row time.
4. Selection. Each unit keeps its own best eight, and the lists are merged
   after the last candidate.
5. Weights, then fetch and accumulate: 16 reads of 128 bits, each registered
   right after the bank multiplexer, then 16 pipelined 8x8 multipliers and 32
   accumulators of 19 bits.
6. Normalize: one reciprocal of ``W`` per pixel and a shared multiplier.
   Results wait in a two-entry buffer and leave as four beats with tags.
   The first result of row ``r`` is released no earlier than 192 cycles
   after the tile starts the row, and so no earlier than 192 cycles after
   the ``in_row_done`` that completes row ``r + 4`` or the end of the frame
   (see Throughput).
7. BIST engine for the six SRAMs.

Register groups that change only on a valid or a load condition take their
clock through a clock gate that opens on that condition (about 60 gates in
the tile). Registers with a reset keep the free clock.

A pixel starts as soon as its data and the units are free. At every
``NUM_DIST_UNITS`` from 2 to 7, the steady-state service time is at most 30
cycles a pixel, so a row of 40 pixels with its window reload (about 40
cycles) takes at most 1,240 cycles, inside the 1,280 cycles of a row time.

Memories and address maps
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per tile
     - use
   * - histogram banks 0 to 3
     - ``fakeram_256x128``
     - 4
     - histograms of strip columns ``j`` with ``j mod 4 = k``
   * - signature banks 0 and 1
     - ``fakeram7_256x32``
     - 2
     - signatures in bits 23:0, split by the parity of the row count

Each tile keeps a running row count ``n`` of complete rows received. It does
not restart at a frame start, so a new frame's first rows land in the oldest
slots and frames can follow each other without a gap.

* Histogram word: bank ``j mod 4``, address ``24 * (n mod 10) + 2 * (j div 4) + h``,
  where ``h`` is 0 for bins 0 to 15 and 1 for bins 16 to 31. A bank uses 240
  of its 256 words.
* Signature word: bank ``n mod 2``, address ``48 * ((n mod 10) div 2) + j``.
  A bank uses 240 of its 256 words, and the nine signatures of one column are
  read in five cycles.

Row ``r`` of a frame can be computed once row ``r + 4`` is complete, or the
frame has ended. Computing row ``r`` reads signature rows ``r - 4`` to
``r + 4`` and histogram rows ``r - 3`` to ``r + 3``. Both rings have ten
slots. A write that would overwrite a row that a pending pixel still needs is
held, and ``in_ready`` falls:

* A histogram of row ``m`` overwrites row ``m - 10``, which rows up to
  ``m - 7`` read, so it waits until those rows are fully fetched.
* A signature of row ``m`` and strip column ``j`` overwrites row ``m - 10``,
  which the window of row ``m - 6`` reads, so it waits until that window has
  loaded column ``j``.

The output bus is full in steady state, so each tile sends one result every
32 cycles, and a row takes about 1,280 cycles from its first result. Row
``r + 6`` reaches tile 0 about 1,280 cycles after row ``r`` started. With
ten histogram slots its writes wait only for row ``r - 1``, and the
signature writes follow the window of row ``r`` column by column, so the
input does not stall. A ring of nine histogram slots stalled the input for
about 40 cycles on most rows (see the run records).

Because the output bus has no spare cycle, a tile whose result is not ready
at its round-robin turn stays a turn behind until the bus idles. The latency
from a row start to its first result is 137 cycles on most tiles, but up to
163 on tile 0, whose window reload meets its own input burst at the banks.
Every tile therefore releases the first result of a row no earlier than 192
cycles after the row start. All tiles start their rows together, 1,280
cycles apart in steady state, so each row's results land on the same turns,
with 29 cycles of margin over the worst latency seen. At more than two
distance units the release only adds latency.

Throughput
~~~~~~~~~~

At the row burst the input carries one beat a cycle: a row of 320 histograms
in 1,280 cycles. Each tile receives its 44 or 48 columns in 176 or 192 cycles
and must produce 40 results in each row time, one per 32 cycles. The eight
tiles together then fill the output bus in every cycle, so neither the
arbiter nor the result buffers may add a bubble.

At the end of a frame a tile still has four rows to compute, about 4,960
cycles, while the next frame's rows 0 to 4 arrive over 6,400 cycles. The
next frame's first row therefore never waits for the old frame.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - reaches
   * - ``clk_core``
     - 1.0 ns (10 ns in shift)
     - south pin
     - top registers, a clock gate for each tile, each tile's own tree
   * - ``clk_isp``
     - 1.25 ns (10 ns in shift)
     - west pin
     - pass-through stages, balanced tree along the spine
   * - ``cfg_clk``
     - 10 ns
     - south pin
     - register file and power controller

The three clocks are asynchronous to each other. ``clk_isp`` meets no other
clock. The crossings:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what
     - scheme
   * - ``cfg_clk``
     - ``clk_core``
     - configuration words, BIST start
     - toggle handshake, words held stable
   * - ``clk_core``
     - ``cfg_clk``
     - status events, BIST results, live status
     - toggle handshake, words held stable
   * - ``cfg_clk``
     - ``clk_core``
     - tile power commands
     - four-phase request and acknowledge, two-flop synchronizers
   * - ``pwr_ack`` pin
     - ``cfg_clk``
     - rail state
     - two-flop synchronizer
   * - reset pins
     - each domain
     - reset release
     - reset synchronizer
   * - ``rst_core_n``, ``rst_cfg_n``
     - the other domain
     - the other side is in reset
     - two-flop synchronizer

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - tiles
   * - func
     - 0
     - 0
     - 1.0, 1.25 and 10 ns
     - on
   * - bypass
     - 0
     - 0
     - as func
     - off: clamps closed, clock stopped, inputs held at 0
   * - shift
     - 1
     - 1
     - all three at 10 ns
     - on
   * - capture
     - 1
     - 0
     - as func
     - on

Test
----

Full scan with the ASAP7 mux-scan flop ``SDFH``, whose only output is QN, so
the chains invert. Scan flops have no asynchronous reset, so every functional
register resets synchronously. Only the reset synchronizers' and the
two-flop synchronizers' stages stay off the chains. Each tile has eight
chains whose inputs are ``scan_in[7:0]``, shared by all eight tiles, and whose
outputs reach ``scan_out[8t+7:8t]`` through the clamps. The top has six
chains of its own: ``scan_in[11:8]`` to ``scan_out[67:64]`` on ``clk_core``,
``scan_in[12]`` to ``scan_out[68]`` on ``clk_isp`` and ``scan_in[13]`` to
``scan_out[69]`` on ``cfg_clk``. No chain is longer than 1,300 flops, and no
chain mixes clocks or rails. Four chains a tile, as first planned, would hold
about 2,220 flops each, because the tile synthesizes to about 8,900 flops
against the 5,200 that its first estimate implied, so the tile has eight
chains of about 1,110 flops. Clock gates take ``scan_en`` or ``test_mode`` on
their test enable.

Power
-----

The UPF puts ``u_tile0`` to ``u_tile7`` in a switchable domain on VDD_NLM
and the rest of the top in the always-on domain on VDD, both at 0.7 V. ASAP7
has no isolation cell, so each tile output passes an AND2 clamp in the top
(``nlm_clamp``), placed in the spine at the tile's pins on VDD rows. The
clamp enable is a ``clk_core`` register, and ``test_mode`` forces the clamps
open so that the tiles' scan outputs pass. While the rail is off, the top
holds every tile input at 0: the clock by its gate, ``scan_in`` by AND2
gates on VDD that only ``test_mode`` opens, and the rest by registers held
clear. ``test_mode`` and ``scan_en`` reach the tiles straight from their pins,
which are 0 outside test. The power sequence is in the interface page.

The static drop limit is 3% of each rail at 1.25 times the peak load. It is
shared between the levels, since their drops add: 0.5% in the tile and 2.5%
in the top. The top takes the larger share because it carries every tile's
current sideways to the bump columns, over up to half a column pitch, while
a tile spreads its own current over its 150 um grid. Sign-off runs at the
peak workload itself, and static drop scales with current, so the tile is
held to 0.4% and the top to 2.0%.

Each SRAM's Liberty gives about 2.8 mW with a running clock. The specified
load is 4.0 mW for a 256x128 and 1.5 mW for a 256x32, so sign-off adds
1.2 mW to each 256x128 and nothing to a 256x32. This holds only while the
SRAM clock runs, so the SRAM clock pins hang on the tile's register tree
without a clock gate.

Floorplan
---------

Tile
~~~~

The tile's pins are on one edge, the spine edge, with the clock pin at its
middle. The four histogram banks stand along the far edge with their pin
edges facing the fetch, multiplier and accumulator logic. The signature banks
sit between the window and the distance units. Ingest and the result buffer
are at the pin edge.

The core size follows from the synthesized netlist at 53% starting
utilization, counting standard-cell and macro area over core area, with
each flop at its scan twin's area:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - four ``fakeram_256x128`` (16.72 x 84.0 um)
     - 5,618
   * - two ``fakeram7_256x32`` (8.36 x 42.0 um)
     - 702
   * - standard cells at 2 units, synthesized, flops as ``SDFH``
     - 6,657
   * - core at 53%
     - 24,500

With the width about the height plus 15 um, the core is 164.2 x 149.3 um and
the die 165.2 x 150.4 um.
The tile routes on M1 to M6. Its grid ends in M6 straps of VDD_NLM and VSS,
which are its supply pins: 0.544 um wide and 3.24 um apart for each net, so
that they carry the tile's current sideways to the top's M7 straps under
the bumps. The grid places no V4 via within 64 nm of a bank's side edge,
because the GDS draws no bank pins and a via pad there would face the end of
a signal wire on the pin beside it closer than the deck's 40 nm.

The routed tile (run tile-route-7, drawn by ``make BLOCK=nlm_tile
nlm_tile-route-picture`` and scaled to 800 pixels) has its pin edge at the
top of the picture, with the four histogram banks along the bottom and the
two signature banks back to back in the middle:

.. image:: images/nlm_tile.png
   :width: 500

Top
~~~

The top is about 2:1, with the tiles in two rows of four beside an
east-west spine. The north row is flipped about the x axis, so every tile's
pin edge faces the spine. Plain channels between tiles and at the die edge
are at most 12 um and hold only taps, buffers and routes.

.. code-block:: text

               north: out_ (centre)
    +--------+--------+--------+--------+
    | tile 4 | tile 5 | tile 6 | tile 7 |   flipped, pins face south
    +--------+--------+--------+--------+
    | pt_in   spine: clamps and tile registers at each tile,   pt_out |
    | west    arbiter, out_ and input stage at the centre,      east  |
    |         pass-through stages at 0, 1/3, 2/3 and 1                |
    +--------+--------+--------+--------+
    | tile 0 | tile 1 | tile 2 | tile 3 |   pins face north
    +--------+--------+--------+--------+
        south: hist_, cfg_, pwr_, scan_ (centre)

With tiles of 165.2 x 150.4 um, four across with channels of 5 to 8 um give
a die 694.1 um wide, and two rows with the spine and two edge channels give
351.3 um, an aspect of 1.98. Over the tiles the top routes on M7 alone. The top's M6
and M7 straps carry VDD in the spine, and its M7 straps carry VDD_NLM and
VSS over the tiles, joined to each tile's M6 pins. Every M6 and M7 strap
is 0.544 um, the widest that the layers allow. M7 repeats VDD_NLM, VSS and
VDD every 2.7 um; VDD stops at the tiles, which leaves M7 tracks for the
routes that cross a tile, and VDD_NLM and VSS stop at the channels between
tiles and their mouths in the spine, which carry the routes from the south
and north ports. The bumps are a 50 um
array whose sites are VDD, VDD_NLM or VSS: VDD_NLM and VSS over the tile
rows, VDD and VSS over the spine.

Nothing of the top may reach past its outline, so that the block can abut
its neighbours or sit on a placement grid. The rows therefore stop one row
(0.27 um) inside the south and north edges, because a row on the edge puts
half of its 18 nm rail, and the rails of its cells, past the die. The grid
script trims any supply shape that still crosses the edge and stops on a
via that does.

Budgets
-------

The specification estimated the tile at about 26,000 cells and the top's own
logic at about 16,000, about 224,000 placed cells in all. Synthesis at 2
distance units, the smallest value that the specification accepts, gives
42,210 for the tile, because the logic outside the distance units takes
about 36,000 cells where the estimate allowed 18,000 (see the run record
Tile size against NUM_DIST_UNITS). The budget below follows the synthesized and routed design, and the
README keeps the estimate beside it. Nothing was added or removed to move the
count.

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - tile cells
     - 42,210 synthesized at 2 units, 46,318 placed and routed without taps
       and fill (run tile-route-7)
   * - top's own cells
     - 14,368 synthesized, 22,380 placed and routed without taps and fill
       (run top-route-6)
   * - whole die
     - 352,048 synthesized, 392,924 placed and routed without taps and fill
   * - 48 SRAMs
     - 32 ``fakeram_256x128`` and 16 ``fakeram7_256x32``
   * - clamp and arbiter path
     - one ``clk_core`` cycle from a tile's result register to ``out_``
   * - pass-through latency
     - four ``clk_isp`` cycles (the limit is five)
   * - placed slack before routing
     - within 5% of the period at SS
   * - threshold voltage
     - SLVT at most 32% of cells, LVT free

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile is timed alone with port delays that leave the top its share of each
path. A tile input comes from a top register at the spine, through the wire
to the tile's pin, so the top needs its clock-to-output and the wire. A tile
output goes through the clamp and the 8:1 multiplexer to the ``out_``
register in one cycle, so the tile must deliver it early. The constraints of
the tile give the figures and their derivation.

Verification
------------

The reference model (``model/``) computes every output histogram of a frame
from the rules of the Function section. The self-checking testbench
(``tb/``) drives the top's ports and checks every output beat against the
model. Its runs are listed in ``designs/nlm_top.json``, and the design review
table names the run that covers each case. The workload run keeps every tile
busy at back-to-back row bursts, toggles every pass-through bit in every
cycle, and prints the two throughput figures that sign-off holds to their
goals.

RTL freeze
----------

The RTL is frozen at commit 99304fc (2026-12-23), the last change that the
first sign-off runs called for (the reset select and status registers ahead
of the crossings). From then on an RTL change needs a reason from a sign-off
report, a review or a failing test, and the run record in ``runs/`` that gives
it. The outlines of the frozen netlists at 53% starting utilization and about
2:1 are those of the Floorplan section: tile die 165.2 x 150.4 um (core
164.2 x 149.3 um), top die 694.1 x 351.3 um, whose rows fill the die.
