First sign-off checks of the top
================================

These runs took the top's sign-off checks one group at a time on the routed
top of each step, with ``--only`` and their own output folders, while the
tile's bench was being extended. None of them is a whole sign-off run.

signoff-top-q1
--------------

Layout of top-route-3 (commit 12ef61f), every check but the bench,
coverage, mutants, gate-level runs, DRC and LVS. 16 checks passed, among them
slack (84 of 84 items), clocks, corners, grid, power, macros, placement and
routing. Four failed::

    FAIL  structure    16 unread inputs not listed: cfg_wdata[16] ... cfg_wdata[31]
    FAIL  crossings    537 crossings with no [[crossing]] entry (func)
    FAIL  electrical   pt_in_valid meets logic with no buffer or pad between
    FAIL  ir           drop/VDD: 7.4441 % (at most 1.6), 46.9 mV at clkbuf_leaf_114_clk_core
                       drop/VSS: 5.3908 % (at most 1.6), 34 mV at clkbuf_leaf_118_clk_core

The unread bits are those of ``cfg_wdata`` above the widest register field,
and are now allowed with that reason. Most of the unlisted crossings were the
raw reset pins reaching functional registers: synthesis had folded the test
reset select into the registers' logic, where a redundant term kept the pin
on the path. The select is now a wrapper of kit cells (commit 99304fc), and
two status decodes that fed synchronizers straight from state registers are
registered first. With the crossings listed, the check passes 16 of 16
items (run signoff-top-x1). ``pt_in_valid`` is the one input that hold
repair left unbuffered; the clock tree stage now buffers such inputs
(commit fef3b03), and electrical passes 25 of 25 items.

Static drop
-----------

Sign-off reads M5 to M7 at 0.38 to 0.46 ohm a square and a V6 cut at
8.2 ohm. The first grid carried the spine's current along x on 0.288 um M6
straps to one feed point a bump, and the drop collected at the spine centre,
where 6 mW of the top's 16.5 mW is drawn within 100 um. Each step below was
read from the drop map of the one before.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - VDD drop
     - VSS drop
   * - signoff-top-q1
     - first grid, one feed point a strap under each bump
     - 7.44%
     - 5.39%
   * - signoff-top-ir1
     - spine M6 straps 1.0 um, VDD on M7 every 5.4 um, feed points every
       2 um along each strap under a pad
     - 4.42%
     - 4.21%
   * - signoff-top-ir2
     - M5 stripes 0.696 um, because the channels draw through M5 alone
     - 1.84%
     - 1.40%

   * - signoff-top-ir3
     - VDD bumps at both ends of the spine row, M6 straps in the channels
       between the tiles
     - 1.54%
     - 1.31%

After signoff-top-ir2 the spine itself stayed within 7 mV. The VDD limit
(1.6%, 10.1 mV) was missed at the west end of the spine (11.6 mV at the first
pass-through stage, 72 um from the nearest VDD bump) and at the mouths of the
centre channel, where the clock trunk meets the spine (up to 10.9 mV), whose
cells drew through the channel's M5 stripes alone. The spine row now starts
and ends on VDD, and pdngen's M6 straps in the channels, which it cuts at the
tiles, join the channel's M5 and M7 stripes. signoff-top-ir3 passes::

    PASS  ir           3 of 3 items passed
          VDD 1.544 % (at most 1.6), 9.73 mV at clkbuf_10_8__f_clk_core (348.786, 155.25)
          VSS 1.3087 % (at most 1.6), 8.25 mV at clkbuf_leaf_149_clk_core (349.029, 197.64)

The margin on VDD is 0.06 points, at the mouth of the centre channel. The
VDD_NLM figure of this run is 0 mV, because the tiles' own sign-off run, whose
power the top takes for each tile, was not on record for this GDS; the whole
run of the top repeats the check with it.

The wider grid cost routing: the routed top went from +108.8 ps to +32.3 ps
of setup at SS (top-route-4), with no router violation, and flat timing of
both levels passes every mode (func +19.2 ps setup at SS, +5.3 ps hold at FF,
run flat-3). The flat run's port paths take the mean clock arrival over the
tiles' registers too, so the layout mode now repairs the clk_core inputs'
hold with 30 ps to spare.
