Tile logic power, release 1.1
=============================

The tile's logic drew 12.258 mW over the steady window at release 1.0 (run
power-1-0-window, ``power_1_0.rst``): registers 6.25 mW, clock tree
2.27 mW, logic 2.93 mW. 73% of its 8,890 flops' clock-pin pulses went to
flops whose value did not change. The changes below were chosen from that
record, each with its reason and the saving expected before its run; all
keep the tile's function, ports, latencies and orderings, and the bench and
the reference model run unchanged.

Changes and expected savings
----------------------------

Savings are counted as flop clock-pin pulses per cycle removed over the
window, from the workload run on the RTL; at about 1 uW each in this
library, 1,000 pulses a cycle are about 1 mW. Each new clock gate is an
``nlm_clock_gate`` whose test enable is ``test_mode | scan_en``; a register
with a reset keeps the free clock, so the tile reset reaches every register
that it reached before. BIST drives the banks through their own ports and
writes none of the gated registers.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
     - expected
   * - 942f8c0
     - the signature window holds still while a pixel is scored: it shifts
       only on a new pixel, and the distance units read their column through
       a 7-way multiplexer on the step, where the 2,607 window flops rotated
       on every candidate step
     - the largest single item: 2.70 mW, clocked 0.76 a cycle, Q toggles
       0.22
     - about 2,000 pulses
   * - 37be0f8
     - distance stages and sort lists on gates that their input valids open
     - both units score in 76% of cycles
     - 128
   * - a1e4e48
     - row scheduler's frame table, started row and row record on their
       load conditions
     - they open in 0.1% of the window's cycles
     - 255
   * - 0a60ccc
     - fetch candidate, address, tag and pixel registers on their former
       data enables
     - loaded once in 32 cycles, tags every second cycle
     - 253
   * - b6bf8aa
     - reciprocal divisor and division registers on start and busy
     - the division runs 14 of 32 cycles
     - 43
   * - 03f6488
     - tile input registers ``bus_data`` and ``bus_sig`` on ``in_valid``
       from the pin
     - ``in_valid`` is high in 15% of the window
     - 75
   * - b0ae97b
     - accumulator read word and products on their valids
     - a read is issued every second cycle
     - 199
   * - 2a7ea7d
     - normalizer lane reciprocals and pipeline stages on their valids
     - the normalizer runs 16 of 32 cycles
     - 191
   * - 90fa2a6
     - each selected-list entry on its own pop
     - each opens once in 32 cycles
     - 170
   * - 0a12f4c
     - result output registers on ``advance && send_ready``, their former
       load condition
     - the output waits with a beat ready most of the window
     - 70
   * - 3b9bd93
     - ingest write registers and entry flags under the entry gates
     - written only on a beat of their kind
     - 298

Every enable is the register group's former load condition, so each group
loads in the same cycles as before; the exceptions named in the commits
(a row-scheduler entry may take a row in the first cycle of a reset, when
nothing reads it) change no output.

Glitch exposure of the window multiplexer
-----------------------------------------

The column multiplexer's data inputs are the held window flops, and its
select is the registered step, which changes once a candidate step. Each of
its outputs can glitch at most once when the select changes, and sign-off's
zero-delay activity does not count such glitches. They reach the distance
units' first-stage logic, as the rotating window's outputs did before.
Their power was not measured. It is bounded by the switching power of the
multiplexers and the first-stage logic counted again, which is part of the
tile's 2.45 mW of combinational power after the change (run tile-rec-3): even
if all of that were doubled, the tile's logic would be 9.58 mW, still 22%
below release 1.0's 12.26 mW.

Layout changes for the new clock gates
--------------------------------------

- The free-running tree has fewer leaves, and three banks' nearest free leaf
  stood 32 to 41 um from their clock pins. Hung on such a leaf, hist bank 0
  took a register's clock slew to 62.5 ps at the typical corner, over the
  60 ps limit (run tile-rec-1). Each bank's clock pin now has a leaf buffer
  of its own just outside its halo (commit f57fb41).
- The cell rails beside the banks were fed from one end where the nearest M5
  strap stood over 1.5 um from the halo edge, and the new tree put leaf
  buffers there: 2.61 mV on VDD_NLM over the window, 0.414% against the
  0.4% bar (run tile-rec-1). The grid adds a strap pair at such edges
  (commit b119144).
- Flat timing in capture mode missed setup by 11.8 ps on the fetch's weight
  sum, between two of the new gates' subtrees. The tile's repair now keeps
  40 ps of setup in hand (commit 0bb2a41, ``flat_capture_1.rst``).

Results over the steady window
------------------------------

Sign-off power and ir alone (``--only``, own ``--out``), window 21,158 to
23,716 ns.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - tile power
     - logic power
     - drop VDD_NLM / VSS
     - note
   * - power-1-0-window
     - 27cafac
     - 34.078 mW
     - 12.258 mW
     - 0.332% / 0.335%
     - release 1.0
   * - tile-w1
     - 942f8c0
     - 31.12 mW
     - 9.35 mW
     - not run
     - window held still alone
   * - tile-rec-1
     - 7d9aa12
     - 28.834 mW
     - 7.06 mW
     - 0.414% / 0.403%
     - whole sign-off with ``--record``: failed ir and clocks
   * - tile-ir-1
     - f57fb41
     - 28.985 mW
     - 7.207 mW
     - 0.314% / 0.300%
     - power, ir, clocks, slack, electrical passed
   * - tile-rec-3
     - 0bb2a41
     - 28.904 mW
     - 7.125 mW
     - 0.315% (worst net)
     - whole sign-off with ``--record``: SIGNOFF PASS; repair margin 40 ps

By kind at tile-rec-3 against release 1.0 (``breakdown.py``):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.0 mW
     - tile-rec-3 mW
   * - registers
     - 6.250
     - 2.402
   * - clock tree
     - 2.274
     - 1.262
   * - clock gates (24 to 62)
     - 0.043
     - 0.180
   * - repeaters
     - 0.628
     - 0.730
   * - hold buffers
     - 0.124
     - 0.086
   * - port buffers
     - 0.015
     - 0.011
   * - logic
     - 2.925
     - 2.454
   * - logic power
     - 12.258
     - 7.125 (-41.9%)

The window's flops are now clocked 0.14 of cycles (0.76 before) and draw
0.41 mW (2.70 before). Synthesis: 42,210 to 41,277 cells and 6,009.3 to
5,818.6 um2 of logic (``synth_cells`` of the record), still 8,890 flops.
The tile keeps its outline of 553 rows of 3,040 sites; the synthesized
starting utilization is 52.9% against the specification's 53%.

Over the whole workload run the tile draws 27.233 mW with 5.727 mW of
logic, against 32.135 and 10.603 mW at release 1.0 (-46.0%; run
tile-whole-1-1, sign-off power alone with the window taken out of a copy of
the configuration).

Not run
-------

No glitch power (see above).
