Run 35: wire repair, slew buffers and flavour swaps on run 34's ECO database, and its whole sign-off
====================================================================================================

Run 34's rerouted ECO database (the table status patch, 1,292 hold buffers,
three markers of ``record[401]``) is taken through three new stages after the
ECO, the fill and final stages, the GDS and the views, in the build folder
that holds run 34, and signed off as a whole. No stage before the ECO ran
again: every stamp from synthesis to the ECO read unchanged. Commits 8e311ef
(wire repair, swap stage), 1d1a2a1 (slew repair, the SDC comment) and 2859aae
(views).

.. image:: 35-top-wire-slew-vt.png

The picture is the final database (``6_final.odb``, fill included), drawn by
``flow/image.tcl`` and ``flow/image.py`` (``make image-top-final``).

Wire repair (``flow/tess_top/eco_wire.tcl``, stage ``5_2_wire``)
------------------------------------------------------------------

``record[401]`` runs from ``u_tile_12``'s ``out_record[17]`` to its wire
buffer ``wire48850`` in the channel east of ``u_tile_13``. Its global-route
guide came down M7 in the gcell column x 514.14 to 514.71 um, over
``u_tile_13``'s east edge, and went east on M6 at y 162 um across the 0.931 um
strip that the ECO closes on M6 after its global route (the tile abstract's
obstructions end at x 514.607 um). With M6 closed there the router had no
legal way down inside the guide, and left the via stack inside the tile's M4
to M6 obstructions after both of run 34's reroutes. The stage moves the
guide's M7 column to the buffer's column (x 516.42 to 516.99 um, where three
M7 tracks were free from y 162 to 223 um), takes the net's wire off and runs
the detailed router with every other wire in place (eight threads)::

   iteration     0       1       2     3
   markers       30      10      1     0        (V6 cut spacing, M7 shorts)
   time          23:03   21:45   0:01  0:04     44 min 54 s in all

Wire length 2,230,985 um. The first two iterations walk the whole die, which
is most of the time.

Slew repair (``flow/tess_top/eco_slew.tcl``, stage ``5_2_slew``)
------------------------------------------------------------------

On the extraction of the wire-repaired database, 18 pins on 14 nets were
over the 320 ps limit at SS: twelve wire-buffer and three column-buffer
inputs of the broadcast and lane column trees along the band north of the
tile rows (worst ``wire52222/A`` 360.5 ps), and three dispatch lane registers' SE
pins on one scan-enable net (354.2 ps). The stage puts
one ``BUFx12f_ASAP7_75t_L`` on each net between its driver and the pins that
miss, at the midpoint of the two, legalizes the 14 buffers with every other
cell locked (placed 0 to 7.1 um from the midpoint) and routes the changed
nets::

   iteration     0       1       2     3     4     5
   markers       569     39      23    6     6     0
   44 min 41 s in all, wire 2,230,086 um

Swap stage (``flow/tess_top/eco_vt.tcl``, stage ``5_2_vt``)
-------------------------------------------------------------

The stage no longer calls Resizer's ``vt_swap`` move, two of whose swaps on
run 34's database changed a cell's size. It swaps one cell at a time between
the kit's SL, L and R flavours of the same cell and keeps a swap only where
it helps. On the extraction of the slew-repaired database:

=============================  ===============  ===============
func, extracted                before           after 28 swaps
=============================  ===============  ===============
setup at SS                    −24.6 ps         +5.7 ps
setup TNS                      −48.1 ps         0
hold at FF (func and flow)     −15.3 ps         +1.3 ps
slew misses                    0                0
=============================  ===============  ===============

Setup took 14 faster data cells on the ``u_setup`` word paths and two
dispatch paths. Hold took five lane and broadcast registers one flavour
slower (``u_dispatch/lane_valid[11]`` −15.3 to −6.6 ps, with 469.6 ps of
setup left from it and 141.8 ps into it), two column buffers slower, six
capture-clock buffers faster (the clock delay buffers of ``u_tile_9``,
``u_tile_11`` and ``u_tile_15`` and two ``clock_frame_tiles_tree`` buffers)
and one launch-clock buffer slower (``clkbuf_2_1__f_clock_register_tap_64_out``),
each clock swap kept only where neither corner's worst or total slack fell.
One register swap (``lane_triangle[5]``) was refused, since its own D input
would have lost setup (9.5 to −6.0 ps). The final stage's extraction reads
the same figures: setup +5.7 ps, hold +1.3 ps.

On run 34's database without the two repairs the same stage read setup
+5.0 ps, hold +1.8 ps and 13 slew misses (flavour swaps of the wire buffers'
drivers moved their slews by 3 to 5 ps each). A first version of the stage
took every pin of a path for data: a path's pins run from its endpoint back
through the launching register into the launch clock's tree, so it slowed 24
clock buffers, each moving a whole branch, and read func setup −34.2 ps; the
stage now stops at the launching register's clock pin. The OpenSTA crash of
run 31's trial (signal 6 in the edge table after ``replace_cell``) came from
path objects read before a swap and used after it; the stage reads each
pass's paths by name first.

Own checks on the final database
--------------------------------

``check-route-top`` passes (widest register 24 sinks, 1,505 clones chained,
SLVT 506 of 65,164 cells, 0.8%), ``check-floorplan-top-final`` passes (lanes
in order in their 20 um slots, signals up to M7, 11,498 scan flops in
chains), ``scan-top`` gives SCAN PASS and ``check-views-top`` passes on the
views that ``make update-views-top`` wrote (the abstract and the SDC views
read unchanged; the Liberty views change). ``flat-timing``::

   RESULT flat func  SS  setup WNS -67.9 ps TNS -513.0 ps  hold WNS 18.9 ps
   setup violators: 16 inside the tiles (-513.1 ps), 0 at the top (0.0 ps)
   RESULT flat func  FF  setup WNS 123.2 ps  hold WNS -10.3 ps TNS -92.4 ps
   RESULT flat shift SS  setup WNS 2691.2 ps  hold WNS 18.9 ps   (CHECK PASS)
   shift FF: hold -10.3 ps

The flat setup misses are paths from the top's lane and broadcast registers
into the tiles' first stage (worst ``broadcast[219]`` into
``u_tile_15/s01_prefix[219]``), and the flat hold misses run into
``u_tile_10``'s first stage (worst ``lane_triangle[73]`` through the top's three hold
buffers into ``s01_triangle[8]``). Sign-off times the tiles through their
Liberty views and meets both; run 31's top read −56.2 and −10.7 ps flat.

Whole sign-off run
------------------

``signoff run signoff/tess_top.toml -j 10 --record`` at 2859aae, with the
pending rows of the items that the final database no longer fails taken out
first (equiv, rtl, gatesim, lvs, routing, slack, electrical). A first start
with those rows in place was stopped after 16 minutes, once gatesim, equiv
and rtl had each failed on nothing but their row ("nothing fails under the
pending row ...: remove the row"). The run took 63 min 17 s, beside a CI run,
``scan-top`` and ``flat-timing`` for parts of it::

   SIGNOFF OPEN tess_top (not signed off): 28 passed; open: mutants, ir;
   not applicable: frozen, antenna, faults, record

   ir        fail drop/VSS: 2.138 % (at most 2), 15 mV at
             clkbuf_0_clock_register_tap_59_out (371.142, 225.72)
   mutants   fail all: 83.333 % (at least 85), 25 of 30 caught

=============================  ==============  ==============
figure                         run 32          run 35
=============================  ==============  ==============
setup, func, SS                +2.6 ps         +2.6 ps
setup, func, TT / FF           —               +85.6 / +123.2 ps
hold, FF, both modes           −14.5 ps        +1.3 ps
hold, TT / SS                  —               +9.4 / +18.9 ps
setup, shift, SS               +2,754.2 ps     +2,754.4 ps
slew misses SS / TT / FF       69 / 14 / 13    0 / 0 / 0
LVS                            one short       7 of 7 pass
routing                        3 markers       6 of 6 pass
static drop, VDD / VSS         1.32% / 2.14%   1.32% / 2.14%
power, TT, workload            335.2 mW        335.3 mW
placed cells                   64,753          65,164
wire length                    2.23 m          2.23 m
=============================  ==============  ==============

The drop and power figures rest on the SRAM's typical-only view and are
estimates. The worst setup path is ``wave_ready`` into ``link_ready``
(+2.6 ps at SS), the worst hold path ``u_dispatch/broadcast[280]`` into
``u_tile_9/in_table[280]`` (+1.3 ps at FF), and the worst slew
``wire52806/A`` (318.0 ps against 320 at SS). The link's outputs meet setup
by 26.0 ps and ``link_ready`` reaches the queue with 49.5 ps; the SRAMs'
pins meet hold by 10.7 ps at FF. Gatesim runs all twelve bench tests on the
final netlist, ``test=axi`` with its STATUS reads across the table's last
SRAM read among them. The passing items are lock, rebuilt, size, design,
structure, coverage, bench (16 of 16), crossings, gatesim (24 of 24),
placement, equiv (6 of 6), lvs (7 of 7), rtl (7 of 7), grid, power,
parasitics, electrical, slack (36 of 36), corners, drc (616 of 3,080
windows), macros, exceptions, constrained, clocks, sdc, routing, levels and
goals. The run wrote its 42 figures to ``runs/signoff.csv``.

Outputs
-------

``make views-top-sums`` on the final database, whose GDS, SPEF and netlist
stay out of the repository::

   build/tess_top/results/6_final.gds  277381100 bytes  sha256 2cbc3b699b910de48fe06149798b65bd5cf2cdb0705191a7b53a6b0ef544ef5a
   build/tess_top/views/tess_top.spef  191883080 bytes  sha256 c761def6b26ed41fc9734aade5e344a4158076a5443b7aa49f4e704e228bb99e
   build/tess_top/views/tess_top.v      11472093 bytes  sha256 1e953acd5b3cb70f2303548631696ad077bf3370ea64201083c9d7e9e6f43cef

What is left
------------

The static VSS drop (an estimate) is the same as run 32's at the same clock
buffer cluster in the channel between the tile rows, which the repairs here
did not touch; moving it changes the tree or the grid stage. The mutant draw
is the same as before (survivors 14, 20, 24, 25 and 31). Timed flat, the
tiles' first stages miss setup at SS and hold at FF (above).
