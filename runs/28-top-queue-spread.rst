Run 28: trial r12's detailed route, the packed queue, and the ECO's register move
=================================================================================

Run 27 left trial r12 (the 320 um link with the ``AOI22`` select, the clock
gate copies and the row blockage) built through its global-route stage. This
run starts its detailed route, stops it when it does not converge, finds the
cause in the placement of the output queue, and builds the fix (trial r13)
again from placement. The ECO stage after detailed route gains a register
move and a clock delay for ``link_ready``, tried on r12's global-route
database. Flow commits: 932cbcf (ECO), 269cab0 (placement and global route).

==========  =====================================================  ====================
trial       what changed                                           build
==========  =====================================================  ====================
r12         run 27's adopted flow (ab0c518)                        main build, stopped
                                                                   in detailed route
r13         r12 with each ``wave_data`` cone spread over the band  r13, then the main
            below the staging SRAMs, and slew repaired once more   build
            at the end of the global-route stage (269cab0)
==========  =====================================================  ====================

.. image:: 28-top-queue-spread.png

Trial r13 after its global-route stage (``flow/image.tcl`` and
``flow/image.py`` on the stage's database): the output queue is the band
along the south edge under the staging SRAMs, now about 35 um deep.

Trial r12's detailed route
--------------------------

``make`` of ``5_2_route.odb`` on r12's global-route database at ab0c518,
eight threads. The global route had converged with no overflow and 12.5% of
the tracks in use (run 25: 10.9%), 2,344,212 um of guides (run 25:
2,054,036 um). The detailed router's violations after each iteration::

   iteration        0       1       2       3       4       5
   r12         53,905  27,106  26,513  19,548  15,644  13,404
   run 25's    21,226   4,420   3,315     242      74      38

After iteration 3 they lay on every layer from M2 to M7 (M2 and M3 shorts
1,954 and 1,711, end-of-line keep-out 3,825 and 2,424). At about 12 minutes an
iteration and a reduction of 15 to 25% each, the route was stopped after
iteration 5 (1 h 50 min).

Cause: the queue packed at the edge
-----------------------------------

A density map of r12's global-route database (20 um bins, standard cells
without taps and fill) puts every one of the 15 densest bins in the bottom
row of bins under the link, x 200 to 500 um: 0.65 to 0.72 of the area with
5,111 to 5,576 signal pins each. Run 25's densest bins were 0.45 (the
dispatcher) and its queue's 0.24. With 10 um bins under the link, r12's bottom 10 um reads
0.76 to 0.83 and the next 10 um mostly 0.45 to 0.65, while the band from 20 to
43 um, up to the staging SRAMs, holds 0 to 20%.

The placement stage pulls each ``wave_data`` bit's cone under its pin after
global placement (``pull_cones_to_ports``): one output ``BUFx2``, one
``AOI22`` select, two ``OA222`` and three entry registers a bit, all put
within a few rows of the edge for the legalizer to spread. Over run 25's
692 um link that left the queue at about a quarter; over the 320 um link of
run 26 on, the same cells went into half the width.

The placement stage now spreads each cone after the pull
(``spread_link_cones`` in ``flow/tess_top/link.tcl``): the gates stay in
the rows by the pin and the entry registers go to slots from about 8 to
32 um above the core's edge, staggered so that neighbouring bits share no
slot. r13's placement (10 um bins)::

   y  0 to 10 um    0.44 to 0.60
   y 10 to 20 um    0.24 to 0.33
   y 20 to 30 um    0.22 to 0.35
   y 30 to 40 um    0.10 to 0.34

The flow's placement of ``pull_cones_to_ports`` itself lives in
``flow/clone.tcl``, an input of the tile's placement, so it was not changed.

ECO additions, tried on r12's global-route database
---------------------------------------------------

``scripts/trials/measure_guides.tcl`` on r12's global-route database read
func setup −58.4 ps (53 endpoints), 47 of them from
``u_reset/south_reset_n`` into the head-pointer copies' next-state inputs::

   u_reset/south_reset_n CLK 740.4 ps, at (347.4, 339.7) um
   QN, then wire50416, wire50415, u_reset/wire50414, u_reset/wire50413 (BUFx6f): 1010.1 ps
   u_reset/_12_ at (343.7, 96.7) um, u_output_queue/_31265_, _31284_ (OR2), four fanout buffers
   u_output_queue/head_0_clone_143/D 1575.9 ps, required 1517.5 ps: -58.4 ps

Placement keeps the register beside the other reset registers that share its
D net (``pin_reset_n``), at the north band, while its functional loads are
the queue's and the staging's reset logic at y 30 to 100 um. The ECO stage
now removes its wire repeaters, places it at its functional loads' centre
(a scan successor's SI stays on the net and does not count) and clocks it
from the nearest ungated leaf there (``move_register_to_loads`` in
``flow/tess_top/eco_place.tcl``). ``remove_buffers`` stopped with a
segmentation fault in the global router's net removal while the incremental
route was open, so the pins are moved with odb and the empty nets are
destroyed after the incremental route closes.

``scripts/trials/eco_reset_move.tcl`` on r12's global-route database (the
guides' parasitics, func mode)::

   eco: removed 4 repeaters (wire50416 wire50415 u_reset/wire50414 u_reset/wire50413) after
        u_reset/south_reset_n$_DFF_P_, moved it from 347.4, 339.7 to 343.7, 96.7 beside 1 loads,
        clock clknet_4_4__leaf_clock_register_tap_46_out -> clknet_2_0__leaf_clock_register_tap_50_out
   moved, guides, func: setup WNS -31.3 ps, TNS -115.4 ps, hold WNS 2.4 ps

The reset path to ``head_0_clone_143`` went from −58.4 to +114.7 ps; the
register's D path from ``pin_reset_n`` reads +465.9 ps. Six endpoints
remained: two dispatch lane registers behind the slew misses below
(−31.3 ps), ``wave_ready`` into ``link_ready`` (−21.4 ps) and three
``addr_in`` bits of ``u_stage_b_7`` (−18.5 ps).

``link_ready`` now gets clock delay buffers in the ECO where its
``wave_ready`` input misses: one ``BUFx4`` for each 25 ps of half the
difference between its output and input slack, no more than its hold slack
takes (``link_ready_delays`` in ``flow/tess_top/eco_clock.tcl``). On r12's
guides it read input −21.4 ps, output +34.0 ps, hold +74.3 ps: one buffer.
The ECO also repairs setup once more, in func mode, before hold.

``scripts/trials/eco_on_guides.sh`` ran the committed ECO stage up to its
detailed route on r12's global-route database, with a SPEF written from the
guides in place of the routed extraction. It read func setup −45.8 ps at the
start (this SPEF reads the guides somewhat differently from the estimate),
``link_ready`` input −1.1 ps and output +16.4 ps (no buffer), moved the reset
register as above, and ended with::

   setup repaired, func: setup WNS -1.1 ps, TNS -1.1 ps
   repaired, flow: hold WNS 10.0 ps (257 hold buffers)
   repaired, placement parasitics: 9 slew and 0 capacitance violators
   repaired again on placement parasitics: 1 slew violators

These are trial figures on global-route parasitics, not a routed result.

Slew at the global-route stage
------------------------------

r12's global-route stage left 187 estimated slew misses on its guides, worst
877.9 ps at ``u_dispatch/lane_triangle[64]/D``, driven by a ``BUFx24``
(``wire43295``) 296 um away (74 fF of wire). The stage's first
``repair_design`` had found 80 and fixed them; its two setup repairs then
removed 46 buffers. The stage now repairs slew once more after hold.

Trial r13
---------

Tree stage (``scripts/trials/link_paths.tcl`` with ``BUILT=1``; func mode,
propagated clocks, derates, placement parasitics):

============================================  ==========  ==========
figure                                        r12         r13
============================================  ==========  ==========
setup WNS / TNS                               −218.7 ps   −156.5 ps
                                              −10.7 ns    −7.4 ns
hold WNS                                      +4.3 ps     +8.5 ps
``link_ready`` to ``wave_data``               +36.1 ps    +52.0 ps
head-pointer copies to ``wave_data``          +12.7 ps    +79.9 ps
``wave_ready`` into ``link_ready``            −13.2 ps    +32.2 ps
measurement route, congested gcells left      0           0
register group means                          687.7 to    670.2 to
                                              711.6 ps    692.3 ps
============================================  ==========  ==========

r13's worst setup endpoints at the tree stage are dispatch lane registers
(``lane_triangle[10]`` −156.5 ps), ``u_stage_a_0``'s ``ce_in`` (−129.1 ps)
and the queue's gate enables (−96.4 ps).

r13's global-route stage (eight threads, 53 min) converged after 10 extra
iterations with no overflow, 12.35% of the tracks and 2,315,691 um of guides.
Its log::

   global route, func: setup WNS -330.3 ps, TNS -17108.6 ps
   setup repaired, func: setup WNS -22.3 ps, TNS -25.8 ps
   legalized and routed, func: setup WNS -57.9 ps, TNS -311.4 ps, hold WNS -36.9 ps
   setup repaired again, func: setup WNS 1.5 ps, TNS 0.0 ps
   [INFO RSZ-0032] Inserted 912 hold buffers.
   [INFO RSZ-0034] Found 56 slew violations.
   repaired at global route: hold WNS -0.7 ps

``scripts/trials/measure_guides.tcl`` on the saved database (func mode, the
guides' parasitics, SS for setup and both corners for hold):

============================================  ==========  ==========
figure                                        r12         r13
============================================  ==========  ==========
setup WNS, TNS, endpoints                     −58.4 ps,   +1.5 ps,
                                              −1.25 ns,   0, 0
                                              53
hold WNS                                      +2.4 ps     −0.7 ps
                                                          (1 endpoint,
                                                          ``lane_triangle[135]``
                                                          into ``u_tile_5``)
``wave_data`` outputs                         +14.9 ps    +26.8 ps
``wave_ready`` input                          −21.4 ps    +26.6 ps
register taps' means (``link_ready`` apart)   686.0 to    668.2 to
                                              742.2 ps    700.4 ps
estimated slew misses, worst                  187,        11,
                                              877.9 ps    362.2 ps
============================================  ==========  ==========

The register taps' mean is 686.0 ps on r13, so every tap lies within 18 ps of
it, against the plan's 30. ``link_ready`` arrives at 551.0 ps. The remaining
slew misses are dispatcher gates (``u_dispatch/_1961_/Y`` 362.2 ps).

With setup and hold within a picosecond of met on the guides and no
overflow, r13's detailed route was started at 08:49 on the main build, from
``make gds-top`` at 269cab0, which runs the ECO stage of 932cbcf after it.

r13's detailed route
--------------------

``make gds-top`` at 269cab0 on the main build, eight threads: the detailed
route took 1 h 23 min 18 s (peak 19.7 GB) for 2,184,044 um of wire and
787,085 vias, none above M7::

   iteration        0       1       2      3     4     5    6    7   ...  last
   r13         30,581  10,218  10,110  1,643   351   118   44   13   ...     5

The five markers are M6 spacing, end-of-line and short markers between the
``record`` nets of ``u_tile_13`` and the tile's own obstruction at its east
edge (x 514.6 um, y 161 to 170 um), the same kind as run 25's single marker at
``u_tile_12``. The ECO stage's full route comes next.

The ECO stage's extraction of the routed database read (func mode; setup at
SS, hold over both corners)::

   routed, extracted, func: setup WNS -19.3 ps, TNS -40.2 ps, hold WNS -2.3 ps
   routed, extracted: 245 slew and 0 capacitance violators
   eco: u_output_queue/link_ready$_DFF_P_ input 41.9 ps, output 37.4 ps, hold 32.6 ps: 0 clock delay buffers
   eco: split or moved 17 clock leaves
   eco: removed 4 repeaters (wire49977 wire49976 u_reset/wire49975 u_reset/wire49974) after
        u_reset/south_reset_n$_DFF_P_, moved it from 347.4, 339.7 to 343.7, 96.7 beside 1 loads,
        clock clknet_3_1_0_clock_register_tap_52_out -> clknet_2_0__leaf_clock_register_tap_50_out

Run 25's routed top read −255.0 ps and 182 slew violators at the same point.
``scripts/trials/routed_sta.tcl`` on the routed database with the ECO's
extraction finds three setup endpoints and one hold endpoint::

   u_setup/word[269]/D               -19.3 ps  from u_setup/first_factor[5] through five buffers
                                               (about 290 ps) and the word's next-state logic
   u_tile_1/in_triangle[0]           -15.6 ps  from u_dispatch/lane_triangle[52] through two wire
                                               repeaters and the column buffer (135.3 ps)
   u_stage_a_0/u_macro/addr_in[3]     -5.4 ps  from u_staging/line_wave[1][28] through twelve wire
                                               repeaters along the staging row
   u_output_queue/entry_0[1011]/SI    -2.3 ps  hold

The 245 slew misses are mostly the dispatcher's (worst
``u_dispatch/lane_triangle[43]/SI`` 462.3 ps) and scan inputs of the
staging lines.
The ECO's repairs then printed (the SPEF times the nets that the repairs make
without wire, hence the second slew repair on placement parasitics)::

   [INFO RSZ-0034] Found 104 slew violations.
   [INFO RSZ-0038] Inserted 136 buffers in 93 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   setup repaired, func: setup WNS 1.8 ps, TNS 0.0 ps, hold WNS -44.2 ps
   [INFO RSZ-0032] Inserted 389 hold buffers.
   repaired, flow: hold WNS 10.0 ps
   repaired, placement parasitics: 6 slew and 0 capacitance violators
   repaired again on placement parasitics: 0 slew violators
   eco: 89442 instances, took the wires off 60353 nets

The ECO's route started at 10:37. The ECO's route, the fill and final stages, the views and the
whole sign-off run had not finished when this record was written; they are
the next run's.

What was noticed and not done
-----------------------------

* The routed setup misses were read but not acted on beyond the ECO's own
  repair; ``u_setup/word[269]``'s five-buffer fan-out of ``first_factor[5]``
  was not looked at.
* r13's global-route stage inserted 912 hold buffers in flow mode, against
  5 on r12; the cause (func hold read −36.9 ps after the second setup repair)
  was not traced.
* The dense bins that r13's placement keeps near x 330 to 380 um,
  y 340 um (0.68 to 0.76 with 10 um bins) were not looked at.
* ``pull_cones_to_ports`` still puts the cones at the edge before the spread
  moves them; a placement that never packs them would change
  ``flow/clone.tcl``, an input of the tile, and was left.
* The reset register's move is made in the ECO on every build; placing it
  by its loads at the placement stage would save the wire repeaters in the
  first place and was not tried.
* ``scripts/trials/eco_on_guides.sh`` times the ECO on a SPEF of the
  guides, which read func setup −45.8 ps where the estimate read −58.4 ps on
  the same database; the difference was not traced.

What was not run
----------------

No sign-off run, flat timing, power, views or own checks on r13. The tile
was not touched.
