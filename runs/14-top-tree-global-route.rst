Run 14: the top from synthesis with the table word changes, to global routing
==============================================================================

``make route-top`` as committed at 8f1f03e (the column buffers and the tied
table bits of run 13), run in a side build folder from synthesis, with the
tile's committed views. Synthesis, floorplan, scan, grid, taps and placement
ran as before; placement gave each of the 1,088 tied tile pins its own tie cell
(1,147 ``TIELOx1`` in all). No layout picture is committed, because no routed
database exists.

Clock tree
----------

The tree step distributed 458 nets by column (444 table bits and 14 shared
lane-triangle bits)::

   clk registers' mean arrival 616.6 ps, tile insertion 204.8 ps
   axi_clk delayed by 22 buffers: mean arrival 622.4 ps against clk 616.6 ps
   after the tree: setup WNS -642.6 ps, TNS -2002432.0 ps, hold WNS -226.0 ps
   [INFO RSZ-0032] Inserted 12159 hold buffers.
   legalized: setup WNS -617.5 ps, TNS -1775616.7 ps, hold WNS 0.5 ps

These are the flow mode's figures, in which ``scan_en`` is free and carries the
scan ports' 188 ps budget; its paths to the tiles set the WNS. Read in the
functional mode with placement parasitics (a script on the saved database)::

   func mode, placement parasitics: setup WNS -356.6 ps, TNS -114014.6 ps, hold WNS -22.8 ps
   u_table_hi/u_macro/addr_in[0]   required 1357.0  actual 1713.6  slack -356.6
   u_output_queue/entry_valid[0]/D (hold)                          slack -22.8

Delay chains can only add, so several clock pins end later than their targets:
tile pins at 406.7 to 473.0 ps against 411.8 ps, the staging SRAMs at 556.3 to
696.5 ps against 566.6 ps. ``u_table_hi`` ends at 514.5 ps, early.

Global routing
--------------

The flow's global route (100 congestion iterations) had not converged after
45 iterations and about two hours, and was stopped. Two variants of the
distribution step were tried in side folders from the same placement, each
through the tree to the flow's global route, with scripts that were not
committed: the south-row pins in a tile's outer thirds fed from the column
channels, first by buffers at the channels' mouths on the trunk itself, then
through a buffer at each channel's top. Neither had converged (27 and 20
iterations) when they were stopped.

Each tree database was also routed with two congestion iterations, and the
congestion report counted by place (overflow summed over gcells at least 2 um
inside a tile):

================================================  ========  ===============  =================
database and setting                              overflow  vertical inside  horizontal inside
================================================  ========  ===============  =================
as committed (8f1f03e)                            99,775    10,167           1,701
outer thirds, mouth buffers on the trunk          142,056   9,039            9,609
outer thirds, through channel-top buffers         87,494    10,029           1,580
as committed, M8 named top layer, no M8 capacity  3,697     53               1,800
================================================  ========  ===============  =================

Cause
-----

Every overflowing vertical gcell inside a tile had a capacity of 0, although
M7 over tile 0 carries only ten supply straps (five pairs, 0.544 um wide) and
no obstruction. The global router's ``extendObstructions`` gives the lowest
and the highest routing layer the macro obstruction of their only neighbour:
with M7 as the top routing layer and the tile's abstract blocking M1 to M6, M7
over every tile was blocked. The routes that converged in run 13 therefore went
down the column channels, and the post-tree database, with its clock nets and
12,159 hold buffers in those channels, did not fit. This is also why run 12
saw no M7 over the tiles.

``flow/global_route.tcl`` now names M8 as the top's top routing layer in
global routing, with an adjustment of 1.0 so that it has no capacity; the
detailed router reads the M2 to M7 range again. With two iterations the
overflow fell from 99,775 to 3,697, and M7's use from 2.91% to 5.82%. The
horizontal overflow that is left lies on the tiles' clock nets and their delay
chains at the west-edge clock pins (``clknet_leaf_*``, ``delaynet_*``).

The change is in the script that both levels share, so the tile's late stages
are stamped anew and rerun; for the tile the script does the same as before.

The flow's global route with this change, on the same tree database
(``make BUILD=<side folder> .../5_1_grt.odb``), converged: no overflow on any
layer after 23 min 40 s, 2,152,061 um on 61,214 nets, M7 3.90% used::

   Total   29343036   3518697   11.99%   0 / 0 / 0
   global route: setup WNS -623.9 ps, TNS -2145317.9 ps, hold WNS -328.6 ps

Those slacks are the flow mode's with global-route parasitics (``scan_en``
free). The stage's repair after routing was still running when the session's
runs were stopped, so no ``5_1_grt.odb`` was saved; the next run starts from
the tree database again.
