Run 39: make signoff from an empty build folder again, on a new machine
=======================================================================

Run 38's build folder was not on this machine, so the same command was
started from an empty build folder, at 06:28 UTC on 2027-01-01, from a clean
checkout of a364ca2::

   make -j2 -k signoff SIGNOFF_RUN_JOBS=6

a364ca2 differs from b4389d4 (run 38) only in the README, the integration
notes, ``signoff/pending``, run 38's record and a trial script that make does
not call, so every stage below was built by run 38's flow and RTL. The tile's
stages ran on four threads, the top's on four up to placement and on eight
from the tree stage on. This machine ran the tile's stages, and the top's up
to the tree stage, in about four fifths of run 38's time.

.. image:: 39-clean-route.png

The picture is the top's detailed route (``5_2_route.odb``, drawn by
``flow/image.tcl`` and ``flow/image.py`` as ``make image-top`` draws a
placement).

The tile
--------

Synthesis to the final stage took 32 minutes (06:28 to 07:00), and the four
views came out byte for byte equal to those in ``views/``. Its whole sign-off
run (``signoff-tile``)::

   SIGNOFF PASS tess_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   figures: bench_latency_cycles=13 synth_cells=21967 die_area_um2=5136.7 core_area_um2=4800.7 cell_area_um2=3233.8
            wire_length_um=87842 power_mw=12.532 period_ns=0.938 setup_slack_ns=0.19637 hold_slack_ns=0.006698
            timed_endpoints=13185 exceptions=2 excepted_endpoints=0

Every figure equals runs 29, 36, 37 and 38. The tile's own checks under the
same make passed: ``scan-tile`` (SCAN PASS), ``xcheck-tile`` (XCHECK PASS on
the RTL and on the final netlist), ``check-route-tile`` (CHECK PASS) and
``check-floorplan-tile-final`` (CHECK PASS).

The top up to its detailed route
--------------------------------

Synthesis to the grid took 3 minutes, placement 20 (to 06:51), the tree stage
28 (to 07:19) and the global-route stage 84 (to 08:43). The global-route
stage made its 16 M6 obstructions over the tiles' east strips before its first
route, which converged with no overflow (2,381,664 um). Its own lines, beside
run 38's::

                                   run 38                  run 39
   global route, func:             -232.0 ps, TNS -22,357  -234.5 ps, TNS -21,244.1
   setup repaired, func:           -4.6 ps                 +0.6 ps
   legalized and routed, func:     -80.4 ps, TNS -698.7    -95.9 ps, TNS -1,325.2
   setup repaired again, func:     -1.2 ps                 -0.4 ps
   hold repair (flow mode):        53 buffers, stopped     2,187 buffers, hold +10.0 ps
                                   (RSZ-0064) at -10.1 ps
   repaired at global route:       flow hold -10.1 ps      flow hold -3.1 ps

Run 38's hold repair stopped with RSZ-0064 at
``u_dispatch/lane_triangle[76]/SI`` after 53 buffers; run 39's named the same
endpoint in its first iteration, went on for about 50 minutes and met its
10 ps margin. Read from the stage's guides with ``scripts/trials/measure_guides.tcl``
(func mode at SS, propagated clocks): setup WNS -19.3 ps (run 38: -19.3 ps),
TNS -28.0 ps (-19.3 ps), hold WNS -3.1 ps (-10.1 ps); the registers' clock
arrivals 529.5 to 716.7 ps, mean 693.8 ps (533.8 to 731.9 ps, mean 697.1 ps).

The two builds ran the same flow on the same RTL with the same thread counts
on two machines, and made different tops: the global-route stage's first
figures already differ. Where they part was not traced.

The detailed route
------------------

``5_2_route`` (eight threads) took 1 h 33 min 47 s (peak 21.2 GB) and
ran its 64 iterations to the end with four markers left (2,234,318 um of
wire, 893,258 vias). Violations after each of the first iterations::

   iteration   0       1       2       3      4    5    6   7   8   9   10 ... 63
   run 38      33,057  9,910   10,612  1,470  377  106  60  19  19  1   1     (0 at 11)
   run 39      32,278  10,275  10,793  1,387  295  117  57  21  21  10  10    4

The four markers (``reports/5_2_route_drc.rpt``)::

   Short           M6  broadcast_416_column_6 against u_tile_12             514.293-514.607, 239.616-239.648 um
   Short           M6  broadcast_416_column_6 against VDD                   514.293-514.458, 239.616-239.648 um
   Short           M6  broadcast_416_column_6 against a block obstruction   514.607-514.739, 239.616-239.648 um
   Metal spacing   M6  broadcast_239_column_3 against a block obstruction   341.874-341.941, 248.576-248.608 um

``u_tile_12`` stands at x 469.584 um, so its abstract's M6 obstruction ends at
514.607 um and its closed edge strip runs from there to 515.538 um.
``broadcast_416_column_6``'s guide comes down M7 in the gcell column x 514.14
to 514.71 um and passes through M6 to M4 at y 241.68 to 242.25 um, inside the
tile's outline, where M6 is closed from the tile's obstruction across the
strip: the global router passed a via stack through M6 where the detailed
router has no room for it. ``scripts/trials/m6_guides_in_tiles.tcl`` lists
such M6 guide boxes: 360 on the global-route stage's database, all but this
one routed clean by the detailed router, so the listing is coarse.

The same script globally routes the two marked nets again alone, with the
wire repair's settings (``flow/tess_top/eco_wire.tcl``): both new guides
come down M7 to the channel between the tile rows (y 216.03 to 216.60 um)
and put no M6 box inside a tile. That is the repair that the wire stage
makes for the nets that markers of the ECO's route name. A side trial that
also set a global-routing region adjustment of 1.0 on M7 over the 16 strips
gave both nets the same new guides, M7 column over ``u_tile_12``'s edge
included; why the adjustment did not act there was not traced, and the trial
was not kept.

The ECO
-------

The ECO (``5_2_eco``) began at 10:23. Its session found the strips closed and
read, with the routed database's extraction at SS::

   routed, extracted, func:  setup WNS -48.0 ps, TNS -248.6 ps, hold WNS -25.0 ps
   routed, extracted:        330 slew and 0 capacitance violators
   design repair:            473 buffers in 444 nets, 191 cells resized (550 slew violations)
   setup repaired, func:     setup WNS +0.1 ps (32 cells resized, 30 of them flavour swaps)
   hold repair:              1,381 hold buffers, flow hold WNS +10.0 ps
   slew repair:              105 buffers in 55 nets, 5 cells resized; then no slew violator on placement parasitics

It added the table status patch's two gates, split or moved 17 clock leaves
and moved the south reset register beside its load, as in run 38. It then took
the wires off 67,716 nets and began its full reroute (eight threads) at 10:34.
Violations after each of its first iterations, and where it stood at 12:06::

   iteration   0       1       2       3      4    5    6   7   8   9   10 ... 53
   run 38      34,009  10,146  10,535  1,476  331  132  77  28  28  0        (ended)
   run 39      33,275  10,764  10,903  1,494  344  142  83  36  35  16  14    8

Its first two iterations took an hour (29 min 21 s and 30 min 36 s), the
third 8 minutes, and from the fifth on each took under two minutes; the count
stayed between 7 and 13 from the eleventh. The
markers that it leaves go to the wire repair (``5_2_wire``), which gives each
net that they name new guides, made alone, and a new route.

Where the run stood when this record was written
------------------------------------------------

At 12:06 the ECO's reroute was in its last ten iterations with 8 markers.
The wire repair, the slew and swap stages, the fill and final stages, the GDS,
the top's views, its whole sign-off run and its own checks were still to come,
and the make goes on until this session's end stops it. Nothing is yet known
of what sign-off will read on this top. The database of each finished stage
stays in the build folder (under ``/var/cache``), where a later make with the
same flow goes on from the first stage whose inputs changed.

On this machine the top reached its ECO's reroute about four hours after the
start, and that reroute, like the detailed route before it, walks the whole
die in each of its first iterations; from an empty build folder, the whole
``make signoff`` of the top takes longer than a session has to land its work.
