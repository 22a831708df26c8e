Run 37: both levels from an empty build folder again; the top's route ends with no marker
==========================================================================================

The build folder was empty (a new machine), so both levels were built from
committed files alone, with the flow of c835172 (the same flow as run 36).
The tile ran ``make gds-tile views-tile`` (four threads), then ``make
signoff-tile SIGNOFF_RUN_JOBS=6`` and its own checks; the top ran ``make
route-top`` (four threads to placement, eight from the tree stage on) beside
it, from synthesis. This machine is about twice as fast as run 36's.

.. image:: 37-clean-route.png

The picture is the top's detailed route (``5_2_route.odb``, drawn by
``flow/image.tcl`` and ``flow/image.py`` as ``make image-top`` draws a
placement).

The tile
--------

Synthesis to views took 42 minutes. The four views came out byte for byte
equal to those in ``views/``. ``make signoff-tile SIGNOFF_RUN_JOBS=6``
(7 min)::

   SIGNOFF PASS tess_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   figures: synth_cells=21967 cell_area_um2=3233.8 wire_length_um=87842 power_mw=12.532
            setup_slack_ns=0.19637 hold_slack_ns=0.006698 timed_endpoints=13185

Every figure equals runs 29 and 36. ``make -k scan-tile xcheck-tile
check-route-tile check-floorplan-tile-final`` passes (SCAN PASS, XCHECK PASS
twice, CHECK PASS twice).

The top up to its global route
------------------------------

Synthesis to the grid took 2 minutes, placement 27, the tree stage 37 and
the global-route stage 61. The global-route stage made its 16 M6
obstructions over the tiles' east strips before its first route, which
converged with no overflow (12.62% of the resources, 2,376,276 um). Its own
lines::

   global route, func:          setup WNS -232.0 ps, TNS -22,330.2 ps
   setup repaired, func:        setup WNS   -4.6 ps
   legalized and routed, func:  setup WNS  -80.4 ps, TNS -700.2 ps
   setup repaired again, func:  setup WNS   -1.2 ps
   repaired at global route:    flow hold WNS -10.2 ps (53 hold buffers, RSZ-0064 at u_dispatch/lane_triangle[76]/SI)

Read from the stage's guides with ``scripts/trials/measure_guides.tcl``
(func mode at SS, propagated clocks)::

   guides, func                 run 36                  run 37
   setup WNS / TNS              -22.1 ps / -59.6 ps     -19.3 ps / -19.3 ps
   hold WNS                     -9.9 ps                 -10.1 ps
   register taps' means         531.9 to 708.4 ps       533.8 to 715.0 ps (registers' mean 697.0)

The script's line counts one register that hangs on no register tap (listed
as ``other`` in its ``taps.txt``, 533.8 ps). Without it the 73 taps' means
lie from 670.5 to 715.0 ps, 26.5 ps below to 18.0 ps above the registers'
mean, within the plan's 30 ps. Run 36's tap list was not kept.

A session that read the stage's database alone found each of the 16 strips
under an M6 obstruction (``check_tile_edge_strips M6``: "16 M6 strips
closed").

The same committed inputs gave other figures here than in run 36 from the
global-route stage on (run 36's first route: 2,377,402 um, its setup +0.7 ps
after the second repair). The placement stage, run a second time on this
machine from the same grid database at four threads, wrote a database byte
for byte equal to the first. Where the two machines' builds part was not
traced; the tile's build, with the same thread count, is equal on both.

The detailed route
------------------

``5_2_route`` (eight threads) took 1 h 26 min 16 s (peak 20.9 GB) and ended
after 11 iterations with no marker, 2,233,050 um of wire and 872,244 vias.
Violations after each iteration::

   iteration   0       1      2       3      4    5   6   7   8   9  10  11
   run 37      32,668  9,828  10,572  1,275  242  85  26  25  25  1   1   0

Run 30, on run 29's guides with the strips open, took 2 h 25 min over 52
iterations and ended with six M6 markers at the east edges of tiles 12 and
13 (runs/30).

The ECO
-------

``make route-top`` went on to the ECO (``5_2_eco``). Its session checked
the strips first ("16 M6 strips closed") and read, with the routed
database's extraction at SS::

   routed, extracted, func:  setup WNS -34.3 ps, TNS -199.9 ps, hold WNS -17.3 ps
   routed, extracted:        366 slew and 0 capacitance violators
   setup repaired, func:     setup WNS +0.9 ps
   hold repair:              1,191 hold buffers (run 34: 1,292), flow hold WNS +10.0 ps
   slew repair:              86 buffers on 46 nets, 5 cells resized

It split or moved 17 clock leaves, moved the reset register beside its load
and added the table status patch's gates, the kinds of edit of run 34's ECO. Its full reroute
(eight threads) left 33,963 violations after iteration 0 (26 min) and 10,114
after iteration 1 (32 min); run 34's reroute gave 36,076 and 11,651. It was
in iteration 2 when the session's work landed, and the session's end stops
it, so no ECO database was saved.

Not run in this session
-----------------------

The ECO's database, the wire repair on its markers, the slew and swap
stages, the final stage, the GDS, the top's views and the top's whole
sign-off run. The saved detailed route (``5_2_route.odb``) is where a later
build goes on from, if this build folder survives. ``.ci/run`` was not run in
this session.
