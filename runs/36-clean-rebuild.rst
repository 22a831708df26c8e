Run 36: both levels from an empty build folder with the edge strips closed before the top's global route
=========================================================================================================

The build folder was empty (a new machine), so both levels were built from
committed files alone, with the flow of 5809409: the top's global-route stage
closes the M6 strip along each tile's east edge before its first route
(``flow/tess_top/edge_strips.tcl``), the ECO checks that the strips are
closed, and the wire repair (``flow/tess_top/eco_wire.tcl``) acts on the
router markers that the ECO's route leaves in its database. The tile ran
``make gds-tile views-tile`` (four threads) and ``make signoff-tile``; the
top ran ``make build/tess_top/db/4_cts.odb synth-top-rtl`` and then ``make
route-top`` (four threads to the tree stage, eight after it) beside it.

.. image:: 36-clean-rebuild.png

The picture is the rebuilt top's placement (``3_place.odb``, ``make
image-top``), which no changed script touches.

The tile
--------

Synthesis to views took 80 minutes beside the top's early stages. The four
views came out byte for byte equal to those in ``views/``, so the top is
built with the same tile views as before. ``make signoff-tile
SIGNOFF_RUN_JOBS=6`` (12 min)::

   SIGNOFF PASS tess_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   figures: setup_slack_ns=0.19637 hold_slack_ns=0.006698 power_mw=12.532 wire_length_um=87842
            cell_area_um2=3233.8 synth_cells=21967 timed_endpoints=13185

Every figure equals run 29's row of ``runs/signoff.csv``. ``make -k scan-tile
xcheck-tile check-route-tile check-floorplan-tile-final`` passes (SCAN PASS,
XCHECK PASS twice, CHECK PASS twice).

The top
-------

Synthesis to the grid, placement and the tree stage follow the scripts of
run 29 unchanged; the global-route stage is the first that differs. It made
16 M6 obstructions, one over each tile's east strip, before its route, and
its route converged with no overflow (12.62% of the resources used,
2,377,402 um of guides). The stage's own lines::

   global route, func:          setup WNS -249.5 ps, TNS -19,806.1 ps
   setup repaired, func:        setup WNS   -6.0 ps
   legalized and routed, func:  setup WNS  -55.1 ps, TNS -1,075.4 ps
   setup repaired again, func:  setup WNS   +0.7 ps
   repaired at global route:    flow hold WNS +2.4 ps

Read from the stage's guides with ``scripts/trials/measure_guides.tcl``
(func mode at SS, propagated clocks), against run 29's figures from the same
script::

   guides, func                 run 29                 run 36
   setup WNS / TNS              -25.9 ps / -32.4 ps     -22.1 ps / -59.6 ps
   hold WNS                     +6.9 ps                 -9.9 ps (flow mode +2.4 ps)
   register taps' means         656.5 to 707.4 ps      531.9 to 708.4 ps (mean 696.0)

The detailed route (``5_2_route``, eight threads) was still running when the
session's work landed, and the session's end stops it; the saved
global-route database (``5_1_grt.odb``) is where a later build goes on from.
Its iterations against run 30's route of run 29's guides, whose strips were
open::

   iteration              0                 1
   run 30                 33,422 (35 min)   10,314 (41 min)
   run 36                 31,678 (61 min)   9,957 (60 min)

Iteration 0 of run 36 used 7 h 45 min of processor time in 61 min, eight
threads' worth, so the longer time is this machine's speed, not a stall.
Iteration 2 was running at landing. The violations of iteration 0 (shorts,
spacing and end-of-line keep-out) lie on every layer from M2 to M7, as in
run 30's first iterations. Whether the route ends with no marker, and none in
the strips, is not known yet.

The wire repair on the flow's gcd
---------------------------------

``scripts/trials/eco_wire_gcd.sh`` routes ORFS's gcd for ASAP7 and runs
``flow/tess_top/eco_wire.tcl`` on it with small stand-ins for the project's
procedures, in three cases (59 s)::

   clean: passes unchanged
   marker: _020_ routed again, no marker left
   nocat: stops as it must

The marker case (``tests/cases/eco_wire/marker_on_net.tcl``) puts one marker
on net ``_020_`` and one that names no net; the stage took ``_020_``'s wire
and guides off, the global router routed that net alone (``Routed nets: 1``,
every other net's guides unchanged), and the detailed router ended with no
marker. The third case (``tests/cases/eco_wire/no_marker_category.tcl``)
removes the router's marker category, and the stage stops. The stage's
handling of a real top with markers has not been run.

Continuous integration
----------------------

``.ci/run`` from a fresh clone at 2948d18 with an empty HOME passed in
28 min 43 s, beside the top's global-route stage.
