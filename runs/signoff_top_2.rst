Whole sign-off of the top
=========================

Run signoff-top-1 is the first whole ``signoff run signoff/nlm_top.toml
--record`` of the top, at ``-j 12``, on the routed top of top-route-4 with
the tile of tile-route-5 and the GDS merge of commit 8464030. It followed the
tile's whole run signoff-tile-3, whose power the top takes for each tile
(32.1 mW a tile on VDD_NLM).

Results
-------

The run was stopped at the session's end, with drc at 397 of 504 windows
and levels, goals and record not yet run. 28 checks had passed, lvs (7 of 7,
after the GDS fix), mutants, gatesim with BIST, coverage, crossings, clocks
and electrical among them. Two failed::

    FAIL  slack        81 of 84 items passed
    FAIL  ir           1 of 3 items passed
            fail drop/VDD_NLM: 8.1006 % (at most 1.6), 51 mV at u_tile4 (89.964, 273.423)
            fail drop/VSS: 6.484 % (at most 1.6), 40.8 mV at u_tile3 (604.476, 77.463)

The drop runs signoff-top-ir1 to ir3 counted no tile power, so this is the
first figure for VDD_NLM with the tiles' 32.1 mW each. The top's VDD_NLM and
VSS straps over the tiles (0.544 and 1.0 um at 10.8 um on M7) need the
same treatment that the spine had.

Slack
-----

One endpoint misses setup at SS in func, bypass and capture::

    fail setup/func/SS: -0.017935 ns (at least 0), hist_data[35] to u_input.in_data[35]$_DFF_P_/D;
         1 of 9108 endpoints miss, by 0.01793 ns in all

    0.4500    1.0659 ^ input external delay
    0.0308    1.0968 ^ hist_data[35] (in)
    0.0845    1.1812 ^ load_slew7086/Y (BUFx2_ASAP7_75t_R)
    0.1251    1.3063 ^ load_slew9324/Y (BUFx4_ASAP7_75t_R)       46.0 fF
    0.1863    1.4926 ^ hold12744/Y (BUFx4_ASAP7_75t_R)
              1.4927 ^ u_input.in_data[35]$_DFF_P_/D

The histogram pins sit at the middle of the south edge, and the input
registers at the centre of the spine, so the path crosses the centre channel
(46 fF on one repair buffer, whose 198 ps slew makes the hold buffer after
it take 186 ps). The hold buffer comes from the 30 ps of input hold margin
that the layout mode now repairs to, so that flat timing passes. The flow's
own timing of the same layout gave +32.3 ps at SS, and the difference on this
path was not traced in this session. The next step is an ECO on the
routed top that drives that wire with a stronger buffer, followed by the
timing checks.

