The top's worst VDD drop
========================

When the top's rows were cut back from the outline (``top_outline_1.rst``),
its VDD drop rose from 1.23% to 1.40%, with the worst point at
``clkbuf_8_2_0_clk_core`` (348.9, 155.0 um) in run signoff-clean-3. This
record traces that point with sign-off's own drop and current maps of
release 1.0 (run power-1-0-whole: ``ir/VDD.voltage.csv`` and
``ir/VDD.current.csv``, grouped in 6 um bins).

Where the drop is
-----------------

.. list-table::
   :header-rows: 1

   * - bin (um)
     - worst drop
     - power in the bin
     - place
   * - 348, 150
     - 8.84 mV (1.40%)
     - 0.183 mW
     - mouth of the centre channel, south of the spine
   * - 0, 180
     - 8.52 mV
     - 0.154 mW
     - west end of the spine, at the pass-through pins
   * - 348, 192
     - 8.01 mV
     - 0.150 mW
     - mouth of the centre channel, north of the spine
   * - 342, 150
     - 7.54 mV
     - 0.330 mW
     - beside the south mouth

Within 8 um of the worst point, 3,044 instances draw 0.558 mW, 0.505 mW of
it in clock tree buffers: the root of ``clk_core`` and the leaves of the
spine's central logic stand at the south mouth, where the clock enters the
spine from its south pin.

How the current gets there
--------------------------

The spine's VDD straps on M6 start at 156.79 um, 1.27 um above its south
edge (155.52 um), and repeat every 2.7 um. Below the edge, in the channel,
the next VDD straps on M6 are at 147.07 and 141.67 um. The cells of the
mouth below the spine's edge draw their current down the channel's M5
straps from the first spine strap: 0.75 mA flows on one M5 strap
(x = 346.16 um) between 156.8 and 155.5 um, falling to 0.27 mA at 154 um
and 0.07 mA at 150 um. Further down the channel the same strap carries
under 0.1 mA. The drop therefore sits where the clock root's current meets
a single M5 feed between two M6 straps about 10 um apart.

What is open
------------

The link to the rows cut back from the outline was not shown: the maps of
the layout before the cut are gone, and the cut moves every strap and the
placement together. The cause found is in the grid (no VDD strap on M6
between 147.07 and 156.79 um at the mouths) and in the placement of the
clock root below the spine's edge. A VDD strap across each channel mouth,
or the root buffers held inside the spine's rows, would address it. Neither
was made in release 1.1, whose top drop is in the release run's record.
