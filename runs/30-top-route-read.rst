Run 30: the rebuilt top's detailed route, signed off without its ECO, and the ECO's reroute
============================================================================================

The top rebuilt at dc8a576 in run 29 (R14's table, the shift mode's constant
at the scan flops' SE pins, the lane-slot floorplan check) was routed from
its saved global-route database. Its ECO and full reroute take as long again
as the route, so the route alone was taken to the fill and final stages in a
build folder of its own (``make gds-top ECO=0``, d420078) and signed off in
both modes while the ECO ran. Commits: 8a4356f (the ECO's register move),
d420078 (``ECO=0``), aa4a193 and 4baa79e (trials).

The detailed route
------------------

``make gds-top`` from run 29's ``5_2_route`` stamp, eight threads: the
route took 2 h 25 min 35 s (peak 23.4 GB) and ended with six markers, all on
M6. Violations after each iteration (run 29's stopped run gave the same first
three)::

   iteration     0       1       2      3    4    5   6   7   8   9 ... 51
   violations    33,422  10,314  10,836 1,434 327 130  76  50  50   8 ...  6
   minutes       35      41      14     9.5  ...

The first two iterations take most of the time; from iteration 3 the count
falls as run 25's did. The six markers (``build/tess_top/reports/5_2_route_drc.rpt``)
lie at x 514.6 um, on the east edge of ``u_tile_13`` and ``u_tile_12``'s
obstructions: shorts and spacing between record nets (``record[396]``,
``[401]``, ``[420]``, ``[435]``) or ``broadcast_395_column_6`` and the tile,
the same kind and place as trial r13's five (run 28) and run 25's one.
The tile's abstract (``views/tess_tile.lef``, 45.954 um wide) covers M6 with
one obstruction from x 0 to 45.023 um and has no M6 pin but its supply
straps, so a 0.931 um strip of M6 stays open along each tile's east edge; in
tiles 12 and 13 (x 469.584 um) the obstruction ends at 514.607 um, where
every marker lies. That the top's wires in that strip cause the markers was
read from these figures, not tried.
Wire length 2,237,053 um, no signal wire above M7, no antenna violation.

The ECO's register move
-----------------------

The ECO moves ``u_reset/south_reset_n`` beside its loads and removes the
wire repeaters behind it. On this build the global-route stage's repair put
``rebuffer62413`` beside the register, ahead of the four ``wire*``
repeaters, so the move found no repeater on the register's own net and would
have stopped the ECO. It now takes ``rebuffer*`` buffers as repeaters too
(8a4356f). ``scripts/trials/eco_on_guides.sh`` on the global-route database
(guides' parasitics) then removed the five buffers and moved the register
from y 343.7 to 99.6 um, and the stage's repair read func setup +0.7 ps and
flow hold +10.0 ps.

The route alone, signed off
---------------------------

In a build folder of its own, holding copies of the tile's build and of the
top's through ``5_2_route.odb``: ``make gds-top ECO=0 TOP_LATE_THREADS=4``
(fill, final stage and GDS, 6 min), then ``signoff run
signoff/tess_top.toml -j 6`` in a second checkout of d420078 whose
``build`` was that folder (1 h 59 min)::

   SIGNOFF FAIL tess_top (not signed off): 21 passed; failed: ir, clocks, rebuilt, levels, record; open: mutants, routing, slack, electrical; not applicable: lock, frozen, antenna, faults

=======================  ==========================  ==========================
route alone, extracted   func                        shift
=======================  ==========================  ==========================
setup WNS, SS            -51.3 ps (65 endpoints,     +3,289.1 ps
                         TNS -0.66 ns)
setup WNS, TT / FF       +220.5 / +251.7 ps          +3,344.5 / +3,375.7 ps
hold WNS, SS / TT / FF   -9.9 / -12.9 / -31.1 ps     the same
                         (1, 4 and 21 endpoints)
data slew over 320 ps    348 pins at SS, 23 at TT,   the same
                         19 at FF
=======================  ==========================  ==========================

- Setup: the worst path runs from ``u_dispatch/lane_triangle[79]`` into
  ``u_tile_1/in_triangle[1]``, then ``u_setup``'s word registers (-34.2 ps)
  and ``u_reset/south_reset_n`` into the queue (-23.1 ps), the register that
  the ECO moves. The wave link meets.
- Hold: ``scan_in[1]`` into ``u_tile_2/scan_in[2]`` binds at TT and FF, and
  one staging scan path at SS. The ECO repairs hold.
- Clock slew: 88.6 ps at TT against 60 at ``u_reset/column_reset_n[6]``,
  43 of 11,498 clock pins: the far registers of clock leaves, which the ECO's
  leaf split serves.
- Static drop (typical-only SRAM power, an estimate, and without the tiles'
  own power, below): VSS 2.09% against 2.0% at
  ``clkbuf_0_clock_register_tap_59_out`` (371.1, 225.7 um), VDD passes
  (run 25, with the tiles' power: VSS 1.89%).
- Routing: the route's six M6 markers.
- DRC windows (616 of 3,080), LVS, the grid, macros, the bench (16 of 16),
  coverage, gate-level simulation, crossings, equivalence, structure and the
  SDC items pass. Mutants stay at 25 of 30.
- ``rebuilt`` stops because the top's views were not written from this
  database (the ECO's database is the one whose views go into ``views/``);
  ``levels`` fails because the second checkout's build folder held no run of
  the tile's own sign-off (the main build's ``build/signoff/tess_tile`` is
  run 29's pass); ``record`` fails because the run was not recorded: its
  figures are not the top's final ones. The ``lock`` item had no lock to
  compare in the second checkout.
- The power item read 134.6 mW against run 25's recorded 325.1 mW: it
  counted the SRAMs (93.7 mW) and the top's own cells (40.9 mW; run 25:
  30.2), but not the tiles' own power, which sign-off takes from the tile's
  own run, and the second checkout's build folder held none (the power item
  printed no "each tess_tile counts with" note, and ``make
  power-levels-top`` on this run fails for that reason). The tiles' 200.5 mW
  of run 25 are missing from the figure, and so from the static drop, which
  can only read higher with them.

The sign-off run's own figures line::

   synth_cells=40397 cell_area_um2=10604 wire_length_um=2.2371e+06 power_mw=134.59 setup_slack_ns=-0.051315 hold_slack_ns=-0.031058 timed_endpoints=74314

Own checks on the same final database (``make ECO=0``)::

   make check-floorplan-top-final
   pass: 2249 ports on their edges, wave lanes in order in their 20 um slots about the centre
   pass: signals up to M7, supply pins on M9
   pass: 11498 scan flops, 11498 in chains of 23 to 1909
   CHECK PASS: floorplan and scan targets of build/tess_top/db/6_final.odb

   make check-route-top
   11498 registers, widest u_staging/read_bank_clone_220/QN with 24 sinks, 0 over 24
   SLVT 302 of 63286 cells, 0.5%
   CHECK PASS: fanout, clones, SLVT share of build/tess_top/db/6_final.odb

   make scan-top
   clk 63548 chains together, against 63548 flops on clk in the netlist
   axi_clk 46 chains together, against 46 flops on axi_clk in the netlist
   SCAN PASS

The first is the lane rule of bf5887d on a final top, which issue 28's item 3
asks for. ``flat-timing`` was not run on this database: the ECO changes
every figure that it reads. The picture (``30-top-route-read.png``) is this
final database (``make image-top-final ECO=0``).

The ECO
-------

``make gds-top`` went on from the route to the ECO stage
(``flow/tess_top/eco.tcl``), whose session printed, at SS with the routed
database's extraction::

   routed, extracted, func: setup WNS -51.3 ps, TNS -661.6 ps, hold WNS -28.7 ps
   routed, extracted: 348 slew and 0 capacitance violators
   eco: u_output_queue/link_ready$_DFF_P_ input 0.9 ps, output 52.2 ps, hold 55.2 ps: 0 clock delay buffers
   eco: split or moved 17 clock leaves
   eco: removed 5 repeaters (rebuffer62413 u_reset/wire50153 ... u_reset/wire50150) after u_reset/south_reset_n$_DFF_P_, moved it from 340.5, 343.7 to 341.2, 99.6
   [INFO RSZ-0034] Found 145 slew violations.
   [INFO RSZ-0038] Inserted 160 buffers in 136 nets.
   setup repaired, func: setup WNS 0.9 ps, TNS 0.0 ps, hold WNS -75.5 ps
   [INFO RSZ-0046] Found 1513 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1295 hold buffers.
   repaired, flow: setup WNS -480.9 ps, TNS -1277487.5 ps, hold WNS 10.0 ps
   repaired again on placement parasitics: 1 slew violators
   eco: 98681 instances, took the wires off 67290 nets

The flow mode's setup figure is the free ``scan_en`` into the tiles' scan
enables, which neither sign-off mode times (runs/18). Hold after the setup
repair (-75.5 ps) is worse than on
the routed database (-28.7 ps) because of one path:
``scripts/trials/eco_hold_steps.tcl``, which applies the stage's edits in
turn on the routed database and its SPEF, reads func hold -28.7 ps
(``scan_in[1]`` into ``u_tile_2``) after the clock leaf splits and -76.1 ps
after the register move, at ``u_reset/south_reset_n`` into the SI pin of
``u_reset/pin_reset_n``, its scan successor, which stays 244 um north while
the register moves south on another clock leaf; the slew and setup repairs
leave it at -75.5 ps. The leaf splits move func setup from -51.3 to
-57.7 ps in that reading, where their new nets have no extracted wire. The
hold repair, in the flow mode with its 10 ps margin, then found 1,513
endpoints and inserted 1,295 buffers, over four times run 24's 298; how
many of them the margin alone asks for was not read.

The reroute's first iteration ended with 35,099 violations (the first route:
33,422). About 90 minutes into the reroute, at 80% of its second
iteration (17,016 violations), the kernel ran out of memory and killed the
stage's OpenROAD (20.9 GB resident): the sign-off run of the route alone was
then in its DRC windows at six cores beside it. The stage saved nothing, so
the next session runs the ECO again from the saved ``5_2_route.odb``
(``make gds-top``), with nothing else beside its route.

An incremental route for the ECO
--------------------------------

The ECO takes every signal wire off and routes again from the guides, which
on this top costs as much as the first route. An incremental route, with only
the nets that the repair made or changed unwired and a retry that unwires an
instance's nets where the router stops with DRT-1231, was tried on the routed
tile (``scripts/trials/eco_incremental_tile.tcl``, 172 hold buffers at a
12 ps margin). The changed nets had no wires left after the incremental
global route, and the router read all 218,494 guides and assigned tracks for
every net, as the tile's full route does: 2,151 and 259 violations after
iterations 0 and 1, in about 5 and 8 minutes at four threads, against 7 and
8.5 for the full route. It was stopped there, since it routes the whole
design, and the ECO keeps its full reroute.

The table's empty flag
----------------------

``tess_table``'s ``empty`` output, which ``STATUS.TABLE_EMPTY`` registers,
counts the SRAM words, the wait registers and the next-word register, but not
a read in flight. When the table's last SRAM word is read into the
next-word register, the flag reads 1 for that cycle while the word is still
held in the table. ``scripts/trials/table_empty_probe.sv`` (Icarus, the
table alone) prints one such cycle on dc8a576's RTL and none with
``sram_clear`` (which includes the read in flight) in the term. The top bench
does not check the flag. The RTL is not changed here: the routed top is of
dc8a576, and a change would start the top again from synthesis.

Not done in this run
--------------------

- The ECO (killed by the kernel for memory, above), and after it the fill
  and final stages, the GDS, the top's views, its sign-off run in both modes,
  flat timing and the own checks on the ECO'd top. The build folder keeps the
  top through ``5_2_route.odb`` (stamps of d420078), so ``make gds-top``
  starts at the ECO.
- The six M6 markers at the east edge of tiles 12 and 13 and the VSS drop
  are read, not mended. The power and drop figures of this run leave out the
  tiles' own power; the main build's sign-off run will count it.
- ``views/`` still holds run 25's top views.
- ``constraints/tess_top.func.sdc``'s comment on ``rst_n`` and the table's
  empty term wait for the next build of the top from synthesis.
- ``flow/late.tcl`` says that the platform's later FF file of the RVT SIMPLE
  cells is left out, but on this machine the 211120 file that it reads is a
  link to that later file (the STA-1111 warnings in every late stage's log).
  The script is an input of every late stage of both levels, so the comment
  waits too.
