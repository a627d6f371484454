Functional ECO 1 of the top (release 1.3)
=========================================

Release 1.3 changes the register port on ``cfg_clk``: ``STATUS`` bit 4,
``BAD_ADDR``, becomes a sticky W1C bit that every access to an unlisted
address sets when it is decoded, and ``ID`` reads 0x4E4C4D02. The change is
made as an ECO on release 1.2's routed top (signoff-clean-6, c9f542b), not
as a new layout. The tile is release 1.1's.

The patch
---------

``eco/rtl.patch`` adds one flop, ``u_regfile.bad_addr``, to
``nlm_top_regfile``, puts it on bit 4 of the status word and changes the ID
constant. ``eco/tb.patch`` was written from the interface page's register
port section alone, apart from the RTL patch; the model needs no change.
Make applies the patches to a copy under ``build/nlm_top_eco1/src``, so
``rtl/``, ``model/`` and ``tb/`` stay release 1.2's and make still rebuilds
release 1.2's database.

The cone
--------

The patched RTL is synthesized with the frozen top's settings
(14,344 cells against 14,390; synthesis restructures a little throughout).
``flow/nlm_top_eco1/cone.py`` compares the frozen and the patched netlists
register by register on 4,096 biased random patterns and finds three
changed registers and one new one:

.. code-block:: text

   changed u_regfile.cfg_rdata[0]$_SDFFE_PP0P_
   changed u_regfile.cfg_rdata[1]$_SDFFE_PP0P_
   changed u_regfile.cfg_rdata[4]$_SDFFE_PP0P_
   added u_regfile.bad_addr$_SDFFE_PP0P_
   cone_cells 22

Their cones hold 56 cells in the patched netlist. Every signal of them that
the routed top already carries is taken from it, found by simulating the
routed netlist on the same patterns, so 22 cells are new: 5 INVx1, 4
OA332x1, 3 OA211x2, 2 OAI22x1 and one each of AO331x1, AO21x1, AND3x1,
NAND2x1, NOR2x1, OR2x2, OR4x1 and OAI21x1. The pattern comparison is no
proof. Sign-off's equiv and rtl checks prove the result.

The first ECO database took signals by the names of the frozen synthesized
cells that drove them. Sign-off's equiv and rtl checks refused it
(``cfg_rdata[0]`` and ``[4]`` differ), and BIST on its netlist failed too
(``CTRL`` read 0 after reset, ``BAD_ADDR`` set by listed addresses). Repair
in release 1.2 had put inverters into these paths (``rebuffer10`` before
``_22170_``, ``rebuffer5284`` before ``_22209_``), and at those two reused
points the routed net carried the complement of the synthesized cell's
output, so a synthesized cell's name did not tell what its net carries in
the routed top. The cone tool now reuses a routed net
only where the routed netlist's own values match.

The ECO stage
-------------

``flow/nlm_top_eco1/functional_eco.tcl`` (``make nlm_top_eco1-functional-eco``)
starts from ``build/nlm_top/eco/nlm_top.odb`` as the frozen scripts build it
and works in the order of the flow's routed repair:

1. The fill is removed and the incremental global route opened.
2. The changed registers' data pins leave their old cones; the 22 cone
   cells and the new flop (SDFHx1, the scan twin of its synthesized
   DFFHQNx1, as its neighbours) go in beside the register port.
3. The new flop takes the clock leaf ``clknet_leaf_3_cfg_clk`` and the scan
   enable of its nearest chain neighbour (``u_regfile.pwr_timeout[0]``), with
   no new clock buffer, and is stitched into the ``cfg_clk`` chain
   ``scan_in[13]`` after ``u_regfile.frame_rows[4]``, where it lengthens the
   chain least (163 to 164 flops).
4. The 14 cells left without loads are removed: 12 synthesized cells of the
   old read multiplexer and two repair buffers.
5. Slew, setup and hold are repaired with every start cell and every
   untouched start net held, so repair works on the ECO's paths alone.
6. The new cells are legalized with every start cell locked.
7. The wires of the 92 nets whose pins changed are destroyed, the
   incremental global route ends, and the nets are routed again (0
   violations).
8. Antennas are checked (the kit's technology LEF has no antenna rules, so
   none are found and none repaired), then fill and supplies go back.

No cell is added or resized after the last detailed route. Release 1.2 had
no spare cells, so the ECO changes the base layers where its new cells
stand. The slew repair put 16 buffers on ten start nets, the register
port's inputs, which run along the spine from their port buffers and gained
a branch to the new cells. Without those buffers the extracted slew reached
806 ps against the 320 ps limit (a trial with them held). Hold repair
needed no delay cell: the new scan link met hold at FF in shift as routed.

.. list-table::
   :header-rows: 1

   * - change
     - count
     - what
   * - cells added
     - 39
     - 22 cone cells, the new flop, 16 slew buffers (7 BUFx2, 9 BUFx3)
   * - cells removed
     - 14
     - ``_22202_``, ``_22205_``, ``_22210_``, ``_22211_``, ``_22213_``,
       ``_22214_``, ``_22218_``, ``_22220_``, ``_22234_``, ``_22238_``,
       ``_22239_``, ``_22452_``, ``rebuffer6303``, ``load_slew11642``
   * - cells resized, cells moved
     - 0, 0
     -
   * - nets touched by the stage
     - 92
     - the cones, the port inputs, the ``cfg_clk`` leaf, the scan enable, the
       neighbour's output that now also feeds the new scan input, the new
       scan link and the repair nets
   * - nets rerouted (sign-off's frozen check)
     - 612
     - the 92, and 520 neighbours that the router moved

The bounds of the configuration's goals were written from the trial before
the sign-off run: 23 to 45 cells added, at most 20 removed, 5 resized and
800 nets rerouted.

Sign-off
--------

``signoff/nlm_top_eco1.toml`` includes the locked limits of its own name
unchanged, reads the ECO's database, the resynthesized patched netlist and
the patched copies, and keeps release 1.2's ports, pins, pin order,
outline, placement and clock tree under ``[frozen]``, with the 14 removed
cells and the new clock sink excepted. No signal layer is kept, because the
rerouted nets had wires on M1 to M7.

Run eco1-rec-1, ``signoff run signoff/nlm_top_eco1.toml --record -j 11`` with
the configuration of 5484e3f, on the ECO built by the scripts of 5b4fdd1 in
release 1.2's clean build, 03:37:13 to 04:32:38 UTC
(55 min):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 70 s
   PASS  rtl          6 of 6 items passed, 115 s
   PASS  frozen       7 of 7 items passed, 340 s
           note: placement: frozen.except allows 14 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  mutants      2 of 2 items passed, 1254 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nlm_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The own scripts on the ECO'd top (run eco1-own-1, ``make THREADS=4`` of
each target at 3cabfd7, 04:33 to 04:39 UTC) all passed, each refusing its bad case:
flat timing in every mode at both corners against +15 ps setup at SS and
+5 ps hold at FF, the target check (16 of 16), the scan shift (82,745 bits
on 70 chains, ``scan_in[13]`` 164 flops, pwr_req 1 throughout), BIST on the
netlist (960 histograms after each BIST start, 3,173 in the mid-output
case, 0 errors), the four-state bypass and reset benches on the patched
RTL, the patched register test, and the three bad variants of the bench
(the set dropped, a set by address 7, the frozen RTL).

Before and after
----------------

Release 1.2's figures are those of signoff-clean-6; the ECO's those of
eco1-rec-1 and eco1-own-1. Power is over the steady window; the top's own
logic is ``scripts/power_window/breakdown.py`` on the power report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO 1
   * - setup at SS, func, bypass, capture; shift
     - +59.6 ps; +5,173.6 ps
     - +62.7 ps; +5,083.4 ps
   * - setup at TT and FF, func
     - +210.7, +292.2 ps
     - +212.1, +293.3 ps
   * - hold at SS, TT, FF, every mode
     - +21.7, +11.8, +5.7 ps
     - +21.7, +11.8, +6.2 ps
   * - flat timing, setup at SS (func, capture); hold at FF
     - +60.4, +25.3 ps; +7.0 ps
     - +61.7, +25.3 ps; +7.3 ps
   * - power over the window, die (top's own logic)
     - 247.048 mW (15.817)
     - 247.055 mW (15.824, +0.04%)
   * - drop over the window, VDD / VDD_NLM / VSS
     - 0.99% / 1.35% / 1.57%
     - the same
   * - cell area, placed cells, utilization
     - 2,935.8 um2, 21,330, 83.04%
     - 2,938.3 um2, 21,355, 83.04%
   * - wire length, vias
     - 570,337 um, 298,355
     - 572,244 um, 300,337
   * - clock skew, port skew
     - 30.9 ps, 13.6 ps
     - 30.6 ps, 13.2 ps
   * - tile minus top register clocks, SS / FF
     - -4.7 to +11.0 / +7.0 to +21.5 ps
     - -4.8 to +11.0 / +7.1 to +21.5 ps
   * - registers, top scan chains
     - 4,166; 163 to 1,028 flops
     - 4,167; 164 to 1,028 flops
   * - coverage, lines / branches
     - 98.71% / 98.68%
     - 98.72% / 98.69%
   * - mutant draws, all / control
     - 28 of 30 / 16 of 20
     - 28 of 30 / 16 of 20, on the patched design

Survivors of the ECO's draw
---------------------------

The draw on the patched design left two of 30 and four of 20 control
mutants alive, none in the register port: ``nlm_tile_select.sv:145``
(``valid_q`` of lane 3 in tile 3 stuck at 1), ``nlm_clamp.sv:12`` (tile 3's
clamp open stuck at 1 on one bit), and in the control draw
``nlm_tile_ingest.sv:171`` and ``:201``, ``nlm_tile_bist.sv:67`` and
``nlm_tile_accumulate.sv:100``. They carry the numbers, lines and texts of
the six survivors of release 1.2's draw, since the patch changes no other
RTL file, and each is explained in an earlier record; the traces, with a
probe run of each mutant through the twelve bench runs, are in
``mutant_survivors_6.rst``. No new test was added.

Rehearsal of the release run
----------------------------

Run signoff-dry-7 rehearsed release 1.3's release run: ``make signoff
THREADS=8 SIGNOFF_FLAGS="--release -j 14"`` on a fresh clone of 7b44054 with
an empty ``build/`` under ``/var/cache``, the lock beside it and an empty
HOME, 05:01:02 to 06:16:37 UTC (1 h 16 min). It is not the release run,
which starts a session, but it ran every part that run will run.

.. list-table::
   :header-rows: 1

   * - part
     - result
     - time
   * - flow-tile, flow-top, flow-eco1
     - pass; the ECO's database and DEF equal eco1-rec-1's byte for byte
     - 1, 3 and 4 min
   * - signoff-tile, release bars
     - SIGNOFF PASS, 29 checks, record 16 of 16
     - 15 min
   * - signoff-top-eco1, release bars
     - SIGNOFF PASS, 31 checks, record 17 of 17
     - 46 min
   * - flat-timing, check-targets, scan shifts, bist-netlist, test,
       test-eco1
     - pass, each with its bad cases refused; 16 of 16 targets
     - 5 min in all

.. code-block:: text

   SIGNOFF PASS nlm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nlm_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   signoff-all: pass

``make nlm_top_eco1-handoff HANDOFF_RUN=signoff-dry-7`` then built and read
back every view, the top's from the ECO's database, and ``make
nlm_top_eco1-handoff-case`` refused the four bad views.

What failed or went unchecked
-----------------------------

* The first ECO database was functionally wrong; the equiv, rtl and BIST
  checks caught it, as described under The cone.
* Changed registers are found by random patterns, which prove nothing;
  sign-off's equiv and rtl checks are the proof.
* The bench sees ``BAD_ADDR`` only at the next access, so a set one cycle
  late, or a set by an access that ``rst_cfg_n`` abandons, would pass it.
* Nothing checks crosstalk, as in release 1.2. The margins against it are
  those above.
* The whole-run power was not measured on the ECO.
* Neither the record run nor the rehearsal is the release run: release
  1.3's one ``make signoff`` with the release bars on a fresh clone, at the
  start of a session, is still to run, and with it the hand-off views from
  that run.
