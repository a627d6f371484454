Integration notes
=================

This page is for the chip team that places ``nlm_top`` on the logic die. The
ports, registers and transfer rules are in the interface page, and the
function and floorplan are in the plan.

Hand-off views
--------------

``make handoff`` builds the views that you take over, under
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``nlm_top.gds``, ``nlm_tile.gds``
   * - abstracts
     - ``nlm_top.lef``, ``nlm_tile.lef``
   * - timing models
     - ``nlm_top_<corner>.lib``, ``nlm_tile_<corner>.lib`` for SS, TT and FF
   * - netlists
     - ``nlm_top.v``, ``nlm_tile.v``
   * - parasitics
     - ``nlm_top_<corner>.spef``, ``nlm_tile_<corner>.spef``
   * - constraints
     - ``nlm_top_<mode>.sdc`` for func, bypass, shift and capture
   * - power intent
     - ``nlm_top.upf``
   * - bumps
     - ``nlm_top_bumps.csv``

Supplies
--------

The top has two supplies at 0.7 V and a shared ground. VDD is always on and
feeds the top's own logic, the clamps and the pass-through. VDD_NLM feeds the
eight tiles and is turned off by a board switch in proximity mode. Every bump
site of the 50 um array is VDD, VDD_NLM or VSS: VDD_NLM and VSS over the tile
rows, VDD and VSS over the spine.

The board switch must follow the four-phase handshake on ``pwr_req`` and
``pwr_ack``. It must take at least 100 ns from the fall of ``pwr_req`` to the
point where VDD_NLM drops below its operating range. The design relies on this
after ``rst_cfg_n``: the core closes the clamps within a few ``clk_core``
cycles of seeing that reset, and the reset itself is at least 40 ns long.

Clocks and resets
-----------------

``clk_core``, ``clk_isp`` and ``cfg_clk`` are asynchronous to each other. In
scan shift all three run at 10 ns. Each reset can be asserted at any time and
must stay low for its minimum length (interface page, Resets). The
pass-through on ``clk_isp`` keeps running through every reset but its own, and
through bypass.

Test
----

Scan uses ``test_mode``, ``scan_en``, ``scan_in[13:0]`` and
``scan_out[69:0]`` as the plan's Test section lists. Enter shift or capture
with every domain in reset or idle. ``pwr_req`` is 1 throughout
``test_mode``, so the tiles stay powered. BIST is started by writing
``CTRL.BIST_START`` and reports in ``STATUS`` and ``BIST_FAIL0`` and
``BIST_FAIL1``.
