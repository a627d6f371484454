Hand-off views
--------------

The hand-off views are built from the finished layouts of both levels, after
sign-off has run on them. Build the tile and the top first (``make signoff``
or the block targets), then run::

    make handoff THREADS=4 HANDOFF_RUN=top-route-5

``make handoff`` does not run the flow. It reads the repaired, routed
databases (``build/nlm_tile/eco`` and ``build/nlm_top/eco``), the GDS files,
the tile's abstract views and sign-off's extraction, and it stops with a
message if a GDS, a tile view or a SPEF file is older than the database it
was made from. A view is remade only when the file it comes from is newer.
``HANDOFF_RUN`` names the layout run in the manifest and can be left out.

The views land in ``build/handoff/nlm_tile/`` and ``build/handoff/nlm_top/``:

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
   * - layout
     - ``NAME.gds``
     - copy of the GDS that sign-off read, the top's with the tile merged in
   * - abstract
     - ``NAME.lef``
     - the tile's abstract, and write_abstract_lef on the top's database,
       with the supply pins on M6 (tile) and M7 (top)
   * - timing
     - ``nlm_tile_CORNER.lib``, ``nlm_top_MODE_CORNER.lib``
     - write_timing_model, one session for each corner (slow, typical,
       fast) and, at the top, each mode (func, bypass), on sign-off's
       parasitics
   * - netlists
     - ``NAME.v``, ``NAME.pg.v``
     - write_verilog on the database, the logical netlist without taps and
       fill, and the LVS netlist with every cell and the supplies
   * - parasitics
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - copy of sign-off's extraction
   * - constraints
     - ``sdc/MODE.sdc``, ``sdc/views.sdc``
     - copy of the mode files as sign-off read them, and the timing views'
       constraints
   * - power
     - ``nlm_top.upf``, ``nlm_top_bumps.csv``
     - copy of the power intent and the bump map

The mode constraints source sign-off's SDC helper (``/opt/signoff/sdc.tcl``),
which is not handed off. The timing views carry no derate, so the receiver
must apply the constraints' derates.

Every view is read back once by the tool that takes it, and ``make handoff``
fails if one cannot be read. The layout tool loads each abstract with each
timing view into an empty design and checks the pins, supply pins,
obstructions, port capacitances and arcs. It reads each SPEF onto its netlist
and fails on any net with loads that has no parasitics, reads the mode
constraints and the UPF, and links the LVS netlists against the layouts. The
simulator compiles the logical netlists with the tile netlist and the SRAM
models of ``tb/models``, and KLayout opens both GDS files. The reports are in
``build/handoff/checks/``. ``make handoff-case`` shows the checks refusing a
truncated abstract, an abstract without supply pins and a SPEF with one net
missing.

``build/handoff/MANIFEST`` lists every file with its size, hash and origin,
the commit and whether the tree was dirty, whether sign-off read the same
layouts, and the figures that rest on the typical-only SRAM models. These
are estimates: every SS and FF slack through an SRAM, and the SRAM power at
every corner. Both GDS files hold the SRAMs as empty black boxes, because
the kit has no SRAM layout.
