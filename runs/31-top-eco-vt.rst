Run 31: the rebuilt top's ECO, a threshold-voltage swap stage, and its sign-off
=================================================================================

The ECO of the top rebuilt at dc8a576 (R14's table, the shift mode's constant
at the scan flops' SE pins, the lane-slot floorplan check) ran again from run
30's saved ``5_2_route.odb``, this time with nothing else beside it, and went
on to fill, final stage, GDS, the views and the whole sign-off run. Commits:
8239cf8 (an obstruction over the tiles' open M6 strip before the reroute),
f5e3dac (the swap stage), b481a03 (the views).

The ECO and its reroute
-----------------------

``make gds-top`` (eight threads) from run 30's ``5_2_route`` stamp. The
stage's session printed the same figures as run 30's killed one up to the
reroute (routed and extracted func setup -51.3 ps, hold -28.7 ps, 348 slew
pins; 17 clock leaves split; the reset register moved 244 um south; 160 slew
buffers; func setup +0.9 ps after the repair; 1,295 hold buffers for flow hold
+10.0 ps), then::

   eco: 98681 instances, took the wires off 67290 nets
   eco: 16 M6 obstructions over the tiles' open edge strips

The 16 obstructions (8239cf8) close the 0.931 um strip of M6 that the tile
abstract's obstruction leaves open along each tile's east edge, where every
marker of runs 25, 28 and 30 lay. They were tried first on run 30's routed
database (``block_tile_edge_strips``: 16 rectangles, x from 45.023 um to the
tile's 45.954 um edge, over each tile's height).

The reroute took 2 h 3 min 46 s (peak 21.3 GB; the whole stage 2 h 23 min)
and ended after 58 iterations with three markers::

   iteration     0       1       2       3      4    5   6   7 ... 57
   violations    35,249  11,498  11,486  1,663  353  141 83  31 ...  3

All three are one via stack of ``record[401]`` at x 514.3, y 158.1 um, inside
``u_tile_13``'s M4, M5 and M6 obstructions (shorts), 0.3 um west of the tile's
M6 strip, in the column channel beside the tile where run 30's markers of the
same net lay (y 158.5 um). The strip is closed and no marker lies in it; the
router's last wire on this net went into the obstruction instead. No antenna
violation.

The stage's extraction after the reroute read, at SS and FF::

   eco, extracted, func: setup WNS -74.8 ps, TNS -10088.1 ps, hold WNS -14.5 ps
   eco, extracted: 69 slew and 0 capacitance violators

297 of the 303 setup endpoints start at ``u_reset/south_reset_n``: after its
move the hold repair buffered the register's whole output net, ahead of the
functional load ``u_reset/_12_`` as well as of the scan successor's SI pin,
for which it was meant (``hold64688``, ``hold64461``, ``hold63413``: 240 ps at
SS). The rest are ``u_setup`` word registers and two ``u_dispatch`` lane
registers. Hold misses at nine endpoints, all lane and broadcast registers
into ``u_tile_9`` and ``u_tile_11`` (worst ``lane_valid[11]`` into
``u_tile_11/in_valid``, -14.5 ps at FF).

The swap stage
--------------

A second full reroute costs as much as the first, so the setup misses were
taken by threshold-voltage swaps alone, which keep each cell's footprint and
pins and so need no route (``flow/tess_top/eco_vt.tcl``, a stage of its own
between the ECO and fill, ``5_2_vt``). It reads an extraction of the ECO's
database and runs ``repair_timing -setup -sequence vt_swap -setup_margin 5``
in func mode, and stops if any instance is added, removed or moved. Without
the incremental global route opened first, ``repair_timing`` crashed (signal
11 in ``grt::GlobalRouter::addDirtyNet``, from the master swap's callback). A
trial without the margin swapped 15 cells and read +1.0 ps. The stage::

   setup swapped, func: setup WNS 5.1 ps, TNS 0.0 ps, hold WNS -14.5 ps
   setup swapped, flow: setup WNS -491.1 ps, TNS -1341227.6 ps, hold WNS -14.5 ps
   eco_vt: 19 cells swapped

Nineteen cells to SLVT: the reset path's ``u_reset/_12_``, ``hold63413``,
``u_output_queue/_31256_`` and ``_31265_`` and three fanout buffers, eight
``u_setup`` cells and three ``u_dispatch`` cells. Hold is unchanged. The flow
mode's setup figure is the free ``scan_en``, which neither sign-off mode
times (runs/18). The final stage's own extraction then read setup +5.5 ps
and hold -14.6 ps.

The stage took three forms in this run:

1. f5e3dac extracted in the stage's own session and saved after it. The
   saved database lost the router's patches, as run 24's ECO had: the first
   sign-off run's LVS found 11 shapes of the database missing from the GDS
   (``gds/wires``) and 42 nets open. That run was stopped after its LVS item.
2. 56d0eca reads the extraction from a session of its own
   (``flow/tess_top/eco_extract.tcl``). The second sign-off run (below) passes
   ``gds/wires`` and still finds the same 42 nets open: each is a net of a
   swapped cell, and ``u_setup/_2247_``, read on the final database, has no
   wire at all. With the incremental global route open, the swaps took the
   wires off every net of each swapped cell. A plain ``swapMaster`` of the same
   19 cells in a session without the route, on the ECO's database, keeps all
   44 nets' wires.
3. 48de648 splits the stage: ``eco_vt.tcl`` chooses the swaps and saves
   nothing, and ``flow/tess_top/eco_vt_apply.tcl`` makes them by plain
   ``swapMaster`` on the ECO's database in a session of its own, and stops if a
   swapped cell's net has no wire, if a cell is not the master that the choice
   started from, or if the footprint differs (seen to stop on a list that
   names the wrong starting master). On run 31::

      eco_vt_apply: 19 cells swapped, 42 nets keep their wires

   and ``signoff run signoff/tess_top.toml --only lvs --out
   build/signoff/lvs31 -j 3`` on the final database that follows (10 min)::

      FAIL  lvs          6 of 7 items passed, 601 s
              fail shorts: 1 shorts: VDD to record[401]

   The opens are gone; the short is the router's via stack of
   ``record[401]`` inside ``u_tile_13`` (above), whose M4 to M6 shapes
   overlap the tile's ``VDD`` in the merged GDS.

A trial of hold and slew repair by the same kind of swap
(``scripts/trials/eco_vt_hold_slew.tcl``) slowed ``lane_valid[11]`` from
LVT to RVT, which took its path into ``u_tile_11`` from -14.5 to -5.9 ps with
469.3 ps of setup left, and then OpenSTA stopped with signal 6 (an index check
in its graph after ``replace_cell``), so the flow does not use it.

Own checks on the final database
--------------------------------

On the final database of 48de648::

   make check-route-top
   SLVT 388 of 64753 cells, 0.6%
   CHECK PASS: fanout, clones, SLVT share of build/tess_top/db/6_final.odb

   make check-floorplan-top-final
   pass: 2249 ports on their edges, wave lanes in order in their 20 um slots about the centre
   pass: signals up to M7, supply pins on M9
   pass: 11498 scan flops, 11498 in chains of 23 to 1909
   CHECK PASS: floorplan and scan targets of build/tess_top/db/6_final.odb

   make check-views-top
   VSS: 32 shapes on M9
   CHECK PASS: 2249 signal pins, VDD and VSS on M9, M1 to M7 blocked in build/tess_top/views/tess_top.lef

   make scan-top
   SCAN PASS

``make -j2 views-top`` and ``make update-views-top`` wrote the
top's views from this database, one corner and one mode a session
(e38c006). The picture (``31-top-eco-vt.png``) is this final database
(``make image-top-final``). ``xcheck-top-netlist`` was not run.

Whole sign-off run
------------------

``signoff run signoff/tess_top.toml -j 12 --record`` on the final database
of 56d0eca, the second form of the swap stage, whose swaps had taken the wires
off 42 nets (started 09:09, beside the LVS run above, the views and flat
timing; the final database of 48de648 was written into the build folder
while this run was in its DRC windows, whose GDS windows had been cut before).
Its items, in the order they ended::

   PASS  lock, rebuilt, size, design, structure, bench (16 of 16), coverage,
         crossings, gatesim, equiv, placement, rtl, power, grid,
         drc (616 of 3,080 windows), corners
   OPEN  mutants      25 of 30 caught (83.3%, bar 85%), as in runs 26 and 29
   FAIL  lvs          fail shorts: 1 shorts: VDD to record[401]
                      fail opens: 42 of 71859 nets open (the swapped cells' nets)
   FAIL  parasitics   42 of 71512 loaded nets have no or partial parasitics, at SS, TT and FF
   OPEN  electrical   slew: 68 pins over at SS, 14 at TT, 13 at FF, both modes;
                      worst u_reset/south_reset_n$_DFF_P_/SI 417.6 ps, u_dispatch/_1963_/Y 377.9 ps
   OPEN  slack        34 of 36 items passed; fail hold/func/FF and hold/shift/FF:
                      -14.58 ps, u_dispatch/lane_valid[11]$_SDFF_PN0_/QN to u_tile_11/in_valid,
                      9 endpoints, 60.9 ps in all
   PASS  exceptions, clocks (16 of 16), constrained, sdc
   FAIL  ir           drop/VSS: 2.1371 % (at most 2), 15 mV at clkbuf_0_clock_register_tap_59_out (371.142, 225.72)

The run was stopped after 1 h 27 min, before its routing, levels, goals and
record items had ended, so it printed no summary line and recorded nothing
in ``runs/signoff.csv``.

Setup meets at every corner in both modes on this database. Its 42 unwired
nets carry no parasitics, so the paths through them read without their wire;
they are the nets of the 19 swapped cells, most on the paths that the swaps
repaired. The slack figures of the mended database are the stage's own
(+5.1 ps) and the final stage's (+5.5 ps, hold -14.6 ps); sign-off has not
timed it. The power item counted each tile with the 12.53 mW of the tile's
own run.

Flat timing
-----------

``scripts/flat_timing.tcl`` stopped in every session on the first final
database at ``can't rename "::port_set_case_analysis"``: f08f910 had removed
the rewrite of ``set_case_analysis`` and left the two lines that restored it.
6bad782 removes them. On the final database of 48de648, one session at a
time beside the sign-off run::

   make flat-timing-func-SS
   RESULT flat func  SS  setup WNS -56.2 ps TNS -503.0 ps  hold WNS 20.9 ps TNS 0.0 ps
   setup violators: 17 inside the tiles (-503.0 ps), 0 at the top (0.0 ps)
   CHECK FAIL: flat timing func SS, 1 problems

   make flat-timing-func-FF
   RESULT flat func  FF  setup WNS 123.1 ps TNS 0.0 ps  hold WNS -10.7 ps TNS -194.5 ps
   CHECK FAIL: flat timing func FF, 1 problems

The worst flat setup paths run from ``u_dispatch/broadcast[219]`` into
``u_tile_15/s01_prefix[219]`` (-56.2 ps) and from ``lane_triangle[79]`` into
``u_tile_1/s01_triangle[1]`` (-52.2 ps), where the top's timing through the
tile's Liberty view meets: paths into the tiles read worse flat than through
the view, as in runs 24 and 25. The worst flat hold path at FF is
``lane_triangle[73]`` into ``u_tile_10/s01_triangle[8]`` (-10.7 ps).
In shift mode::

   make flat-timing-shift-SS
   RESULT flat shift SS  setup WNS 2685.8 ps TNS 0.0 ps  hold WNS 20.9 ps TNS 0.0 ps
   CHECK PASS: flat timing shift SS

   make flat-timing-shift-FF
   RESULT flat shift FF  setup WNS 3073.1 ps TNS 0.0 ps  hold WNS -10.7 ps TNS -194.5 ps
   CHECK FAIL: flat timing shift FF, 1 problems

Shift-mode hold at FF misses on the same functional paths into the tiles as
func mode does.
