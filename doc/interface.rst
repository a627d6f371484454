Ranomafana-NLM interface
========================

This page gives everything that you can see at the ports of ``nlm_top`` and
``nlm_tile``: the signals, the transfer rules, the register map and the port
timing. The function behind the ports (signatures, scoring, weights and
normalization) is in the plan. A testbench written from these two pages must
be able to predict every output beat.

All signals are active high except the resets. Every port of an interface
starts with its prefix. Bit 0 is the least significant bit.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 1.0 ns
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 10 ns
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - south
     - register port and power controller reset
   * - ``clk_isp``
     - in
     - 1
     -
     - west
     - pass-through clock, 1.25 ns
   * - ``rst_isp_n``
     - in
     - 1
     - async
     - west
     - pass-through reset
   * - ``hist_data``
     - in
     - 64
     - clk_core
     - south
     - histogram beat, bin ``8k+i`` in bits ``8i+7:8i`` of beat ``k``
   * - ``hist_valid``
     - in
     - 1
     - clk_core
     - south
     - beat valid
   * - ``hist_sof``
     - in
     - 1
     - clk_core
     - south
     - first beat of a frame
   * - ``hist_ready``
     - out
     - 1
     - clk_core
     - south
     - beat accepted when high with ``hist_valid``
   * - ``out_data``
     - out
     - 64
     - clk_core
     - north
     - result beat, same bin order as ``hist_data``
   * - ``out_valid``
     - out
     - 1
     - clk_core
     - north
     - beat valid
   * - ``out_last``
     - out
     - 1
     - clk_core
     - north
     - fourth beat of a histogram
   * - ``out_raw``
     - out
     - 1
     - clk_core
     - north
     - 1 for a forwarded raw histogram, 0 for a denoised one
   * - ``out_row``
     - out
     - 8
     - clk_core
     - north
     - frame row of the histogram, 0 to 239
   * - ``out_col``
     - out
     - 9
     - clk_core
     - north
     - column of the histogram, 0 to 319
   * - ``out_frame``
     - out
     - 1
     - clk_core
     - north
     - frame parity
   * - ``out_ready``
     - in
     - 1
     - clk_core
     - north
     - receiver takes the beat when high with ``out_valid``
   * - ``pt_in_data``
     - in
     - 256
     - clk_isp
     - west
     - pass-through data
   * - ``pt_in_valid``
     - in
     - 1
     - clk_isp
     - west
     - pass-through valid
   * - ``pt_out_data``
     - out
     - 256
     - clk_isp
     - east
     - ``pt_in_data`` four cycles later
   * - ``pt_out_valid``
     - out
     - 1
     - clk_isp
     - east
     - ``pt_in_valid`` four cycles later
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - south
     - register access request
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - south
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - cfg_clk
     - south
     - register number
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - south
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - south
     - access complete
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - south
     - read data, valid while ``cfg_ack`` is high
   * - ``pwr_req``
     - out
     - 1
     - cfg_clk
     - south
     - request for VDD_NLM on
   * - ``pwr_ack``
     - in
     - 1
     - async
     - south
     - VDD_NLM is on
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift
   * - ``scan_in``
     - in
     - 14
     - shift clocks
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 70
     - shift clocks
     - south
     - chain outputs

Histogram input
---------------

A beat moves on each rising edge of ``clk_core`` at which ``hist_valid`` and
``hist_ready`` are both high. A histogram is four consecutive accepted beats,
bins 0 to 7 first. A frame is up to ``FRAME_ROWS`` rows of 320 histograms in
raster order. ``hist_sof`` is high on the first beat of a frame.
``hist_ready`` never depends on ``hist_valid``. It is a register output gated
by the core's reset (see Resets).

The input keeps a beat count, a column and a row. The following rules decide
what happens to each accepted beat.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``hist_sof`` on the first beat of a histogram
     - Any open frame ends (see frame end below). A new frame starts at row 0,
       column 0. ``FRAME_ROWS``, ``FILTER_SHIFT`` and the mode are sampled for
       this frame.
   * - ``hist_sof`` on beat 1, 2 or 3 of a histogram
     - The open frame ends. The beat and every later beat are discarded until
       the next ``hist_sof``. ``STATUS.DISCARD`` is set.
   * - a beat after a core reset, before the first ``hist_sof``
     - discarded, ``STATUS.DISCARD`` set
   * - a beat after the last row of a frame, before the next ``hist_sof``
     - discarded, ``STATUS.DISCARD`` set
   * - any other beat
     - belongs to the open frame

A frame ends in one of three ways: its row ``FRAME_ROWS - 1`` is complete, a
``hist_sof`` arrives, or an abort (below). Only complete rows of a frame are
denoised or forwarded. The histograms of a partial row that were already
accepted are dropped in denoised frames. In raw frames every histogram that
was completely accepted is forwarded, so a partial row appears on
``out_`` up to its last whole histogram, and a partial histogram is dropped.

``hist_ready`` can be low for long stretches: during a reset, until the
configuration has been sent to the core after any reset (within 40
``cfg_clk`` cycles and 40 ``clk_core`` cycles after the reset ends), while the
tiles hold a row slot, during BIST, and while a mode change waits for the
tiles to drain.

Result output
-------------

A beat moves on each rising edge of ``clk_core`` at which ``out_valid`` and
``out_ready`` are both high. ``out_valid`` does not wait for ``out_ready``,
and once high it stays high with the same data until the beat moves. Every
histogram is four beats, bins 0 to 7 first, with ``out_last`` on the fourth.
The four beats of a histogram are consecutive beats on ``out_``: no beat of
another histogram comes between them. ``out_row``, ``out_col``, ``out_raw``
and ``out_frame`` are the same on all four beats.

Results of one tile leave in raster order of its strip, and raw histograms
leave in the order in which they were accepted. The order between tiles is
free: a receiver must place each histogram by its ``out_row`` and
``out_col``. Results of two adjacent frames can be interleaved, and
``out_frame`` tells them apart. ``out_frame`` is 0 for the first frame after a
core reset and changes at every frame start, raw or denoised.

In a denoised frame each pixel of each complete row appears once. In a raw
frame each completely accepted histogram appears once, unchanged, with
``out_raw`` high.

An abort (a ``rst_cfg_n`` while the core runs, or a BIST start) can cut a
histogram that is being sent. A histogram is being sent once a beat of it has
left its tile or the spine buffer, including a beat held in the skid
register. The histogram is then completed with beats of zero data, with its
own tags, so that an abort leaves no partial histogram on ``out_``, and
``STATUS.OUT_ABORT`` is set. Every other histogram not yet on ``out_`` is
dropped, raw or denoised. After an abort the input discards beats until the
next ``hist_sof``.

Pass-through
------------

``pt_out_data`` and ``pt_out_valid`` equal ``pt_in_data`` and ``pt_in_valid``
exactly four ``clk_isp`` cycles earlier. There is no flow control. The
pass-through runs in func, bypass and capture modes, whatever the state of
the tiles, the core or the register port. During ``rst_isp_n``,
``pt_out_valid`` is 0 from the first ``clk_isp`` edge of the reset. After the
reset ends, the synchronizer takes two edges and the stages four more, so
``pt_out_valid`` follows ``pt_in_valid`` again from the sixth edge on, and is 0
until then.
``pt_out_data`` is not reset.

Register port
-------------

The port uses a four-phase handshake on ``cfg_clk``.

1. The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` stable.
2. The design raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid while
   ``cfg_ack`` is high.
3. The host lowers ``cfg_req``.
4. The design lowers ``cfg_ack`` on the next edge. The host can start the
   next access once ``cfg_ack`` is low.

A read is acknowledged on the second edge after ``cfg_req`` rises, or on the
fourth edge after ``rst_cfg_n`` rises if that is later. A write to ``ID``,
``PWR_TIMEOUT``, ``STATUS``, ``BIST_FAIL0`` or ``BIST_FAIL1`` is acknowledged
in the same way, and a write to a read-only register changes nothing. A write
to ``CTRL``, ``FRAME_ROWS`` or ``FILTER_SHIFT`` is acknowledged only after the
core holds the new value: it waits while the core is in reset and until the
configuration that followed the reset has been taken. With the core running
and configured, it is acknowledged within 30 ``cfg_clk`` edges. Only
``rst_cfg_n`` abandons an access. ``cfg_ack`` is 0 while ``rst_cfg_n`` is
low.

Registers
~~~~~~~~~

``cfg_addr`` selects a 32-bit register. Unused bits read 0. An address that is
not listed (8 to 255) reads 0, ignores writes and is acknowledged like a read.
From release 1.3 such an access also sets ``STATUS.BAD_ADDR``.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - bits
   * - 0
     - ``ID``
     - RO
     - 0x4E4C4D02
     - design identifier: 0x4E4C4D02 from release 1.3, 0x4E4C4D01 in
       releases 1.0 to 1.2
   * - 1
     - ``CTRL``
     - RW
     - 0x00000001
     - 0: ``BYPASS`` (1 raw frames and tile rail off, 0 denoising);
       8: ``BIST_START`` (write 1 to start, reads 0)
   * - 2
     - ``FRAME_ROWS``
     - RW
     - 240
     - 7:0: rows a frame; 0 and values above 240 act as 240
   * - 3
     - ``FILTER_SHIFT``
     - RW
     - 2
     - 2:0: weight filter shift
   * - 4
     - ``PWR_TIMEOUT``
     - RW
     - 1000
     - 15:0: ``cfg_clk`` cycles to wait for ``pwr_ack``; 0 waits for ever. A
       new value applies at once to a wait in progress, counted from the
       start of the wait.
   * - 5
     - ``STATUS``
     - RO, W1C
     - 0
     - see below
   * - 6
     - ``BIST_FAIL0``
     - RO
     - 0
     - 31:0: fail bits of SRAMs 0 to 31
   * - 7
     - ``BIST_FAIL1``
     - RO
     - 0
     - 15:0: fail bits of SRAMs 32 to 47

SRAM ``6t + k`` is SRAM ``k`` of tile ``t``: ``k`` from 0 to 3 are the
histogram banks 0 to 3, 4 and 5 the signature banks 0 and 1.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bit
     - name
     - kind
     - meaning
   * - 0
     - ``DISCARD``
     - sticky, W1C
     - input beats were discarded
   * - 1
     - ``PWR_TIMEOUT``
     - sticky, W1C
     - a wait for ``pwr_ack`` timed out
   * - 2
     - ``OUT_ABORT``
     - sticky, W1C
     - an output histogram was completed with zero beats
   * - 3
     - ``BIST_REFUSED``
     - sticky, W1C
     - a BIST start came while the tiles were off
   * - 4
     - ``BAD_ADDR``
     - sticky, W1C
     - an access, read or write, went to an address that the register table
       does not list (from release 1.3; reads 0 in releases 1.0 to 1.2)
   * - 8
     - ``RAW_NOW``
     - live
     - the latest frame started by the core is raw
   * - 9
     - ``RAIL_ON``
     - live
     - synchronized ``pwr_ack``
   * - 10
     - ``PWR_BUSY``
     - live
     - the power sequencer is between stable states: 0 only while the rail
       is off and not requested, or while the tiles are on
   * - 11
     - ``TILES_ON``
     - live
     - tile clock running, tile reset released and clamps open
   * - 12
     - ``BIST_BUSY``
     - live
     - BIST running
   * - 13
     - ``BIST_DONE``
     - live
     - the last BIST has finished; cleared by a BIST start, a core reset or
       ``rst_cfg_n``
   * - 14
     - ``CORE_WAIT``
     - live
     - the core is in reset or has not yet taken the configuration

Sticky bits are set by the core or the power controller and cleared by
writing 1 to them. If a set and a clear meet in one cycle, the bit stays set.
``BAD_ADDR`` is set by the register port itself, on the ``cfg_clk`` edge on
which ``cfg_ack`` rises for the access to an unlisted address; the access is
otherwise unchanged (it reads 0, ignores the write and is acknowledged like a
read). A write to ``STATUS`` clears bit 4 where its data has a 1 and leaves
the other sticky bits as its data says. All sticky bits are cleared by
``rst_cfg_n``, and the sticky bits that an abort by ``rst_cfg_n`` causes are
set after the reset ends, unless ``rst_core_n`` is asserted before it ends
(Resets). A sticky bit that the core sets reaches ``STATUS`` within 8
``cfg_clk`` cycles and 8 ``clk_core`` cycles of its event. Live bits
reach ``STATUS`` through a synchronizer and can lag the core by up to four
``cfg_clk`` cycles.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``FRAME_ROWS``, ``FILTER_SHIFT`` or ``BYPASS`` written during a frame
     - The frame keeps the values that it sampled at its ``hist_sof``. The
       next frame uses the new ones.
   * - ``BYPASS`` changed while the power handshake is in flight
     - The sequencer finishes the handshake to its stable state and then
       follows the new value.
   * - ``BYPASS`` written back before the core saw the first change
     - The core only sees the latest value. No power cycle takes place if the
       rail already matches it.
   * - BIST started while the tiles are off
     - refused: ``STATUS.BIST_REFUSED`` is set and nothing runs
   * - BIST started while the tiles are on
     - An abort: ``hist_ready`` falls, the tiles give up their work, BIST runs
       on all 48 SRAMs, the tiles are reset for 16 cycles, and the input
       discards beats until the next ``hist_sof``.
   * - BIST started while BIST runs
     - ignored
   * - ``BYPASS`` written 1 while BIST runs
     - The power-down waits until BIST has finished.
   * - write to a core register while the core is in reset
     - acknowledged after the reset ends and the core has taken it
   * - ``rst_core_n`` during a write to a core register
     - acknowledged after the reset ends and the core has taken it. A write
       that the core took before the register port saw the reset can be
       acknowledged in the first four ``cfg_clk`` cycles of the reset. Either
       way the value is sent again after the reset.
   * - ``rst_cfg_n`` during any access
     - the access is abandoned, ``cfg_ack`` stays 0
   * - ``STATUS`` write of 1 while the bit is being set
     - the bit stays set
   * - ``STATUS.BAD_ADDR`` set and cleared in one cycle (release 1.3)
     - cannot meet: the port serves one access at a time, a set needs an
       access to an unlisted address and a clear a write to ``STATUS``, and
       a write to an unlisted address ignores its data. A write of 1 to bit
       4 in the access after the bad one clears the bit.

Power handshake
---------------

``pwr_req`` and ``pwr_ack`` form a four-phase handshake with the board's
switch: ``pwr_req`` rises, the switch turns VDD_NLM on and raises
``pwr_ack``; ``pwr_req`` falls, the switch turns the rail off and lowers
``pwr_ack``. ``pwr_req`` only changes while ``pwr_ack`` equals it, except
when a power-up times out, or when a late answer to a withdrawn request
rises in the two ``cfg_clk`` cycles before a retried ``pwr_req`` rises. That
answer is then taken for the new request. In ``test_mode``, ``pwr_req`` is
1, and a gate on VDD holds it there whatever the scan flops hold.
``test_mode`` also opens the clamps and starts the tile clocks at once, so
the tester must wait for ``pwr_ack`` to be 1 after raising ``test_mode`` and
before the first shift edge.

Power-up runs when ``BYPASS`` is written 0 with the rail off:

1. ``pwr_req`` rises. The sequencer waits for ``pwr_ack``.
2. The core starts the tile clock with the tile reset held, releases the tile
   reset after 16 cycles, and opens the clamps. ``TILES_ON`` rises within 20
   ``cfg_clk`` cycles and 40 ``clk_core`` cycles after ``pwr_ack`` rises.
3. The first frame that starts after that is denoised. Frames stay raw until
   then.

A wait times out on its (``PWR_TIMEOUT`` + 1)th ``cfg_clk`` edge if
``STATUS.RAIL_ON`` has not changed by then. If ``pwr_ack`` has not risen by
then, ``pwr_req`` falls, ``CTRL.BYPASS`` returns to 1 and
``STATUS.PWR_TIMEOUT`` is set. The switch can still answer the withdrawn
request later. A power-up that starts while ``STATUS.RAIL_ON`` is 1 first
waits for it to fall, as a power-down does (step 3 below), and only then
raises ``pwr_req``. The tiles start on the answer to that new request.

Power-down runs when ``BYPASS`` is written 1 with the tiles on:

1. The denoised frame in progress is finished. The next frame is raw. Up to
   17 of its beats are taken into the spine buffer, and the rest wait on
   ``hist_ready`` until the tiles have sent every result of the frame before. If ``BYPASS`` is 0 again before the core acts, the
   power-down does not take place.
2. The core closes the clamps, stops the tile clock and asserts the tile
   reset. ``TILES_ON`` falls.
3. ``pwr_req`` falls and the sequencer waits for ``pwr_ack`` to fall. A
   timeout here sets ``STATUS.PWR_TIMEOUT`` and the wait goes on, since the
   design is already safe.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Every other register of the domain resets
synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_core_n``
     - 40 ns
     - Clears the input, dealer, arbiter and output. Closes the clamps,
       stops the tile clock and holds the tile reset. ``hist_ready`` and
       ``out_valid`` are 0 until it ends. The register port sees it within
       four ``cfg_clk`` cycles, sends the configuration again after it ends,
       and starts the tiles again if the rail is on and ``BYPASS`` is 0. The
       input discards beats until the next ``hist_sof``. A beat taken on the
       last ``clk_core`` edge before the reset is cleared with the input and
       sets no sticky bit. ``out_frame`` restarts at 0. A histogram being
       sent on ``out_`` is cut short. Every event that the core has already
       taken still reaches the sticky bits of ``STATUS``, and a BIST result
       on its way still reaches ``BIST_FAIL0`` and ``BIST_FAIL1``, with
       ``BIST_DONE`` left at 0.
   * - ``rst_cfg_n``
     - 40 ns
     - Resets every register to its reset value, so ``BYPASS`` is 1 and
       ``pwr_req`` falls. The core sees it within four ``clk_core`` cycles,
       aborts (see result output), closes the clamps, stops the tile clock
       and holds the tile reset. After the reset, if ``pwr_ack`` is still 1,
       the sequencer waits for it to fall before anything else.
   * - ``rst_isp_n``
     - 5 ns
     - Clears the pass-through valid bits.

When ``rst_core_n`` is asserted before ``rst_cfg_n`` ends, the two act as one
reset, and the sticky bits of the abort that ``rst_cfg_n`` caused can read 0
after both. At power-on, assert ``rst_core_n`` before ``rst_cfg_n`` ends, or
``STATUS`` can show sticky bits that no event set.

The minimum lengths cover the reset synchronizer, at least two edges of the
slowest clock that must see the reset (``cfg_clk``), and the two-flop
synchronizer that tells the other domain. Scan shift and capture bypass the
synchronizers: with ``test_mode`` high each reset pin drives its domain
directly.

The fall of ``rst_core_n`` takes ``hist_ready`` and ``out_valid`` to 0, and
the fall of ``rst_cfg_n`` takes ``cfg_ack`` to 0, without waiting for a clock
edge, so that no port takes a transfer while its logic is in reset. The reset
clears its synchronizer at once, and a gate after the synchronizer holds the
output low. At SS ``hist_ready`` and ``out_valid`` fall within 0.7 ns
of the fall of ``rst_core_n``, and ``cfg_ack`` within 1.5 ns of the
fall of ``rst_cfg_n``. Assert ``rst_core_n`` in step with ``clk_core`` and
``rst_cfg_n`` in step with ``cfg_clk``, so that this delay meets your budget
on these ports, or else take the three outputs as asynchronous while a reset
is asserted. The release of a reset needs no timing relation to any clock.

Tile ports
----------

``nlm_tile`` has one clock, ``clk_core``, and a synchronous reset ``rst_n``
driven by a top register. Every output is a register output.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - clock, gated in the top
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, low for at least 16 cycles. The tile drops beats
       and markers on the first two edges at which ``rst_n`` is high, and
       ``in_ready`` rises on the third. Start no frame before it.
   * - ``in_valid``
     - in
     - 1
     - a beat for this tile
   * - ``in_data``
     - in
     - 64
     - beat
   * - ``in_last``
     - in
     - 1
     - fourth beat of a histogram
   * - ``in_sig``
     - in
     - 24
     - signature of the histogram, valid with ``in_last``
   * - ``in_sof``
     - in
     - 1
     - a new frame starts in this cycle (all tiles)
   * - ``in_row_done``
     - in
     - 1
     - the open row is complete through column 319 (all tiles)
   * - ``in_frame_done``
     - in
     - 1
     - the open frame has ended (all tiles)
   * - ``in_filter_shift``
     - in
     - 3
     - the new frame's ``FILTER_SHIFT``, valid with ``in_sof``
   * - ``in_frame``
     - in
     - 1
     - the new frame's parity, valid with ``in_sof``
   * - ``in_west_edge``
     - in
     - 1
     - tied 1 for tile 0: the strip has no columns west of it
   * - ``in_east_edge``
     - in
     - 1
     - tied 1 for tile 7: the strip has no columns east of it
   * - ``in_ready``
     - out
     - 1
     - room for at least 12 more beats
   * - ``res_valid``
     - out
     - 1
     - result beat valid
   * - ``res_data``
     - out
     - 64
     - result beat
   * - ``res_last``
     - out
     - 1
     - fourth beat of a result
   * - ``res_row``
     - out
     - 8
     - frame row
   * - ``res_col``
     - out
     - 6
     - the tile's own column, 0 to 39: image column ``40t + res_col``
   * - ``res_frame``
     - out
     - 1
     - frame parity, as given by ``in_frame`` at the frame's ``in_sof``
   * - ``res_ready``
     - in
     - 1
     - the top takes the beat
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse: run BIST
   * - ``bist_busy``
     - out
     - 1
     - BIST running
   * - ``bist_done``
     - out
     - 1
     - BIST finished, until the next start or reset
   * - ``bist_fail``
     - out
     - 6
     - a fail bit for each SRAM, valid with ``bist_done``
   * - ``test_mode``
     - in
     - 1
     - scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - scan shift
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs

Tile input transfer
~~~~~~~~~~~~~~~~~~~

The tile takes a beat in every cycle with ``in_valid`` high. There is no
per-beat ready: ``in_ready`` is a credit. While ``in_ready`` is high the tile
can take at least 12 more beats. The top starts a histogram for a tile only
when the ``in_ready`` that it holds for that tile is high, and its view of
``in_ready`` is at most three cycles old, so at most 11 beats reach the tile
after ``in_ready`` falls.

The tile counts columns itself. The first histogram of each row is strip
column 0, or strip column 4 when ``in_west_edge`` is high. Strip column ``j``
of tile ``t`` is image column ``40t - 4 + j``.

The markers ``in_sof``, ``in_row_done`` and ``in_frame_done`` go to all tiles
whatever ``in_valid`` says, and can come with a beat or alone. Within one
cycle they act in this order: ``in_sof`` ends any open frame and starts a new
one, then the beat is taken, then ``in_row_done`` completes the open row,
then ``in_frame_done`` ends the frame. An ``in_frame_done`` while no frame is
open has no effect. When a ``hist_sof`` ends a denoised frame early, the top
sends ``in_frame_done`` alone as soon as every histogram of that frame has
been dealt, without waiting for the next histogram to be whole. A row that has not been completed by
``in_row_done`` when its frame ends is dropped.

Tile result transfer
~~~~~~~~~~~~~~~~~~~~

A result beat moves on each edge with ``res_valid`` and ``res_ready`` high.
``res_ready`` is a top register, so the top must have room for one more beat
in the cycle after it lowers ``res_ready``. Results leave in raster order of
the strip.

Tile BIST
~~~~~~~~~

A ``bist_start`` pulse makes the tile give up any work in progress and run
March C- (``up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0``) over
all 256 words of each of its six SRAMs, all SRAMs in parallel. ``bist_busy``
is high during the run. At the end ``bist_done`` rises and ``bist_fail[k]``
is 1 if any read of SRAM ``k`` differed. The top resets the tile after
taking the result.

Every word is read both holding 0 and holding 1, so a data bit stuck at
either value in any word sets the fail bit of its SRAM. The top copies the
48 fail bits into ``BIST_FAIL0`` and ``BIST_FAIL1`` when ``BIST_DONE``
rises, and they keep the result of the last finished BIST.

Port timing
-----------

The budgets count from the mean clock arrival at the registers, at the slow
corner, with 5% OCV.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay (max)
     - output delay (max)
   * - ``hist_``
     - clk_core
     - 0.45 ns
     - 0.45 ns
   * - ``out_``
     - clk_core
     - 0.40 ns
     - 0.40 ns
   * - ``pt_``
     - clk_isp
     - 0.60 ns
     - 0.60 ns
   * - ``cfg_``, ``pwr_req``
     - cfg_clk
     - 4.5 ns
     - 4.5 ns
   * - scan, all ports in shift mode
     - each clock at 10 ns
     - 3.0 ns
     - 3.0 ns

``pwr_ack``, the resets, ``test_mode`` and ``scan_en`` are asynchronous or
static and have no budget. The fall of a reset reaches ``hist_ready``,
``out_valid`` and ``cfg_ack`` within the delays given under Resets.
