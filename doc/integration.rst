Ranomafana-NLM integration
==========================

``nlm_top`` is a hardened ASAP7 block that denoises the timing histograms of
the stacked SPAD sensor at 1.0 GHz. It holds eight copies of the hardened
tile ``nlm_tile``, each with six SRAMs, on the switched rail VDD_NLM. The
rest of the top, with the pass-through, the register port and the power
controller, is on the always-on VDD. You place and connect the block from its
hand-off views. The ports, registers and transfer rules are in the interface
page, and the function and floorplan are in the plan.

.. image:: images/nlm_top.png
   :width: 600

Outline
-------

Top
~~~

The top is a block of 694.116 x 351.270 um. Its rows stop 0.27 um inside the
south and north edges, so that no rail reaches past the die.
It is drawn in its own orientation (R0) with the origin at the lower left
corner, and every coordinate on this page is in that frame. The tiles stand
in two rows of four beside an east-west spine, which runs from y = 155.52 to
195.75 um. The south row is placed as drawn (N), and the north row is flipped
about the x axis (FS), so that every tile's pin edge faces the spine.

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
   * - ``u_tile0`` to ``u_tile3``
     - x = 7.344, 178.848, 350.352 and 521.856, y = 5.130
     - N
   * - ``u_tile4`` to ``u_tile7``
     - x = 7.344, 178.848, 350.352 and 521.856, y = 195.750
     - FS

The channels between tiles are 6.264 um wide, and the tiles stand 7.344 um
from the west edge, 7.020 um from the east edge and 5.130 um from the south
and north edges. The top routes on M2 to M7 and crosses the tiles on M7 only.
Its abstract obstructs M1 to M7 over the whole outline, so the layers above
M7 are free for your routes and for the connections from the bumps down to
the top's M7 supply straps. Every shape of the GDS and every pin and
obstruction of the abstract lies inside the outline, so you can abut the
block on any edge. The hand-off checks fail on any shape past it.

The 836 signal pins sit on the four edges:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pin centres
     - layers
   * - south
     - ``hist_``, ``cfg_``, ``pwr_req``, ``pwr_ack``, ``clk_core``,
       ``rst_core_n``, ``cfg_clk``, ``rst_cfg_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out`` (234 pins)
     - x = 287.6 to 407.0 um
     - M5, M7
   * - north
     - ``out_`` (86 pins)
     - x = 334.3 to 352.7 um
     - M5, M7
   * - west
     - ``pt_in_data``, ``pt_in_valid``, ``clk_isp``, ``rst_isp_n``
       (259 pins)
     - y = 162.8 to 191.9 um
     - M4, M6
   * - east
     - ``pt_out_data``, ``pt_out_valid`` (257 pins)
     - y = 162.8 to 191.9 um
     - M4, M6

``clk_core`` is on M5 at x = 347.244 um, the middle of the south edge, and
``clk_isp`` is on M6 at y = 177.744 um on the west edge, level with the spine.

Tile
~~~~

You receive the tile's views because the top's netlist and GDS instantiate
it. ``nlm_tile`` is a block of 165.24 x 150.39 um. All 211 signal pins are on
M5 along one edge, the north edge in the tile's own orientation
(y = 150.39 um), with ``clk_core`` at x = 82.62 um in the middle of that edge.
The tile routes on M1 to M6, and its abstract obstructs M1 to M6 over the
whole outline. Its supply pins are horizontal M6 straps across the full
width, 46 of VDD_NLM and 46 of VSS, each 0.544 um wide and 3.24 um from the
next of its net. The top's M7 straps of the same nets are joined to them.

The tile was timed alone with port budgets that leave the top its share of
each path: 0.55 ns outside the tile on every input and 0.60 ns on every
output, at SS against the mean clock arrival at its registers. Its port
registers are clocked 0.213 ns (SS), 0.160 ns (TT) and 0.131 ns (FF) after
its ``clk_core`` pin. Every tile output is a register output, and the tile
reset ``rst_n`` is synchronous, driven by a top register.

Ports
-----

Each budget is the external delay at SS with 5% OCV, counted from the mean
clock arrival at the block's port registers (see Clocks). The minimum delays
are 0 ns on every port. Every input is assumed to be driven by a
``BUFx2_ASAP7_75t_R`` and every output to drive 5 fF, in every mode, and the
outputs are held to a transition of 320 ps.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - clock
     - input (ns)
     - output (ns)
   * - histogram input
     - ``hist_data[63:0]``, ``hist_valid``, ``hist_sof`` in, ``hist_ready``
       out
     - south
     - ``clk_core``
     - 0.45
     - 0.45
   * - result output
     - ``out_data[63:0]``, ``out_valid``, ``out_last``, ``out_raw``,
       ``out_row[7:0]``, ``out_col[8:0]``, ``out_frame`` out, ``out_ready``
       in
     - north
     - ``clk_core``
     - 0.40
     - 0.40
   * - pass-through in
     - ``pt_in_data[255:0]``, ``pt_in_valid``
     - west
     - ``clk_isp``
     - 0.60
     -
   * - pass-through out
     - ``pt_out_data[255:0]``, ``pt_out_valid``
     - east
     - ``clk_isp``
     -
     - 0.60
   * - register port and rail request
     - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]`` in,
       ``cfg_ack``, ``cfg_rdata[31:0]``, ``pwr_req`` out
     - south
     - ``cfg_clk``
     - 4.5
     - 4.5
   * - rail acknowledge
     - ``pwr_ack``
     - south
     - asynchronous
     - none
     -
   * - resets
     - ``rst_core_n``, ``rst_cfg_n`` (south), ``rst_isp_n`` (west)
     - south, west
     - asynchronous, asserted in step with the domain's clock
     - none
     -
   * - test controls
     - ``test_mode``, ``scan_en``
     - south
     - static
     - none
     -
   * - scan
     - ``scan_in[13:0]`` in, ``scan_out[69:0]`` out
     - south
     - each chain's clock
     - 3.0 in shift, 0.10 otherwise
     - 3.0 in shift, 0.10 otherwise

In shift, every port has 3.0 ns in and out against its clock at 10 ns.
``pwr_ack`` reaches only a two-flop synchronizer on ``cfg_clk``, so it needs no
timing relation to any clock. A reset's release needs none either, but its
fall reaches outputs without a clock edge: ``hist_ready`` and ``out_valid``
fall within 0.7 ns of the fall of ``rst_core_n``, and ``cfg_ack``
within 1.5 ns of the fall of ``rst_cfg_n``, at SS. Assert
``rst_core_n`` in step with ``clk_core`` and ``rst_cfg_n`` in step with
``cfg_clk``, so that this delay meets your budget on these ports, or else
take the three outputs as asynchronous while a reset is asserted.

Clocks
------

The three clocks are asynchronous to each other, and you need no phase or
frequency relation between them. ``clk_isp`` meets no other clock. The
crossings between ``cfg_clk`` and ``clk_core`` pass through two-flop
synchronizers and toggle handshakes inside the block. In scan shift all three
run at 10 ns.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period (ns)
     - setup uncertainty (ps)
     - insertion SS / TT / FF (ns)
     - port registers within (ps)
   * - ``clk_core``
     - south, middle
     - 1.0
     - 30
     - 0.531 / 0.405 / 0.333
     - 20
   * - ``clk_isp``
     - west
     - 1.25
     - 37.5
     - 0.491 / 0.380 / 0.315
     - 7
   * - ``cfg_clk``
     - south
     - 10
     - 300
     - 0.269 / 0.207 / 0.171
     - 10

The hold uncertainty is 8 ps on every clock.

The insertion delay is the mean clock arrival at the top's port registers,
which is the reference of every port budget. It was measured by sign-off's
clock check of release 1.4's routed top (run signoff-clean-8), and the last column
gives the largest distance of a port register from that mean over the three
corners and every mode. ``clk_core`` reaches each tile through a clock gate
of its own in the top, and the tile's own tree follows.

No crosstalk is analysed in this block. Sign-off has no crosstalk delay or
noise analysis, the top's flow turns the layout tool's crosstalk repair
off, and from release 1.2 the top's hold repair stops at its margin. Judge
crosstalk in your own analysis against the margins of release 1.4's clean
run (signoff-clean-8), every mode included:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
   * - ``nlm_tile``
     - +70.0 ps
     - +9.8 ps
   * - ``nlm_top``, tiles by their views
     - +60.4 ps
     - +6.8 ps
   * - flat, top with the tiles' netlists
     - +25.3 ps (capture)
     - +7.1 ps

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Every other register resets synchronously,
so the domain's clock must run while its reset is low. A reset can be
asserted at any time and must stay low for at least its minimum length (the
interface page, Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_core_n``
     - 40 ns
     - Clears the input, dealer, arbiter and output, cutting short a
       histogram being sent on ``out_``, closes the clamps, stops the tile
       clock and holds the tile reset. ``hist_ready`` and ``out_valid`` are 0
       until it ends. The register port sees it within
       four ``cfg_clk`` cycles, sends the configuration again afterwards, and
       starts the tiles again if the rail is on and ``BYPASS`` is 0. The input
       discards beats until the next ``hist_sof``, and ``out_frame`` restarts
       at 0.
   * - ``rst_cfg_n``
     - 40 ns
     - Returns every register to its reset value, so ``BYPASS`` is 1 and
       ``pwr_req`` falls. The core sees it within four ``clk_core`` cycles,
       aborts the histogram being sent, closes the clamps, stops the tile
       clock and holds the tile reset. If ``pwr_ack`` is still 1 afterwards,
       the power controller waits for it to fall before anything else.
   * - ``rst_isp_n``
     - 5 ns
     - Clears the pass-through valid bits.

The minimum lengths cover the reset synchronizer, two edges of the slowest
clock that must see the reset (``cfg_clk`` for ``rst_core_n`` and
``rst_cfg_n``) and the synchronizer that tells the other domain. What the
two resets do together, and their order at power-on, are on the interface
page (Resets). After ``rst_cfg_n`` the block starts in bypass: frames are
forwarded raw, and the tile rail stays off until you write ``BYPASS`` = 0.
After any reset ``hist_ready`` stays low until the configuration has reached
the core.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - net
     - voltage
     - feeds
     - state
   * - VDD
     - 0.7 V
     - the top's own logic, the clamps and the pass-through
     - always on
   * - VDD_NLM
     - 0.7 V
     - the eight tiles and their 48 SRAMs
     - switched by the board, off in bypass
   * - VSS
     - 0 V
     - both
     -

The power intent puts ``u_tile0`` to ``u_tile7`` in domain PD_TILES on
VDD_NLM and the rest in PD_TOP on VDD, with two supply states: func (VDD and
VDD_NLM on) and bypass (VDD_NLM off). The design holds no power switch, no
isolation cell and no level shifter. ASAP7 has no isolation cell, so an AND2
clamp on VDD at each tile output stands in for one, and both rails are at the
same voltage. While VDD_NLM is off, the top holds every tile input at 0.

Bump map
~~~~~~~~

The bumps form a 50 um array of 7 rows and 13 columns, 91 sites in all. The
columns lie at x = 47.2 to 647.2 um and the rows at y = 25.635 to 325.635 um,
with row 3 (y = 175.635 um) on the middle of the spine. The column phase puts
every tile's middle within 14.3 um of a column, because the drop of a tile's
rail grows with its distance from the nearest column.

.. list-table::
   :header-rows: 1

   * - rows
     - over
     - nets
   * - 0 to 2, 4 to 6
     - the tile rows
     - VDD_NLM and VSS in a checkerboard
   * - 3
     - the spine
     - VDD on the even columns, VSS on the odd ones

This gives 7 VDD, 40 VDD_NLM and 44 VSS sites. The map is a CSV file with
one line a site (``site,x_um,y_um,net``, sites named ``R<row>C<column>``) in
the top's frame. It is generated from the floorplan, so do not edit it by
hand. The drop analysis feeds each rail at the M7 straps of its net that pass
under a bump's pad, taken as 16 um across. Connect each bump to those straps,
and note that the drop from the bump down to M7 is outside the analysis.

Static drop
~~~~~~~~~~~

The static drop limit is 3% of each rail at 1.25 times the peak load. The
drops of the two levels add, so the limit is shared as 0.5% in the tile and
2.5% in the top. The top takes the larger share because it carries every
tile's current sideways through its M7 straps to the bump columns, while a
tile spreads its own current within 150 um on its M6 grid. Sign-off analyses
the peak workload itself, and static drop scales with current, so its bars
are 0.4% in the tile and 2.0% in the top.

The peak workload is the bench's workload run, in which every tile is busy at
back-to-back row bursts and every pass-through bit toggles in every cycle, in
mode func at SS. Sign-off puts it at 274.8 mW, of which 257.1 mW is in the
eight tiles (32.14 mW each) and about 17.7 mW in the top's own logic. The 1.25 times peak
load of the limit is therefore 343.5 mW. These power figures are estimates.
The SRAMs have typical Liberty only, and 21.5 mW of each tile's 32.14 mW is
SRAM power, with 1.2 mW added to each 256x128 to reach its specified 4.0 mW
(the plan, Power). The activity comes from a run without cell delays, so
glitch power is left out.

Release 1.1 judges power and static drop over the workload's steady window
instead, 21,158 to 23,716 ns of the run, where the tiles score rows 3 and 4
of the middle frame while the next frame arrives at the row burst and every
pass-through bit toggles. This is the specification's peak load. Over that
window the release 1.1 layouts draw 248.5 mW: 231.2 mW in the eight tiles
(28.90 mW each, 7.13 mW of it logic) and 17.2 mW in the top's own logic,
against 290.7 mW for release 1.0 over the same window. Over the whole run
they draw 234.8 mW, against 274.8 mW. The static drop over the window is
0.31% in the tile and 1.42% (VDD), 1.35% (VDD_NLM) and 1.57% (VSS) in the
top. These are the figures of run signoff-clean-5 on 17e945f, and the whole
run's of runs tile-whole-1-1 and top-whole-1-1 on the same layouts. Release
1.1 changes no port, pin, budget or view format. Release 1.2 (c9f542b)
changes only the top's layout: in its clean run signoff-clean-6 the top
draws 247.0 mW over the window, 15.8 mW of it in the top's own logic, and
the static drop is 0.99% on VDD, 1.35% on VDD_NLM and 1.57% on VSS. Release
1.2 changes no port, pin, budget, constraint or view format. Release 1.4
(1da9da7) lays the top out anew: in its clean run signoff-clean-8 the top draws
247.1 mW over the window, 15.9 mW of it in the top's own logic, and the
static drop is 0.90% on VDD, 1.35% on VDD_NLM and 1.57% on VSS.

Power sequence
--------------

VDD_NLM is switched on the board, under a four-phase handshake. ``pwr_req``
rises, and the switch turns VDD_NLM on and then raises ``pwr_ack``.
``pwr_req`` falls, and the switch turns the rail off and then lowers
``pwr_ack``. When ``pwr_req`` can change is on the interface page (Power
handshake). The switch must meet these rules:

* ``pwr_ack`` rises only once VDD_NLM is within its operating range.
* VDD_NLM stays on for as long as ``pwr_req`` is 1. The design does not watch
  ``pwr_ack`` while the tiles run.
* At least 100 ns pass from the fall of ``pwr_req`` until VDD_NLM drops below
  its operating range. After ``rst_cfg_n``, ``pwr_req`` can fall a few
  ``clk_core`` cycles before the core has closed the clamps.
* A switch that answers a withdrawn request late must lower ``pwr_ack`` again
  on its own.

Power-up runs when you write ``CTRL.BYPASS`` = 0 with the rail off:

1. ``pwr_req`` rises, and the power controller counts ``cfg_clk`` cycles
   while it waits for ``pwr_ack``. ``STATUS.PWR_BUSY`` is 1. Frames keep
   flowing raw.
2. Once ``pwr_ack`` has passed its synchronizer (``STATUS.RAIL_ON``), the
   core starts the tile clock with the tile reset held, releases the reset
   after 16 ``clk_core`` cycles and opens the clamps. ``STATUS.TILES_ON``
   rises within 20 ``cfg_clk`` cycles and 40 ``clk_core`` cycles after
   ``pwr_ack`` rises.
3. The first frame that starts after that is denoised.

Power-down runs when you write ``CTRL.BYPASS`` = 1 with the tiles on:

1. The denoised frame in progress is finished. The next frame is raw. Up to 17
   of its beats are taken into the spine buffer, and the rest wait on
   ``hist_ready`` until the tiles have sent every result of the frame before.
2. The core closes the clamps, stops the tile clock and asserts the tile
   reset. ``STATUS.TILES_ON`` falls.
3. ``pwr_req`` falls, and the controller waits for ``pwr_ack`` to fall.

``PWR_TIMEOUT`` (register 4, bits 15:0) sets the wait in ``cfg_clk`` cycles.
It resets to 1,000, which is 10 us at the 10 ns ``cfg_clk``, and 0 waits for
ever. A wait times out on its (``PWR_TIMEOUT`` + 1)th ``cfg_clk`` edge if
``STATUS.RAIL_ON`` has not changed by then. If the board never answers:

.. list-table::
   :header-rows: 1

   * - wait
     - what the design does
   * - power-up, ``pwr_ack`` does not rise
     - ``pwr_req`` falls, ``CTRL.BYPASS`` returns to 1 and
       ``STATUS.PWR_TIMEOUT`` is set. The tiles were never started, and frames
       stay raw. Write ``BYPASS`` = 0 again to retry. The status bit stays set
       until you clear it.
   * - power-down, ``pwr_ack`` does not fall
     - ``STATUS.PWR_TIMEOUT`` is set and the wait goes on, with
       ``STATUS.PWR_BUSY`` at 1. The tiles are already clamped, stopped and in
       reset, so the design is safe. A power-up is taken only after
       ``pwr_ack`` has fallen.
   * - after ``rst_cfg_n`` with ``pwr_ack`` at 1
     - as for power-down
   * - any wait with ``PWR_TIMEOUT`` = 0
     - The design waits for ever. A power-up that is never answered leaves
       ``pwr_req`` at 1 and the frames raw.

A change of ``BYPASS`` while the handshake is in flight is taken once the
handshake has reached its stable state (the interface page, Requests that
meet).

Pass-through
------------

``pt_out_data`` and ``pt_out_valid`` equal ``pt_in_data`` and
``pt_in_valid`` four ``clk_isp`` cycles earlier, against a limit of five. The
bench checks this delay in every ``clk_isp`` cycle of its runs. There is no
flow control. The pass-through runs in func, bypass and capture, through
every reset but its own, whatever the state of the tiles, the core or the
register port. During ``rst_isp_n``, ``pt_out_valid`` is 0 from the first
``clk_isp`` edge of the reset, and it follows ``pt_in_valid`` again from the
sixth edge after the reset ends. ``pt_out_data`` is not reset.

Test
----

Scan
~~~~

The block has full scan with the mux-scan flop ``SDFH``, whose only output
is QN, so the data inverts at each flop along a chain. Only the stages of the
reset synchronizers and the two-flop synchronizers stay off the chains.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - shift
     - 1
     - 1
     - all three at 10 ns
   * - capture
     - 1
     - 0
     - 1.0, 1.25 and 10 ns, as in func

.. list-table::
   :header-rows: 1

   * - chains
     - inputs
     - outputs
     - clock
     - flops a chain
   * - tile ``t``, chains 0 to 7 (64 in all)
     - ``scan_in[7:0]``, shared by the eight tiles
     - ``scan_out[8t+7:8t]``
     - ``clk_core``
     - 1,111 to 1,112
   * - top, 4 chains
     - ``scan_in[11:8]``
     - ``scan_out[67:64]``
     - ``clk_core``
     - 734 (733 to 734 in releases 1.0 to 1.3)
   * - top, 1 chain
     - ``scan_in[12]``
     - ``scan_out[68]``
     - ``clk_isp``
     - 1,028
   * - top, 1 chain
     - ``scan_in[13]``
     - ``scan_out[69]``
     - ``cfg_clk``
     - 164 (163 in releases 1.0 to 1.2)

From release 1.3 the ``cfg_clk`` chain holds the ``STATUS.BAD_ADDR`` flop,
and from release 1.4 the ``clk_core`` chains hold the three flops of the
frame end and status mends. Release 1.4 lays the top out anew, so its
chain order differs from release 1.3's throughout: take it from the routed
top's ``build/nlm_top/place/scan_chains.tsv``, and release 1.3's from
``build/nlm_top_eco1/functional_eco/scan_chains.tsv`` at 40bbd3e.

No chain mixes clocks or rails. The eight tiles load the same data from the
shared inputs, and each unloads on its own outputs. The longest chain holds
1,112 flops, so a load takes 1,112 shift cycles. The tester's budget in shift
is 3.0 ns in and out on every port, against each chain's clock at 10 ns.

``test_mode`` stays at 1 for the whole test and does the following:

* It opens every clamp, so the tiles' outputs and scan outputs pass.
* It opens the AND2 gates on VDD that feed ``scan_in[7:0]`` to each tile and
  hold them at 0 outside test.
* It forces ``pwr_req`` to 1 through a gate on VDD, whatever the scan flops
  hold.
* It enables every clock gate (``scan_en`` does too), so the tile clocks run
  at once.
* It makes each reset pin drive its domain directly, past the
  synchronizers. The tile reset follows ``rst_core_n`` through a multiplexer
  of its own for each tile.

Because the clamps open and the tile clocks start as soon as ``test_mode``
rises, wait for ``pwr_ack`` to be 1 before the first shift edge. Change a
reset pin only between patterns. A shift simulation of release 1.4's routed top
with the eight routed tiles checked 82,742 bits on the 70 chains, with
``pwr_req`` at 1 in every sample (run signoff-clean-8).

BIST
~~~~

BIST runs March C- over all 256 words of every SRAM, all 48 in parallel,
while the tiles are on. To run it:

1. Check that ``STATUS.TILES_ON`` is 1. A start with the tiles off is refused
   with ``STATUS.BIST_REFUSED``, and nothing runs.
2. Write ``CTRL`` = 0x00000100. A write to ``CTRL`` also writes ``BYPASS``
   (bit 0), which must stay 0.
3. The start is an abort. ``hist_ready`` falls, the tiles give up their work,
   a histogram being sent on ``out_`` is completed with zero beats
   (``STATUS.OUT_ABORT``), and the input discards beats until the next
   ``hist_sof``.
4. ``STATUS.BIST_BUSY`` is 1 during the run. A second start while it runs
   is ignored.
5. At the end the tiles are reset for 16 cycles and ``STATUS.BIST_DONE``
   rises. In the bench this took 2.7 to 3.1 us from the write.
6. Read ``BIST_FAIL0`` and ``BIST_FAIL1``. A 1 marks a failing SRAM.

.. list-table::
   :header-rows: 1

   * - addr
     - register
     - bits
     - meaning
   * - 1
     - ``CTRL``
     - 8 ``BIST_START``
     - write 1 to start, reads 0
   * - 5
     - ``STATUS``
     - 3 ``BIST_REFUSED``
     - sticky, write 1 to clear, set when a start came while the tiles were
       off
   * - 5
     - ``STATUS``
     - 12 ``BIST_BUSY``
     - live, BIST running
   * - 5
     - ``STATUS``
     - 13 ``BIST_DONE``
     - live, the last BIST has finished, cleared by a start
   * - 6
     - ``BIST_FAIL0``
     - 31:0
     - fail bits of SRAMs 0 to 31
   * - 7
     - ``BIST_FAIL1``
     - 15:0
     - fail bits of SRAMs 32 to 47

SRAM ``6t + k`` is SRAM ``k`` of tile ``t``. ``k`` from 0 to 3 are the
histogram banks 0 to 3 (``fakeram_256x128``), and 4 and 5 are the signature
banks 0 and 1 (``fakeram7_256x32``). Live bits can lag the core by up to
four ``cfg_clk`` cycles.

Hand-off views
--------------

``make handoff`` builds the views under ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - tile, in ``build/handoff/nlm_tile/``
     - top, in ``build/handoff/nlm_top/``
   * - GDS
     - ``nlm_tile.gds``
     - ``nlm_top.gds``, with the tile's GDS merged at its eight places
   * - LEF abstract
     - ``nlm_tile.lef``
     - ``nlm_top.lef``
   * - Liberty timing models
     - ``nlm_tile_slow.lib``, ``nlm_tile_typical.lib``,
       ``nlm_tile_fast.lib`` (SS, TT, FF)
     - ``nlm_top_<mode>_<corner>.lib`` for func and bypass at slow,
       typical and fast
   * - Verilog netlist, logical
     - ``nlm_tile.v``
     - ``nlm_top.v``
   * - Verilog netlist with physical cells and supplies, for LVS
     - ``nlm_tile.pg.v``
     - ``nlm_top.pg.v``
   * - SPEF
     - ``nlm_tile_SS.spef``, ``nlm_tile_TT.spef``, ``nlm_tile_FF.spef``
     - ``nlm_top_SS.spef``, ``nlm_top_TT.spef``, ``nlm_top_FF.spef``
   * - SDC
     - ``sdc/func.sdc``, ``sdc/capture.sdc``, ``sdc/shift.sdc``
     - ``sdc/func.sdc``, ``sdc/bypass.sdc``, ``sdc/capture.sdc``,
       ``sdc/shift.sdc``, with the shared ``sdc/nlm_top.sdc`` that they read
   * - power intent
     -
     - ``nlm_top.upf``
   * - bump map
     -
     - ``nlm_top_bumps.csv``

``build/handoff/MANIFEST`` lists the hand-off files.

Note the following when you use them:

* The logical netlists leave out taps, fill and decaps. The top's netlist
  instantiates ``nlm_tile``, so read the tile's netlist or its views with it.
* The SRAMs ``fakeram_256x128`` and ``fakeram7_256x32`` have no layout in
  either GDS. They stay cells without layout, and sign-off's drc took them
  as their LEF pins. You must merge their layouts at your level.
* The timing models are written without input drivers, so that the driver
  of your own netlist counts once. The constraints set the drivers and loads
  of the Ports section.
* Capture and shift have no timing model. Time them from the netlists, the
  SPEF and the mode's constraints.
* Some ports carry no arc in the top's models. These are ``cfg_wdata[31:16]``
  (never read), ``test_mode`` and ``scan_en`` (held by case analysis) and
  ``scan_in[7:0]`` (closed off from the tiles outside test). In the bypass
  models ``scan_out[63:0]`` also has none, since the closed clamps hold it.
* The kit has one extraction rule set, so the three SPEF files of a level
  hold the same parasitics.

Estimates
~~~~~~~~~

The SRAMs have typical Liberty only. Every SS and FF timing figure through an
SRAM pin is therefore an estimate, in the tile's models and in anything timed
through them. The tile's constraints derate the SRAM cells by 10% on both
sides instead. The top is timed with the tile's abstract and timing models,
not with the tile's netlist, and its constraints derate the tile by 10% for
the same reason. The top's timing models and its sign-off slack across the
tile pins rest on that abstract. SRAM power is an estimate too, and with it
the peak load and every static drop figure on this page.

Release 1.3
-----------

Release 1.3 (commit 40bbd3e) changes the register port alone, as a
functional ECO of release 1.2's routed top. It was signed off with the
release bars by one clean ``make signoff`` at that commit (run
signoff-clean-7): the tile with 29 checks and the ECO'd top
(``nlm_top_eco1``) with 31, both records matched.

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.0 to 1.2
     - release 1.3
   * - ``STATUS`` bit 4, ``BAD_ADDR``
     - reads 0
     - sticky, W1C, set by every access to an address that the register
       table does not list (8 to 255); the access itself is unchanged
   * - ``ID``
     - 0x4E4C4D01
     - 0x4E4C4D02
   * - ``cfg_clk`` scan chain (``scan_in[13]`` to ``scan_out[69]``)
     - 163 flops
     - 164 flops

No port, pin, budget, constraint, latency or view format changes. The
tile's views are release 1.1's. The top's views come from the ECO's
database, ``build/nlm_top_eco1/functional_eco/nlm_top.odb``, its GDS
``build/nlm_top_eco1/final/nlm_top.gds`` and sign-off's extraction of it
(``build/signoff/nlm_top_eco1/parasitics``): ``make nlm_top_eco1-handoff``
at 40bbd3e writes them, under the same file names, to
``build/handoff_nlm_top_eco1/``, and did so from signoff-clean-7. The ECO added 39 cells and removed 14 in
the register port's corner of the spine and rerouted 612 nets; because
release 1.2 placed no spare cells, the base layers change where the new
cells stand. In signoff-clean-7 the ECO'd top has setup +62.7 ps at SS
and hold +6.2 ps at FF in every mode, flat timing +25.3 and +7.3 ps, the
same static drop as release 1.2, and 0.04% more power in the top's own
logic.

Release 1.4
-----------

Release 1.4 mends three faults of the top and lays the top out anew from
its RTL, which holds release 1.3's register port change. The tile is
release 1.1's. These change what you see at the ports, as the interface
page and this page now say:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 and before
     - release 1.4
   * - ``BYPASS`` = 0 written while a late ``pwr_ack`` answers a withdrawn
       power-up
     - ``pwr_req`` rises at once and the tiles start on the late answer
     - ``pwr_req`` waits for ``pwr_ack`` to fall, and the tiles start on the
       answer to the new request, apart from the exception that the
       interface page gives (Power handshake)
   * - a ``STATUS`` event of the core, or a BIST result, on its way to the
       register port at ``rst_core_n`` alone
     - lost
     - kept: the sticky bit is set, ``BIST_FAIL0`` and ``BIST_FAIL1`` take
       the result, and ``BIST_DONE`` stays 0
   * - a denoised frame ended by a ``hist_sof``
     - its last rows leave only once the next frame's first histogram is
       whole, and a pending power-down waits for that too
     - its last rows are computed and sent at once, whatever follows on
       ``hist_``
   * - top ``clk_core`` scan chains
     - 733 to 734 flops
     - 734 flops

``ID`` still reads 0x4E4C4D02, so software cannot tell release 1.4 from
release 1.3 by it. No port, pin, budget, constraint or view format changes.
The top's views come from the new layout (``build/nlm_top/eco``), as in
releases 1.0 to 1.2, and ``make handoff`` writes them to ``build/handoff/``.

Sign-off status
---------------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - commit
     - verdict
   * - ``nlm_tile``
     - signoff-clean-8; signoff-clean-7
     - 1da9da7 (release 1.4); 40bbd3e (release 1.3)
     - signed off with the release bars, 29 checks, the record matched, in
       both
   * - ``nlm_top`` (release 1.4)
     - signoff-clean-8
     - 1da9da7
     - signed off with the release bars, 30 checks, the record matched
   * - ``nlm_top_eco1`` (release 1.3)
     - signoff-clean-7
     - 40bbd3e
     - signed off with the release bars, 31 checks, records matched

Release 1.3 passed at both levels in one ``make signoff`` with the release
bars on a clean checkout of 40bbd3e, and ``make nlm_top_eco1-handoff
HANDOFF_RUN=signoff-clean-7`` took every view of the top from the ECO's
layout and read each one back; its MANIFEST names the run and the commit.
Release 1.4 passed at both levels in one ``make signoff`` with the release
bars on a clean checkout of 1da9da7, with every own script, and ``make
handoff HANDOFF_RUN=signoff-clean-8`` took its views from that run and read
each one back. The views of every release have the same names, ports, pins
and formats as release 1.1's. In signoff-clean-8 the top passed with slack
in every mode at SS, TT and FF (setup +60.4 ps at SS, hold +6.8 ps at FF)
and a static drop over the steady window of 0.90% on VDD, 1.35% on VDD_NLM
and 1.57% on VSS against its 2.0% bar. The tile is release 1.1's and passed again with setup
+70.0 ps at SS, hold +9.8 ps at FF and a drop of 0.31%; the windows of its
drc over the tile's SRAMs were never drawn. Releases 1.2 (c9f542b, run
signoff-clean-6), 1.1 (17e945f, run signoff-clean-5) and 1.0 (27cafac, run
signoff-clean-3) stay signed off, and their views can still be built from
those commits. The run records give what was and was not run.
