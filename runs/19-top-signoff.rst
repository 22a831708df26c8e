Run 19: the top's rails and fill redone after routing, and its first whole sign-off run
=======================================================================================

.. image:: 19-top-final.png

The picture is of the final database (``6_final.odb``, ``make
image-top-final``): the rows are covered by the fill, so it shows the macros
and the filled core. The routing under the fill is that of runs/18.

Nothing before detailed routing changed: ``5_2_route.odb`` is run 18's. The
fill stage of the top (``flow/tess_top/fill.tcl``, with
``flow/tess_top/rails.tcl``) was written in this run, and ``make gds-top``
redid fill, the final stage and the GDS (f79a21d). The tile's stamps did not
change (its fill stage still runs ``flow/fill.tcl``); nothing in the tile was
rebuilt.

Why the whole run could not finish
----------------------------------

Run 18's whole sign-off runs were stopped by the kernel when sign-off's own
process outgrew the machine. Two properties of the top's layout, both the
project's, made it so large:

* Fill put 5,787,002 filler cells of 0.108 and 0.054 um into the rows, most of
  them in the wide bands around the macros that hold no logic. They made the
  final database 1.45 GB (``5_2_route.odb`` is 163 MB).
* The top's grid joins each M1 rail to the M2 rail above it with a V1 array at
  the 36 nm cut pitch. ``flow/tess_top/pdn.tcl`` runs before the tap stage cuts
  the rows around the macros, so pdngen drew all 1,601 rail lines across the
  whole core, over the 16 tiles and 18 SRAMs: 1,601 arrays of 19,224 cuts,
  30.8 million V1 cuts.

Decap fill (cce882a)
--------------------

``flow/tess_top/fill.tcl`` puts DECAPx10_ASAP7_75t_L (1.188 um, CLASS CORE
SPACER) into each row's empty stretches, at least 2 um from every logic cell
and macro in its own row and the rows above and below, and then the same
plain fillers as ``flow/fill.tcl``. Signals route on M2 to M7, and the router
reaches M1 and V1 only at cell pins, so the decap cells' own M1 meets no
wire::

   decap fill: 470499 DECAPx10_ASAP7_75t_L in the rows' empty stretches
   [INFO DPL-0001] Placed 612853 filler instances.
   fill: 1083352 spacer cells in all (470499 of them decap cells)

The final database fell to 403 MB, the DEF from 585 to 172 MB and the GDS
from 544 to 211 MB; the extracted slack was unchanged (setup -557.0 ps, hold
-129.9 ps).

The first whole run on it (``-j 2``) was again stopped by the kernel, after
20 min 28 s, at 48.4 GB, while the DRC windows' results were read. Its first
eight DRC windows held 4,488 V1.S.1 markers (cut spacing), all on four rail
lines at y 336.68 to 337.49 um, over the tiles u_tile_6 and u_tile_8: the top's
rail cuts standing 9 nm from the tiles' own V1 cuts.

Rails redrawn on the rows (f79a21d)
-----------------------------------

``flow/tess_top/rails.tcl`` (called first in the top's fill stage) takes
every followpin shape of the top off and draws the M1 and M2 rails again over
the rows, each rail over the union of the rows on either side. The V1 cuts
stand at every fifteenth place of the old array (0.54 um), so each new cut
stands where an old one stood, on the rows only. Each rail segment must meet
an M2-M3 via of the grid's M5 straps, or the stage stops.

The first version cut the rails at every macro and stopped: 2,820 segments,
in the 15 gaps between neighbouring staging SRAMs (188 rail lines each), met
no strap. Those gaps hold hundreds of cells each (SRAM input drivers and
repair buffers), and the SRAM grid's 2 um halo leaves no M5 strap in a gap
about 10 um wide: in the routed top these cells draw supply only along the
rails over the SRAMs. The rails therefore still bridge each SRAM (2.2 um
beyond its edges); over the tiles they end at the rows::

   rails: 4803 followpin shapes taken off (1601 rail lines)
   rails: 8337 rail segments on M1 and M2, 1221628 V1 cuts in 11 array sizes

30.8 million V1 cuts became 1.22 million. Read back, no M1, M2 or V1 shape of
the top lies over u_tile_8; over u_stage_a_4 lie 166 M1 and 166 M2 rails and no
V1. Extracted after the change (final stage, func mode)::

   extracted: setup WNS -540.1 ps, TNS -143887.7 ps, hold WNS -129.9 ps

Whole sign-off run
------------------

``signoff run signoff/tess_top.toml --record``:

* ``-j 2``, started 08:27: its process stayed at about 10 GB, but the DRC ran
  1.5 windows a minute (616 windows). It was stopped after 46 min so the
  session could use the machine; items reached: lvs passes, the rest as below.
* ``-j 12``, started 09:15 at f67942a: complete in
  39 min 58 s, peak 16.6 GB. The verdict line::

     SIGNOFF FAIL tess_top (not signed off): 21 passed; failed: drc, levels, goals, faults, record;
     open: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt

  drc, levels, goals, faults and record failed only because their pending rows
  (no result before) had nothing left to excuse; every item under them passed.
  Those rows were taken out, and the run was repeated (next section).
* ``-j 12``, started 10:01 at e3ae00d (those rows taken out): complete in
  39 min 37 s, peak 17.0 GB, with the same figures::

     SIGNOFF OPEN tess_top (not signed off): 24 passed; open: routing, ir, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, faults, record

  drc passes (3 of 3 items), levels and goals pass; faults is N/A (no
  ``[[fault]]`` is listed) and record N/A (19 figures written, not compared).

Items of the first complete run, both modes (func and shift), slow, typical and fast corners::

   PASS  lock, size, structure, design, bench, coverage, gatesim (24 of 24), placement, equiv, mutants,
         lvs (7 of 7), grid (7 of 7), rtl, power (4 of 4), parasitics, corners, exceptions, constrained,
         sdc, macros (11 of 11), crossings
   PASS  drc (items), levels, goals, faults, record: 19 figures written to runs/signoff.csv
         drc note: the deck ran on 616 of the die's 3080 windows; 249479 markers lie in 20 rules
         that stock blocks break too, and are not judged
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
   OPEN  routing: 36 shorts, VSS to the obstruction of u_stage_a_0/u_macro on M1 at 28.721 43.205 um
         and 35 more (the rails that bridge the SRAMs); 5 of 6 items pass
   OPEN  ir: drop VDD 343.01 % (at most 2), 2.4e+03 mV at u_stage_b_7/load_slew41719 (614.898, 64.53);
         VSS 337.83 %, 2.36e+03 mV at u_stage_b_7/load_slew41734 (estimates: the SRAMs' power is
         what their Liberty states)
   OPEN  slack: setup func SS -540.1 ps, u_reset/column_reset_n[0] to u_tile_14/rst_n, 632 of 29920
         endpoints (TT -327.2, FF -194.3); output setup func SS -78.3 ps, head_2_clone_9 to
         wave_data[193], 686 of 2095; hold FF -129.9 ps (u_axi_slave/clear_request to
         u_registers/clear_seen, 400 endpoints), SS -46.0 ps (u_stage_a_4/u_macro/rd_out[118] to
         u_output_queue/entry_1[1142]), TT -75.4 ps; the same holds in shift mode
   OPEN  clocks: port skew on clk 238.6 ps at SS (at most 46.9), clock slew 158.1 ps at TT (at most 60)
   OPEN  electrical: max slew 416 pins at SS (wire40703/A 1.013 ns, at most 0.32), TT 252, FF 225;
         max capacitance 1 pin (u_dispatch/lane_triangle[55] QN 46.58 fF at SS, at most 46.08)

   figures: synth_cells=27903 die_area_um2=3.0385e+05 core_area_um2=2.9897e+05 cell_area_um2=7958.5
            wire_length_um=1.9942e+06 power_mw=323.79 period_ns=0.938 setup_slack_ns=-0.54014
            hold_slack_ns=-0.1299 timed_endpoints=64030

The power (323.8 mW) and the drop rest on the SRAM's typical-only model, so
both are estimates. The drop's worst cells lie in the gap between u_stage_b_6
and u_stage_a_7, which the rails over the SRAMs feed (pending ``top-rails``
and ``tess_top:ir``): the top's grid needs straps of its own in those gaps,
and has to be built after the rows are cut, at the next rebuild from the
floorplan.

The project's own scripts on this final database
------------------------------------------------

::

   make check-route-top           CHECK PASS: fanout, clones, SLVT share (SLVT 802 of 49780 cells, 1.6%;
                                  left out: 33894 taps, 612853 fill, 470499 decap, 34 macros)
   make check-floorplan-top-final CHECK PASS: floorplan and scan targets (36.7 s)
   make flat-timing-*             (one session at a time)
   RESULT flat func  SS  setup WNS -646.8 ps TNS -161273.8 ps  hold WNS -46.0 ps TNS -622.3 ps
   RESULT flat func  FF  setup WNS -257.1 ps TNS -7420.9 ps  hold WNS -129.9 ps TNS -18001.4 ps
   RESULT flat shift SS  setup WNS 3261.0 ps TNS 0.0 ps  hold WNS -46.0 ps TNS -622.3 ps
   RESULT flat shift FF  setup WNS 3359.3 ps TNS 0.0 ps  hold WNS -129.9 ps TNS -18001.4 ps

The worst flat path is run 18's: ``u_dispatch/broadcast[127]`` through its
column buffer to ``u_tile_11/s01_prefix[127]``. The netlist is unchanged by
fill, so ``scan-top`` and ``xcheck-top-netlist`` were not run again.
