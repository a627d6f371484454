Scan chains, tile clock balance and the tile reset path
=======================================================

Runs tile-route-5, top-route-3 and flat-2 follow the change to eight scan
chains a tile (commit 822f7b0) and the tile clock balancing (commit
12ef61f).

Scan chains
-----------

The target check of flat-1 failed the chain length: the tile holds 8,890
flops, so its four chains held 2,222 to 2,223 flops against 1,300. The tile
now has eight chains, on ``scan_in[7:0]`` shared by the tiles and
``scan_out[8t+7:8t]``, and the top's own chains moved to ``scan_in[13:8]``
and ``scan_out[69:64]``. The placed tile logs::

    [stage] scan chain 0: 1111 flops, 2344 um of links, inverter at scan_out
    [stage] scan chain 1: 1112 flops, 2375 um of links, buffer at scan_out
    ...
    [stage] scan chain 7: 1111 flops, 2317 um of links, inverter at scan_out

The tile routed with +28.7 ps setup at SS and +9.0 ps hold at FF, against
+32.7 and +9.6 ps in tile-route-4, with no router violation.

Tile clock balance
------------------

Flat-1 put the tile registers 9.3 to 32.2 ps ahead of the top registers that
they exchange data with at SS (limit 30 ps). The tree builder places a tile
clock pin early by the view's clock tree delay, which is the tile's latest
register (about 225 ps at SS), while the port registers sit at 210.3 ps. The
tile's view stage now writes that mean, and the top's clock tree stage puts
delay buffers (``BUFx4_ASAP7_75t_R``) in front of a tile clock pin while the
tile is early by more than half a buffer. Six tiles took one buffer and two
took two.

Tile reset path
---------------

The first flat run after the change missed setup by 20.4 ps (func) and
38.5 ps (capture) from ``rst_core_n`` to ``u_tile0/reset_n``, a path bounded
to 1 ns without clock latency. The top's own timing passed it by about
190 ps, because the tile view credits the tile's clock tree to a path that
ends inside. The path spent 763 ps in the top, through a chain of
resized inverters, and 255 ps in the tile. The layout mode now bounds the
way to the tile pins to 550 ps, and the next run passed.

.. list-table::
   :header-rows: 1

   * - figure
     - flat-1
     - flat-2
   * - tile chain length (flops)
     - 2,222 to 2,223
     - 1,111 to 1,112
   * - tile minus top register clocks, SS (ps)
     - -32.2 to -9.3
     - -12.1 to +17.5
   * - tile minus top register clocks, FF (ps)
     - -8.5 to +5.6
     - -6.1 to +7.5
   * - flat setup, func at SS (ps)
     - +37.1
     - +28.7
   * - flat hold, func at FF (ps)
     - +6.6
     - +7.7
   * - top routed setup at SS / hold at FF (ps)
     - +124.0 / +9.3
     - +108.8 / +7.7

Flat-2 passes every mode at SS and FF. The target check then misses only
the top's static drop, which needs the top's sign-off run.
