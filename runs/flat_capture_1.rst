Flat timing in capture mode at release 1.1
==========================================

Flat timing of the release 1.1 candidate (tile of commit f57fb41, top of
973922f; run flat-1-1) passes in func, bypass and shift at both corners, and
in capture at the fast corner. Capture at the slow corner misses setup:

.. code-block:: text

   flat_timing: func slow: setup WNS 31.2 ps TNS 0.0 ps, hold WNS 18.2 ps TNS 0.0 ps, pass
   flat_timing: capture slow: setup WNS -11.8 ps TNS -118.4 ps, hold WNS 18.2 ps TNS 0.0 ps, FAIL

The failing endpoints are the fetch's weight sum in every tile, for example
``u_tile6/u_fetch.cand_weight[18]`` to ``u_tile6/u_fetch.weight_sum[9]``.
The tile alone times the same endpoint at +59 ps in capture at SS (run
tile-rec-2), and flat func times it at +56.9 ps.

Cause
-----

Two things add up on this path.

- The launching candidate weights sit behind the fetch's take gate and the
  capturing weight sum behind its load gate, two subtrees of the tile's tree
  that part after ``clkbuf_1_0__f_clk_core``. The launch clock arrives at
  602.7 ps (late) and the capture clock at 519.4 ps (early). Common path
  pessimism gives back 57.2 ps, so the path loses 26 ps to the skew. In
  release 1.0 both groups were on the free tree.
- In capture mode only, the layout tool's timer adds a delay for inputs that
  switch together on each full adder of the weight sum's carry chain (5 to
  23 ps a cell). Along the path the data arrive 68.6 ps later in capture
  than in func (1,515.8 against 1,447.2 ps), with the same cells, loads and
  input slews. Why the term applies only under the capture constraints was
  not found.

Fix
---

The tile's repair now keeps 40 ps of setup in hand (10 ps before), which
covers the term. The flat check also miscounted an adder output with no net
at all in the netlist as a loaded net without parasitics; it now sets such
pins aside with the other unloaded drivers, and its bad cases still fail.

.. list-table::
   :header-rows: 1

   * - tile
     - tile routed setup
     - tile design area
     - flat capture at SS
   * - repair margin 10 ps (f57fb41)
     - +31.2 ps
     - 13,531.1 um2
     - -11.8 ps, TNS -118.4 ps
   * - repair margin 40 ps (run flat-1-2)
     - +61.7 ps
     - 13,545.0 um2
     - +25.3 ps

Run flat-1-2 timed the new tile inside the top of flat-1-1; the release
run times it inside a top built on its own views.
