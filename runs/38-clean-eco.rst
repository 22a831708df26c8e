Run 38: make signoff from an empty build folder, one command
=============================================================

The build folder was empty (a new machine). One command, started at
01:22 UTC from a clean checkout of b4389d4, built both levels::

   make -j2 -k signoff SIGNOFF_RUN_JOBS=6

Every stage below was built by that make at b4389d4, whose flow is that of
1404b76 and c835172 (b4389d4 changes only when the own checks run under
``make signoff``, see below). The tile's stages ran on four threads, the top's
on four up to placement and on eight from the tree stage on.

A first start of the same command at 1404b76 ran the post-route checks, the
scan shift and flat timing at once, on a build folder with no layout, and
they failed on missing databases (``make -j2`` starts every target whose
prerequisites are made, and these name no database, so that called alone
they never start the flow). It was stopped after a minute and the folder
emptied; b4389d4 gives them their level's GDS as an order-only prerequisite
under the ``signoff`` goal alone.

.. image:: 38-clean-eco.png

The picture is the top's detailed route (``5_2_route.odb``, drawn by
``flow/image.tcl`` and ``flow/image.py`` as ``make image-top`` draws a
placement).

The tile
--------

Synthesis to the final stage took 40 minutes (01:22 to 02:02), and the
four views came out byte for byte equal to those in ``views/``. Its whole
sign-off run (``signoff-tile``)::

   SIGNOFF PASS tess_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   figures: bench_latency_cycles=13 synth_cells=21967 die_area_um2=5136.7 core_area_um2=4800.7 cell_area_um2=3233.8
            wire_length_um=87842 power_mw=12.532 period_ns=0.938 setup_slack_ns=0.19637 hold_slack_ns=0.006698
            timed_endpoints=13185 exceptions=2 excepted_endpoints=0

Every figure equals runs 29, 36 and 37. The tile's own checks under the same
make passed: ``scan-tile`` (SCAN PASS), ``xcheck-tile`` (XCHECK PASS on the
RTL and on the final netlist), ``check-route-tile`` (CHECK PASS: fanout,
clones, SLVT share and stage spread) and ``check-floorplan-tile-final``
(CHECK PASS). ``xcheck-top-rtl`` passed as well.

The top up to its detailed route
--------------------------------

Synthesis to the grid took 5 minutes, placement 25 (to 01:52), the tree
stage 35 (to 02:28) and the global-route stage 60 (to 03:28). The
global-route stage made its 16 M6 obstructions over the tiles' east strips
before its first route, which converged with no overflow (2,376,265 um).
Its own lines::

   global route, func:          setup WNS -232.0 ps, TNS -22,357.3 ps
   setup repaired, func:        setup WNS   -4.6 ps
   legalized and routed, func:  setup WNS  -80.4 ps, TNS -698.7 ps
   setup repaired again, func:  setup WNS   -1.2 ps
   repaired at global route:    flow hold WNS -10.1 ps (53 hold buffers, RSZ-0064 at u_dispatch/lane_triangle[76]/SI)

Read from the stage's guides with ``scripts/trials/measure_guides.tcl``
(func mode at SS, propagated clocks): setup WNS -19.3 ps, TNS -19.3 ps, hold
WNS -10.1 ps; the registers' clock arrivals 533.8 to 731.9 ps, mean 697.1 ps;
the 74 register taps' means 533.8 to 715.0 ps (the 533.8 ps entry is the one
register on no register tap, as in run 37).

These are run 37's figures to the tenth of a picosecond on the guides, but
not the same build: the first route's wire length (2,376,265 um against
2,376,276) and the TNS after each repair differ slightly. Where the two
builds part was not traced.

``5_2_route`` (eight threads) took 1 h 31 min 6 s (peak 21.9 GB) and ended
after 11 iterations with no marker, 2,233,064 um of wire and 872,910 vias.
Violations after each iteration::

   iteration   0       1      2       3      4    5    6   7   8   9  10  11
   run 37      32,668  9,828  10,572  1,275  242  85   26  25  25  1   1   0
   run 38      33,057  9,910  10,612  1,470  377  106  60  19  19  1   1   0

The ECO
-------

The ECO (``5_2_eco``) began at 05:07. Its session found the strips closed
("16 M6 strips closed") and read, with the routed database's extraction at
SS::

   routed, extracted, func:  setup WNS -37.3 ps, TNS -207.9 ps, hold WNS -17.9 ps
   routed, extracted:        388 slew and 0 capacitance violators
   design repair:            456 buffers in 408 nets, 219 cells resized
   setup repaired, func:     setup WNS +0.6 ps (23 endpoints; 24 cells resized, 21 of them flavour swaps)
   hold repair:              1,127 hold buffers, flow hold WNS +10.0 ps
   slew repair:              100 buffers in 53 nets, 5 cells resized; then no slew violator on placement parasitics

It added the table status patch's two gates, split or moved 17 clock
leaves, and moved the south reset register beside its load, as in run 37.
It then took the wires off 66,497 nets and began its full reroute (eight
threads) at 05:14.

Its full reroute took 1 h 33 min 32 s (peak 24.6 GB) and ended after nine
iterations with no violation. Violations after each iteration::

   iteration   0       1       2       3      4    5    6   7   8   9
   run 38      34,009  10,146  10,535  1,476  331  132  77  28  28  0

The ECO database was saved at 06:52. Read on its own extraction at SS::

   eco, extracted, func:  setup WNS -18.5 ps, TNS -48.3 ps, hold WNS -0.6 ps
   eco, extracted:        10 slew and 0 capacitance violators

The wire repair (``5_2_wire``) found no marker ("the ECO's route left 0
markers on 0 signal nets") and passed the database on unchanged, the case
that stopped the clean checkout of cd0a6d5. The slew stage began at 06:57
(its extraction, then the repair).

Where the run stood when this record was written (07:15)
---------------------------------------------------------

The make was in the slew stage. The swap stage, the fill and final stages,
the GDS, the top's views, the top's whole sign-off run and the top's own
checks were still to come, and the top's verdict may fall after this session's end,
which stops the make.
The func setup of -18.5 ps and the ten slew violators are the figures that
the slew and swap stages are there to repair; nothing is yet known of what
sign-off will read on this top. ``.ci/run`` passed at b4389d4 from a fresh
clone with an empty HOME, in 1,268 s, beside the top's tree stage.
