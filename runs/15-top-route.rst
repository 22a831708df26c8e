Run 15: the top's global route with global-route parasitics, and its route without repair
==========================================================================================

.. image:: 15-top-route.png

The picture is of the saved global-route database (``5_1_grt.odb``, cells
and supply grid; the global routes are not drawn): the 16 tiles in two rows of
eight, the two table SRAMs at the north edge and the 16 staging SRAMs along the
south edge.

``make route-top`` at 6d18a3a from the tree database of run 14 (the same
committed scripts up to the tree; the database was built in a side folder and
copied into ``build/``, whose stamps hold content hashes). The top's late
stages run on eight threads (``TOP_LATE_THREADS``).

The tile's late stages were rebuilt three times in this session, because each
change to the shared ``flow/global_route.tcl`` restamps them. Each rebuild at
four threads gave views equal byte for byte to the committed ones. The tile's
whole sign-off run, repeated after the second and after the third rebuild
(``signoff run signoff/tess_tile.toml --record``), gave SIGNOFF PASS both
times with the figures of runs/signoff.csv unchanged (setup +196.4 ps, hold
+6.7 ps). The top's settings now live in ``flow/tess_top/global_route.tcl``,
which only the top's stamp reads, so later top changes leave the tile alone.

What global-route parasitics show
---------------------------------

A script on the tree database (not committed; the flow's global-route
settings, then ``write_db`` before any repair) routed it in 23 min 18 s, with
the result of run 14 (no overflow, 2,152,061 um, 61,214 nets), and timed it
with global-route parasitics::

   flow mode: setup WNS -623.9 ps, TNS -2145317.9 ps, hold WNS -328.6 ps
   func mode: setup WNS -421.4 ps, TNS -126919.5 ps, hold WNS -328.6 ps

The worst hold path (fast corner) is the tree's, not the data's::

   u_staging/line_valid[12] CLK at 372.7 ps, data at u_stage_a_0/u_macro/ce_in 660.7 ps
   capture: clkbuf_leaf_6_clk/Y 409.9 ps, u_stage_a_0_clock_tap/Y +303.6 ps,
            wire to u_stage_a_0/u_macro/clk +228.7 ps, clock pin at 942.2 ps
   slack -328.6 ps

``u_stage_a_0_clock_tap`` sits beside the tile clock pin that it taps, at
(119.2, 159.6) um, and drives 177 um to the SRAM's clock pin at (12.1, 89.8)
um. The worst setup path in func mode, ``u_dispatch/base[6]`` to
``u_dispatch/lane_triangle[11]``, has its launch clock at 875.9 ps and its
capture clock at 619.0 ps (slow corner): the registers' own tree, balanced with
placement estimates (mean 616.6 ps, run 14), spreads by about 250 ps with
global-route parasitics. The data path adds wire buffers of 100 to 200 ps
each on the way across the dispatcher.

With placement parasitics, read from the tree database by a script (not
committed) in func mode at the slow corner, the tree step had left::

   clk registers   8,859 pins, mean 611.6 ps, 558.8 to 748.4 ps
   tile clock pins    16 pins, mean 435.3 ps, 400.9 to 467.1 ps
   SRAM clock pins    18 pins, mean 586.3 ps, 517.2 to 696.5 ps

The same script on the saved ``5_1_grt.odb``, with
``estimate_parasitics -global_routing`` (which reads the routes saved in the
database: its func-mode WNS, -421.4 ps setup and -328.6 ps hold, equal those
of the session that routed it)::

   clk registers   8,859 pins, mean 696.7 ps, 574.0 to 906.3 ps
   tile clock pins    16 pins, mean 622.4 ps, 479.6 to 777.6 ps
   SRAM clock pins    18 pins, mean 821.7 ps, 603.0 to 1072.0 ps

The tile pins move 187 ps later on average and up to 310 ps; with the tile's
204.8 ps insertion delay, the tiles' registers see the edge at up to 982 ps
against the top registers' mean of 696.7 ps. The SRAMs move up to 375 ps.

Cause, as far as it was traced: the tree step (``flow/cts.tcl``,
``flow/tess_top/clock.tcl``) balances the tile pins, SRAM taps and registers
with placement parasitics, which estimate each clock net as a Steiner tree on
M5, and the global router does not route the top's clock nets that way. The
guides saved in ``5_1_grt.odb`` were read for all 1,122 clock nets by a script
that was not committed. Guide boxes include one box a layer at each pin for
access, so their summed length overstates a many-pin net; the two- and
three-pin nets of the trunk show the detours plainly::

   net                     pins  half perimeter  guide length
   delaynet_46_clk            2          73.1 um      193.8 um
   clknet_1_0_0_clk           3          89.3 um      234.8 um
   clknet_1_0_3_clk_regs      3         108.9 um      314.1 um
   delaynet_41_clk            4          62.6 um      221.7 um  (45 M2/M3 guides beyond pin access)

Beyond two M2 or M3 guides a pin, the sink nets (``clknet_*leaf*``) hold
1,140 more, and the delay chains 59: some clock wire runs on M2 and M3, at
46 and 36 ohm/um against M5's 19. In the OpenROAD pull request that added the
global router's ``-clock`` layer range ("grt: layer restrictions"), the range
is given only to clock nets that reach no leaf sink, as far as its diff shows;
a script (not committed) then tried it on the installed version with the
tile's tree database: a global route with two congestion iterations and
``set_routing_layers -signal M2-M6 -clock M5-M6`` left 287 of the tile's 322
sink nets (``clknet_*leaf*``) and 51 of its 92 other clock nets with no M5 or
M6 guide at all. The ``-clock`` range therefore does not hold the nets that
reach sinks, and at the top those take the signal range, M2 to M8. Not
measured: how the move splits between detour and layer.

The repair that was tried
-------------------------

The flow's global-route stage, with its repair, at eb9a5c6 (hold repair
already left out at the top)::

   repair_design: 258 slew violations, 386 buffers in 246 nets, 12 resized
   repair_timing -setup: 9,405 endpoints, WNS -623.9 -> -526.7 ps (u_tile_13/scan_en),
                         83 buffers, 431 resized, 9 cloned
   global_route -end_incremental: [ERROR GRT-0116] Global routing finished with congestion

The incremental route ran for 50 minutes before it failed. The top's stage now
leaves every repair step out (``repair_steps`` is empty in
``flow/tess_top/global_route.tcl``), and the routed database goes to sign-off
with every miss as it stands. Repair waits for a tree that holds with routed
parasitics.

The route without repair
------------------------

``make route-top`` at 6d18a3a: the global route gave the same result in
27 min 21 s, with the slacks above, and saved ``5_1_grt.odb``::

   Total   29343036   3518697   11.99%   0 / 0 / 0
   repair steps at this level:
   repaired at global route: setup WNS -623.9 ps, TNS -2145317.9 ps, hold WNS -328.6 ps

Detailed routing (eight threads, up to 64 iterations) converged with no
violation after eight optimization iterations, in 1 h 26 min 37 s (peak
memory 34.0 GB)::

   violations after each iteration: 17972 3633 2652 230 43 8 2 1 0
   Total wire length = 2005339 um.   Total number of vias = 646015.
   M2 252472  M3 699066  M4 380713  M5 411077  M6 166341  M7 95668 um
   [INFO ANT-0002] Found 0 net violations.

So the floorplan, the column distribution of the table word and the M8 setting
of run 14 route cleanly, and detailed routing of the top takes about an hour
and a half on eight threads.

Next
----

- Build the top's tree again so that it holds with routed parasitics: measure
  the arrivals for the delay chains and SRAM taps with global-route
  parasitics of the clock nets rather than placement estimates, and keep the
  trunk's buffers where its wires can run straight (the designed trunk and
  H-tree of ``top-clock-trunk``). The sink nets need their layers by another
  means than ``set_routing_layers -clock``, or an estimate that counts M2 and
  M3.
- Then repair at global route again, and route.

Final database
--------------

Fill and the final stage then ran (``6_final.odb``, netlist, SPEF, SDC). The
final stage's timing with its own extraction, in the sign-off constraints::

   extracted: setup WNS -504.0 ps, TNS -117471.2 ps, hold WNS -228.0 ps
   setup: u_dispatch/base[6] -> u_dispatch/lane_triangle[11]      -504.0 ps
   hold:  u_dispatch/lane_triangle[107] -> u_tile_7 (tile pin)    -228.0 ps
   hold:  u_staging/line_wave[1][30] -> u_stage_b_3/u_macro       -180.1 ps
   max slew: 365 pins over 320 ps, worst wire40259/A 913.0 ps

Those figures are not whole: reading the SPEF back, OpenSTA gave more than
1,000 ``STA-1652`` warnings ("pin axi_clock_delay_0:12 not found", and the
same for ``u_table_hi_clock_tap`` and ``broadcast_*_column_*``). The tree and
distribution scripts give each buffer's output net the buffer's own name, so a
node ``name:12`` of such a net reads as pin 12 of the instance, and those
nodes' parasitics are dropped.

The project's own scripts on the final database:

- ``make check-route-top``: CHECK PASS (register fanout, clones on chains,
  SLVT share).
- ``make check-floorplan-top-final``: die aspect 1.596:1 passes and the pins
  pass; two channels fail, ``u_tile_9`` to ``u_tile_11`` and ``u_tile_8`` to
  ``u_tile_10`` at 12.366 um against 12 um. The run was stopped in its macro
  section so that the session could land; its later sections did not run.

A ``make gds-top`` and a ``make image-top-final`` started side by side raced
on the shared stamp files: both rewrote unchanged stamps, and the top's
floorplan to tap-cell stages ran again before the runs were stopped. The
rebuilt databases were equal byte for byte to the earlier ones, and their
dates were set back. ``Makefile`` now writes each make's temporary stamp under
its own name, so that an unchanged stamp is never touched.

Not run in this session: the top's GDS, its sign-off run, ``scan-top``,
``xcheck-top-netlist`` and flat timing. The routed database is kept in the
build folder; the tree is to be built again before the top's sign-off counts.
