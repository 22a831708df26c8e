Run 11: the top's clock tree
============================

Trials of the top's clock tree on the placed top, with the tiles' views from
the tile's global-route database (a side build folder) and then from the
routed tile. They decided the top's tree as ``doc/plan.rst`` describes it
(Clock trees). No layout of these trials was kept.

With the tree builder as it stands, the first trial read views of the tile as
placed, whose clock nets had no tree yet; their Liberty gave an insertion delay
of 1,078 ps, and the builder delayed the register tree by more than a
nanosecond (a chain of 55 ``delaybuf_*_clk`` buffers). With views from the
routed tile (insertion 218 ps) the latency spread was still 339 to 1,003 ps,
and hold repair stopped at its buffer limit in both trials::

   after the tree: setup WNS -1785.7 ps, TNS -7545620.1 ps, hold WNS -1543.4 ps
   [INFO RSZ-0032] Inserted 14356 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The latest arrivals were the SRAMs. Hung on a leaf net of the register tree,
``u_stage_b_7/u_macro/clk`` came 353 ps after its leaf buffer over an
unbuffered wire, and a buffer of its own beside the pin still left it 133 ps
after the registers. The earliest were the AXI slave's registers: ``axi_clk``
has 46 sinks and a tree of two buffers (36 to 90 ps), against about 630 ps for
``clk``, and the paths between the two related clocks missed hold by up to
356 ps.

The top now finishes the tree after the builder (``flow/tess_top/clock.tcl``):
each tile pin is delayed to the registers' mean arrival less the tile's
insertion delay, each SRAM taps the nearest tile's clock net through a strong
buffer and is delayed to 50 ps ahead of the registers, and ``axi_clk`` is
delayed at its root to ``clk``'s mean arrival. On the placed top at the slow
corner:

=============================  ===================  ===================
figure                         leaf-net SRAM tap    tile-net tap, chains
=============================  ===================  ===================
clk registers' mean arrival    632.9 ps             632.2 ps
SRAM clock pins                up to 766.6 ps       570.1 to 687.9 ps
tile clock pins (target 414)   296 ps               403.6 to 455.4 ps
axi_clk mean arrival           84.6 ps              625.8 ps
hold WNS after the tree        −502.7 ps            −127.6 ps
=============================  ===================  ===================

Three SRAMs at the ends of the row (``u_stage_a_0``, ``u_stage_a_7``,
``u_stage_b_7``) and ``u_table_lo`` stay 45 to 106 ps later than their
targets, because their taps are furthest from a tile pin and a chain can only
add delay. The setup WNS after the tree in these trials is the flow mode's
``scan_en`` to the tiles, which neither sign-off mode times. The designed
trunk and H-tree to the tile pins that was asked for is not built. The tiles'
pins are reached by the builder's own tree and then evened out by delay chains.
