Arcosolium-TESS integration
===========================

``tess_top`` is the GPU's tessellator as one hard macro in ASAP7. Its die is
696.384 x 436.320 um, with a core inset by 2.16 um on every side (runs/04,
the same die through runs/19). The 16 tiles stand in two rows of eight in the
middle, the two patch table SRAMs at the north edge and the 16 staging SRAMs
in one row along the south edge. Patches and the AXI4-Lite slave enter at the
north edge, and the 2,048-bit wave link leaves in lane order from the middle
of the south edge. The core runs on ``clk`` (938 ps) and
the AXI4-Lite slave on ``axi_clk``, which is ``clk`` divided by two outside the
block. The protocol at every port and the register map are specified in
:doc:`interface`, and the design in :doc:`plan`.

The block is not signed off. The tile gives SIGNOFF PASS (runs/10, and on
each rebuild since, last in runs/29). The top is routed to GDS with an ECO
stage, a wire repair, a slew repair and a flavour-swap stage after routing
(runs/34, runs/35), and its whole sign-off run gives SIGNOFF OPEN (runs/35):
timing, slew, LVS and routing pass, and the static VSS drop (an estimate) and
the mutant draw stay open (below). Run 35 was built by the flow of commit
2859aae; the committed flow closes the tiles' M6 edge strips before the
top's first global route and repairs whatever router markers the ECO leaves,
so its own top is a new build, taken by ``make signoff`` through its route,
ECO and wire repair but not yet signed off (runs/38, runs/39). Each figure below
names the run that made it. The pin map, the port budgets and the supply pins
follow from the committed floorplan and grid scripts and the constraints.

Pins
----

The signal pins stand on the die edge, on M5 at the north and south edges
and on M4 at the west and east edges. Each is 0.024 um wide and reaches
0.192 um into the die. North and south pins are listed from west to east,
west and east pins from south to north. Positions are pin centres along the
edge, from ``flow/tess_top/floorplan.tcl``. The routed top of runs/35 and
the views in ``views/`` have these pins.

.. list-table::
   :header-rows: 1
   :widths: 8 7 55 30

   * - edge
     - layer
     - pins in order
     - position (um)
   * - north
     - M5
     - ``scan_in[0]``, ``scan_in[1]``, ``scan_in[2]``
     - x 129.516, 208.380, 255.756
   * - north
     - M5
     - ``patch_valid``, ``patch_ready``, ``patch_data[0]`` to ``patch_data[63]``
     - x 319.500 to 345.468
   * - north
     - M5
     - ``clk``, ``axi_clk``, ``axi_rst_n``
     - x 346.860, 348.204, 349.548
   * - north
     - M5
     - the 112 ``s_axi_*`` pins sorted by name, each bus from bit 0
     - x 350.892 (``s_axi_araddr[0]``) to 395.292 (``s_axi_wvalid``)
   * - north
     - M5
     - ``scan_in[3]``, ``scan_in[4]``, ``scan_in[5]``
     - x 402.492, 439.932, 487.308
   * - south
     - M5
     - ``wave_data[0]`` to ``wave_data[1023]`` (lanes 0 to 7)
     - x 189.276 to 347.100
   * - south
     - M5
     - ``wave_valid``, ``rst_n``, ``wave_ready``
     - x 347.580, 348.204, 348.780
   * - south
     - M5
     - ``wave_data[1024]`` to ``wave_data[2047]`` (lanes 8 to 15)
     - x 349.260 to 507.132
   * - west
     - M4
     - ``scan_en``, ``scan_in[6]``, ``scan_in[7]``
     - y 74.076, 218.172, 362.268
   * - east
     - M4
     - ``scan_out[6]``, ``scan_out[7]``, ``scan_out[0]`` to ``scan_out[5]``
     - y 29.004, 83.052, then 137.100 to 407.292 about 54 um apart

The wave link runs in lane order along the middle 320 um of the south edge.
Lane *l* (``wave_data[128l +: 128]``) takes a 20 um slot, and its bits rise
from west to east at about 0.14 um on M5. The link is narrower than the
staging row, so that the registered ``wave_ready`` selects every bit from the
centre within the output budget (R3 in doc/design_review.rst). The output
queue sits in rows between the staging row and the south edge, so the wave
packer's inputs should follow the same lane order below the block. The
coordinates are those of the floorplan at commit 471b0ed.

====  ========================  =================  ====================
lane  bits of ``wave_data``     staging SRAM       x (um)
====  ========================  =================  ====================
0     127:0                     ``u_stage_a_0``    189.276 to 207.132
1     255:128                   ``u_stage_b_0``    209.244 to 227.100
2     383:256                   ``u_stage_a_1``    229.260 to 247.116
3     511:384                   ``u_stage_b_1``    249.276 to 267.132
4     639:512                   ``u_stage_a_2``    269.244 to 287.100
5     767:640                   ``u_stage_b_2``    289.260 to 307.116
6     895:768                   ``u_stage_a_3``    309.276 to 327.132
7     1023:896                  ``u_stage_b_3``    329.244 to 347.100
8     1151:1024                 ``u_stage_a_4``    349.260 to 367.116
9     1279:1152                 ``u_stage_b_4``    369.276 to 387.132
10    1407:1280                 ``u_stage_a_5``    389.244 to 407.100
11    1535:1408                 ``u_stage_b_5``    409.260 to 427.116
12    1663:1536                 ``u_stage_a_6``    429.276 to 447.132
13    1791:1664                 ``u_stage_b_6``    449.244 to 467.100
14    1919:1792                 ``u_stage_a_7``    469.260 to 487.116
15    2047:1920                 ``u_stage_b_7``    489.276 to 507.132
====  ========================  =================  ====================

``rst_n`` stands between ``wave_valid`` and ``wave_ready`` at the south
centre, away from the clocks, because it gates ``wave_valid`` within the
link's output budget (see Resets). The scan inputs of the six ``clk`` chains
stand on the north edge above the tile where each chain starts, and
``scan_in[3]`` just east of the AXI pins, so that the 188 ps that the
functional mode leaves on scan ports needs no wire across the die.

Clocks
------

============  ========  =======  ========================================
clock (port)  period    shift    source
============  ========  =======  ========================================
``clk``       938 ps    5.0 ns   the core clock
``axi_clk``   1,876 ps  5.0 ns   ``clk`` divided by two outside the block
============  ========  =======  ========================================

The block assumes that every rising edge of ``axi_clk`` coincides at its pins
with a rising edge of ``clk``. The two are timed as one synchronous pair, and
no synchronizer stands between them. You must therefore take ``axi_clk`` from
a divider clocked by ``clk`` and balance the two branches so that they reach
the block's pins together, the divider's own delay included. The constraints
define both clocks at their pins with no offset between them, so any skew that
you leave between the pins comes out of the 28 ps setup and 8 ps hold
uncertainty. In the shift mode both clocks run at 5.0 ns with aligned edges.

Both pins enter at the north centre. In the routed top the edge reaches the
registers about 0.82 ns after the ``clk`` pin at the slow corner, because the
output queue's registers lie along the south edge, about 430 um below the pin,
and every register group is delayed to meet them:

.. list-table::
   :header-rows: 1
   :widths: 50 32 18

   * - figure
     - value
     - run
   * - registers on ``clk``, mean arrival, routed and extracted, SS, TT, FF
     - 816.4, 616.5, 500.3 ps
     - runs/23
   * - registers on ``axi_clk``, mean arrival, routed and extracted, SS, TT, FF
     - 814.3, 601.2, 473.5 ps
     - runs/23

Every port budget counts from the registers' mean arrival, so your tree must
drive the block's clock pins early by this insertion delay, in the same way
the top drives its tiles' clock pins. ``axi_clk`` is delayed inside the block
to ``clk``'s mean arrival (29 buffers in runs/21, placement parasitics); its
routed arrival has not been read. No routed top with the designed register
clock exists yet, so expect these figures to move (``top-clock-trunk``).

Resets
------

Both resets are active low and synchronous, each to its own clock. Drive each
from a register on that clock. What each reset does alone, and when the first
transfer after it can take place, is given in :doc:`interface` (Resets).

=============  ===========  =========================  ======================  =====================
reset          clock        input delay (max, min)     minimum length          pin
=============  ===========  =========================  ======================  =====================
``rst_n``      ``clk``      100 ps, 0 ps               4 ``clk`` cycles        south centre
``axi_rst_n``  ``axi_clk``  750 ps, 0 ps               2 ``axi_clk`` cycles    north centre
=============  ===========  =========================  ======================  =====================

The 100 ps of ``rst_n`` must hold your register's clock-to-output and its
wire to the pin, so that register has to stand beside the south-edge pin, near
the wave packer. The budget is small because the pin gates ``wave_valid``
within the link's 610 ps output budget, as :doc:`plan` (Timing budgets)
derives. A reset shorter than its minimum length can leave state uncleared,
since ``rst_n`` passes three register ranks inside the block. The budgets are
the same in both modes.

Port budgets
------------

The delays are the time outside the block, counted from the clock's mean
arrival at the block's registers. :doc:`plan` (Timing budgets) derives the
block's share of each period. Every input was timed as driven by
``BUFx2_ASAP7_75t_L`` and every output with 5 fF of load, with 5% early and
late derates on cells and nets and 10% on the SRAMs. A weaker driver or a
larger load at your side falls outside what was timed.

=================================================  ===========  ===============  ===============
ports (functional mode)                            clock        input (ps)       output (ps)
                                                                max, min         max, min
=================================================  ===========  ===============  ===============
``patch_valid``, ``patch_data``                    ``clk``      420, 0
``patch_ready``                                    ``clk``                       420, 0
``wave_ready``                                     ``clk``      610, 0
``wave_valid``, ``wave_data``                      ``clk``                       610, 0
``rst_n``                                          ``clk``      100, 0
``s_axi_*`` inputs                                 ``axi_clk``  750, 0
``s_axi_*`` outputs                                ``axi_clk``                   750, 0
``axi_rst_n``                                      ``axi_clk``  750, 0
``scan_in[5:0]``, ``scan_out[5:0]``                ``clk``      188, 0           188, 0
``scan_in[7:6]``, ``scan_out[7:6]``                ``axi_clk``  375, 0           375, 0
``scan_en``                                        ``clk``      held at 0
=================================================  ===========  ===============  ===============

In the shift mode both clocks have a 5.0 ns period, and every scan port has
1,000 ps in and out on its chain's clock, ``scan_en`` on ``clk``. The
functional ports keep their functional budgets, so that no path is left
unconstrained while shifting.

The routed top does not meet these budgets yet. The port registers on
``clk`` lie within 42.2 ps of each other, against the 46.9 ps that a port
group allows, but ``wave_ready`` misses its input budget by 249.5 ps at SS
(runs/23, ``tess_top:slack`` and ``review-R3``).

Scan
----

The block has eight chains. Every flop is a scan flop, and every clock gate
takes ``scan_en`` as its test enable. With ``scan_en`` at 1 every flop takes
its scan input and every clock gate is held open. Each chain inverts at every
flop, because the scan flop (``SDFH``) has only an inverted output.

=====  ===========  ==========================================================
chain  clock        contents, from ``scan_in`` to ``scan_out``
=====  ===========  ==========================================================
0      ``clk``      tile segments 0 to 9, then top flops
1      ``clk``      tile segments 10 to 20, then top flops
2      ``clk``      tile segments 21 to 31, then top flops
3      ``clk``      tile segments 32 to 41, then top flops
4      ``clk``      tile segments 42 to 52, then top flops
5      ``clk``      tile segments 53 to 63, then top flops
6      ``axi_clk``  the top's ``axi_clk`` flops
7      ``axi_clk``  the top's ``axi_clk`` flops
=====  ===========  ==========================================================

Segment 4\ *j* + *c* is chain *c* of tile *j*, which holds 814 flops
(runs/16). The top's own 8,903 flops are spread over the eight chains, 23 to
1,477 a chain (runs/18). The scan shift simulation passed through every chain
of the routed top's netlist (``make scan-top``, runs/18).

In the functional mode ``scan_en`` is held at 0 at the port. In the shift
mode the constant 1 is set on the scan flops' SE pins and not on the port,
because the kit's clock gate passes no rising edge to its output while its
SE is held at 1, which would leave every register behind a gate unclocked.
The clock gates' and the tiles' ``scan_en`` pins are then timed from the port
against ``clk`` in the shift mode, and the scan flops' SE pins are not timed
in either mode. The flow's own timing, which leaves ``scan_en`` free at the
938 ps period, found its worst paths starting there, 992.7 ps late (runs/18).
Change ``scan_en`` only while both clocks are stopped, because nothing shows
that it settles at every scan flop within a shift period.

Power and routing layers
------------------------

The supply pins are ``VDD`` and ``VSS`` on M9. They are vertical straps
1.6 um wide and 0.4 um apart, a pair every 21.6 um across the die
(``flow/tess_top/pdn.tcl``). Under them the block has an M8 mesh at the same
pitch, M7 straps at 10.8 um that reach the tiles' M6 supply pins, M5 and M6
straps at 10.8 um, and M1 and M2 rails on the rows.

=========  ============================================================
layers     use in the block
=========  ============================================================
M1 to M6   cells, tiles, SRAMs, the top's signals and its finer grid
M7         signals (the only layer free over the tiles) and supply straps
M8, M9     supply mesh and the ``VDD`` and ``VSS`` pins, no signal
=========  ============================================================

The routed top has 1,994,192 um of signal wire, of which 94,413 um is on M7
(runs/18). Every layer up to M9 is therefore used. A chip-level wire over the
block could only run on M8 or M9 between the block's straps, about 18 um of
each 21.6 um pitch. The abstract leaves those tracks free (see Views).

The specification limits the static drop to 3% on each rail, counted from
the block's M9 pins, with 2 mW for each SRAM. It is shared out as 1.0% inside
each tile and 2.0% from the top's pins to the tile pins and the top's cells.
The drop of your grid to the block's pins adds to it, so your own budget must
allow for both.

=============================  ================================  ========
figure                         value                             run
=============================  ================================  ========
tile static drop               0.33% (2.3 mV), limit 1%          runs/10
top static drop                VDD 1.30%, VSS 1.92%,             runs/23
                               limit 2%, estimates
top power, sign-off's figure   324.8 mW at TT, estimate          runs/23
=============================  ================================  ========

The top's worst drop lies between the two table SRAMs on the north edge,
where the table word leaves (the maps in runs/23). The drop adds to the
chip's own drop at the top's M9 supply pins, so the chip's grid must keep its
share within the rest of the 3% budget.

SRAM model
----------

All 18 SRAMs are the ASAP7 platform's ``fakeram7_64x256``, each behind the
wrapper ``tess_sram_64x256``: ``u_table_lo`` and ``u_table_hi`` for the patch
table, ``u_stage_a_0`` to ``u_stage_a_7`` and ``u_stage_b_0`` to
``u_stage_b_7`` for staging. The platform gives the macro a LEF abstract
(33.25 x 46.80 um, every pin on one edge on M4, blocking M1 to M4) and a
Liberty view at the typical corner only (0.7 V, 25 C). That view has 218 ps
clock-to-output and 50 ps setup and hold on every input. The platform gives
no layout, and its Verilog file for the macro is an empty black box. The
project simulates the macro with its own model
(``rtl/models/fakeram7_64x256.sv``), and the platform's GDS merge leaves the
macro's cells empty (its ``GDS_ALLOW_EMPTY`` setting).

The constraints derate the SRAM by 10% in place of 5%. Every timing figure of
the top that involves an SRAM, the top's power and its static drop rest on the
typical view and are estimates. Before the block is used in a chip, the SRAMs
must be replaced by a memory with slow and fast views and a layout, and the
top's timing, power and drop analysed again. The SRAM clocks are tapped ahead
of the registers to cover the macro's hold. In runs/21 (global-route
parasitics of a fresh route of the repaired database) the staging SRAMs'
clock arrived at 737.1 to 746.8 ps and the table SRAMs' at 745.9 to 746.1 ps,
against the registers' mean of 836.1 ps. That offset has to be set again from
the new memory's hold.

Views
-----

``make views-top`` writes the block's views from the routed top into
``build/tess_top/views/`` with ``flow/tess_top/views.tcl``, each view in an
openroad session of its own. A view is written again when the content of its
inputs changes. ``make update-views-top`` copies the abstract, the Liberty
files and the SDC files into ``views/``, and sign-off holds those copies equal
to a fresh build. The netlist, the SPEF and the GDS are not kept in the
repository, so ``make views-top-sums`` prints their sizes and SHA-256 sums for
the run record.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - view
     - file
     - contents
   * - LEF abstract
     - ``views/tess_top.lef``
     - The signal pins of the pin map above. M1 to M7 are blocked over the
       whole block. M8 and M9 keep the supply mesh's drawn shapes as
       obstructions, and ``VDD`` and ``VSS`` are pins on M9.
   * - Liberty
     - ``views/tess_top_slow.lib``, ``views/tess_top_typical.lib``,
       ``views/tess_top_fast.lib``
     - A timing model at SS, TT and FF, each written in a session with that
       corner alone. The inputs have no driving cell, and ``scan_en`` is
       left free, so that the scan arcs of the shift mode stay in the model.
       Arcs through an SRAM rest on its typical view and are estimates.
   * - netlist
     - ``build/tess_top/views/tess_top.v``
     - The routed netlist without taps, decap and filler cells.
   * - parasitics
     - ``build/tess_top/views/tess_top.spef``
     - The extracted SPEF of ``make route-top``. The kit has one set of
       extraction rules, so this one file serves every corner.
   * - constraints
     - ``views/tess_top.func.sdc``, ``views/tess_top.shift.sdc``
     - Each mode's constraints as read with the clock tree built. Port
       delays refer to the clock pin of the register nearest the clock's mean
       arrival (``-reference_pin``).
   * - GDS
     - ``build/tess_top/results/6_final.gds``
     - ``make gds-top``, with the tiles merged.

The views in ``views/`` were written from run 35's final database and its
SPEF (runs/35, which gives the sizes and sums of the GDS, SPEF and netlist),
and sign-off's rebuilt item holds them equal to the ones that ``make
views-top`` writes.

``make check-views-top`` places the abstract in an empty die over the
platform's technology LEF. It fails when a port of the netlist has no pin, a
pin has no port or the wrong direction, a signal pin lies off M2 to M7,
``VDD`` or ``VSS`` has no shape on M9, or a layer from M1 to M7 is not
blocked over the whole block. On run 35's views it passed with 2,249 signal
pins and 32 shapes each for ``VDD`` and ``VSS``, and ``make
check-views-top-bad`` failed it on each of seven bad copies of the placed
database's views, in an earlier run.

The tile's LEF and Liberty views are in ``views/`` as well
(``make views-tile update-views``).

Open items
----------

Each miss stands in ``signoff/pending`` under its key, with its figure. The
ones that matter at the block's boundary are first.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - key
     - what is open
     - run
   * - ``tess_top:ir``
     - Static VSS drop 2.14% against 2.0% at the register tree's root buffer
       between the tile rows, an estimate (the SRAMs' typical-only view);
       VDD passes (1.32%).
     - runs/32, runs/35
   * - ``tess_top:mutants``
     - The top's mutant draw catches 25 of 30 (83.3%, bar 85%). Four
       survivors are shown out of reach by an exhaustive search of their
       tile's triangles, and survivor 20 is reached only from rare power-up
       states (README, Surviving mutants).
     - runs/29, runs/35
   * - ``top-clock-trunk``
     - The register clock's insertion is about 0.82 ns at SS, set by the
       output queue along the south edge. The tree stage's own repair still
       reads placement arrivals without the route offsets.
     - runs/22, runs/23
   * - ``top-route-repair``
     - The ECO's repair reads detoured nets as met on its estimate, so a slew
       repair after it buffers the nets that miss on the extraction and
       routes them alone; the ECO itself still routes the whole design again.
     - runs/25, runs/35
   * - ``flat-timing``
     - On run 35's final top, flat timing reads func setup −67.9 ps at SS,
       with all 16 violators inside the tiles (worst ``broadcast[219]`` into
       ``u_tile_15``), and hold −10.3 ps at FF (``lane_triangle[73]`` into
       ``u_tile_10``), where the top's own timing through the tile's Liberty
       view meets both. Paths into the tiles read worse flat than through
       the view, whose setup values are taken without an input slew.
     - runs/25, runs/35
   * - ``top-broadcast-clone``
     - The table word is buffered once a column, not cloned. A detoured
       column net took 914.8 ps in runs/18. In runs/23 the worst paths of
       flat timing do not pass through the column buffers.
     - runs/13, runs/23
   * - ``top-placed-wns``
     - The tree stage and the global-route stage read setup misses that the
       later repairs take up; the whole sign-off run meets the ``wave_ready``
       port by 2.6 ps and the link's outputs by 26.0 ps at SS (runs/35).
     - runs/27, runs/28, runs/35
