Run 34: the table status mend as an ECO patch, and the ECO's reroutes
=====================================================================

The table status mend of 9226fe3 (the read in flight counted in
``TABLE_EMPTY`` and ``BUSY``) changes two terms of the top's RTL. Since run
30's routed top was built from the RTL before it, the mend goes in as an ECO
patch instead of a new placement and route: the layout's synthesis reads a
copy of the RTL with ``flow/tess_top/table_status.patch`` taken out, and the
ECO stage adds three gates (``flow/tess_top/eco_patch.tcl``). Sign-off proves
the final netlist against a synthesis of the committed RTL (``make
synth-top-rtl``). Commits: d651bfc (the two syntheses), c17394d (the patch, a
buffer for the reset register's scan successor, slew to 80%), d761b93 (25 ps
more hold at the tiles' inputs, taken out again in 8c60e4a).

The patch
---------

In the netlist ``table_empty`` and ``table_holds_word`` are the table's two
outputs into the register block, and the table's read register keeps only
its inverted output. ``patch_table_status`` ANDs ``table_empty`` with that
output (``u_table/empty_mend``) and ORs the register, through an inverter,
into ``table_holds_word`` (``u_table/holds_word_mend``)::

   patch: table_empty and read_pending low into u_table/empty_mend, 1 loads moved
   patch: table_holds_word or read_pending into u_table/holds_word_mend, 1 loads moved

Sign-off's equivalence item, run alone on run 30's routed database, against
the committed RTL's synthesis::

   with the patch      PASS  equiv  6 of 6 items passed, 90 s
   without the patch   FAIL  equiv  5 of 6 items passed, 156 s
                       fail registers: 2 of 11532 registers' next states differ from the
                       synthesised netlist: u_registers.busy, u_registers.status_table_empty

The stamp of the layout's synthesis hashes the copy under the RTL's own
names, so it matched run 29's stamp and nothing before the ECO was built
again. On a copy of the tree whose ``empty`` term had lost its
``wait_empty`` factor, the step that takes the patch out stopped the build::

   1 out of 1 hunk FAILED -- saving rejects to file rtl/tess_table.sv.rej
   tess_top: flow/tess_top/table_status.patch does not come out of the RTL

The ECO with its margins
------------------------

``make gds-top`` (eight threads) from run 30's ``5_2_route`` stamp, in a
build folder of its own. It ran beside run 32's sign-off for its first
1 h 35 min and beside a CI run for 26 min. Up to the reroute::

   setup repaired, func: setup WNS 0.8 ps, TNS 0.0 ps, hold WNS -46.3 ps
   [INFO RSZ-0038] Inserted 461 buffers in 443 nets.         (run 31: 160)
   [INFO RSZ-0032] Inserted 2274 hold buffers.               (run 31: 1,295)
   eco: 100058 instances, took the wires off 65298 nets      (run 31: 98,681)

The reroute did not converge. Its first six iterations took 2 h 37 min, and
it was stopped early in the seventh:

==========  ======  ======  ======  =====  =====  =====  ======
iteration   0       1       2       3      4      5      6
==========  ======  ======  ======  =====  =====  =====  ======
run 31      35,249  11,498  11,486  1,663  353    141    83
run 34      43,952  18,232  18,161  6,981  5,596  4,946  stopped
==========  ======  ======  ======  =====  =====  =====  ======

The markers were spread over M2 to M6 (iteration 5: 2,021 end-of-line
keep-out, 1,666 shorts, 433 spacing, 407 end-of-line, 379 cut spacing, 40
rechecks).

To find what the margins added, the stage was run up to its reroute three
times on run 30's routed database and its extraction
(``scripts/trials/eco_hold_variants.sh``, which saves each database, and
``scripts/trials/eco_buffer_places.tcl``):

=============================  ==============  =============  ===========
variant                        slew buffers    hold buffers   hold cells
                                                              near a tile
=============================  ==============  =============  ===========
as run, tile inputs +25 ps     461 + 98        2,274          713
without the tile margin        461 + 100       1,292          473
without either margin          160 + 3         1,294          476
=============================  ==============  =============  ===========

"Near a tile" counts every hold buffer of the database within 5 um of a
tile's outline. The tile margin added 982 hold buffers, 240 of them beside
the tiles' pins, where the channels between the tiles are 11.3 and 11.9 um
wide; the slew margin added about 400 buffers along long nets, 26 of them
near a tile. The global route closed without overflow in all three, so the
difference shows only in the detailed route. 8c60e4a takes the tile margin
out and keeps the slew margin.

No database was saved from that reroute, so it has no picture.

The ECO again, without the tile margin
--------------------------------------

.. image:: 34-top-status-eco.png

The picture is the rerouted ECO database (``5_2_eco.odb``) of the run below,
drawn by ``flow/image.tcl`` and ``flow/image.py`` as the final stage's is.

The stage ran again at 8c60e4a from the same ``5_2_route`` database, alone
on the machine: 1,292 hold buffers, 461 + 100 slew buffers, 99,078
instances. Its reroute took 1 h 19 min over 56 iterations (peak 22.7 GB) and
converged as run 31's did, to the same three markers, one via stack of
``record[401]`` at x 514.3, y 158.1 um inside ``u_tile_13``'s M4 to M6
obstructions::

   iteration     0       1       2       3      4    5    6   7 ... 55
   violations    36,076  11,651  11,717  1,737  413  138  67  20 ...  3

The stage's extraction of the rerouted top, at SS and FF::

   eco, extracted, func: setup WNS -25.2 ps, TNS -47.6 ps, hold WNS -15.3 ps
   eco, extracted: 18 slew and 0 capacitance violators

=========================  ====================  ====================
after the reroute          run 31                run 34
=========================  ====================  ====================
func setup at SS           −74.8 ps, 303 ends    −25.2 ps, 5 ends
hold at FF                 −14.5 ps, 9 ends      −15.3 ps, 17 ends
slew misses at SS          69                    18
router markers             3 (``record[401]``)   3 (``record[401]``)
=========================  ====================  ====================

The reset register's scan buffer took the 297 setup endpoints of run 31
away; the five left are ``u_setup`` word registers and two dispatch lane
registers. The hold misses are again lane and broadcast paths into
``u_tile_9`` and ``u_tile_11``, and one into ``u_tile_1``. The slew misses
left are wire-buffer inputs and dispatch lane registers' SE pins (worst
360.5 ps against 320).

Where the hold into the tiles goes
----------------------------------

``scripts/trials/hold_guides_vs_route.tcl`` timed the worst tile input,
``lane_valid[11]`` to ``u_tile_11/in_valid`` at FF, three ways: on the stage's
database before its reroute (the variant without the tile margin) with the
extraction of run 30's route that the stage itself reads, on the same database
with its guides' parasitics, and on run 31's final database with its
extraction:

=====================================  ===========  ========  ========
arrival (ps)                           stage's      guides    routed
                                       view
=====================================  ===========  ========  ========
``clock_register_north_1_1`` output    246.3        —         232.2
launch clock at the register           383.7        361.7     357.1
register, inverter and wire            82.9         90.9      83.2
tile clock at the tile's pin           362.7        348.2     362.9
slack                                  +11.9        +12.5     −14.5
=====================================  ===========  ========  ========

The tiles' clock and the data read the same in the stage's view as routed.
The launch clock does not: the stage had split the leaf of
``clock_register_north_1_1`` (one register moved 39.8 um west to a copy of
the buffer), and that net kept its extracted parasitics from before the
split, wire to the moved register included. Its buffer and the delay chain
after it read 26.6 ps late, so the hold repair saw the lane registers launch
late and left their paths into ``u_tile_9`` and ``u_tile_11`` alone. Hold
would be repaired on true figures if the nets that the stage changes lose
their stale parasitics before the repair. A re-estimate of that one net
(``est::estimate_parasitic_net`` on placement parasitics,
``scripts/trials/eco_stale_net.tcl``) left its buffer at 246.3 ps, so the
way to drop them is still to be found.

The tiles' inputs have setup to spare (+141.8 ps into ``u_tile_9``, +153.6 ps
into ``u_tile_11`` at SS). ``scripts/trials/tile_clock_swap.tcl`` swapped the
one delay buffer on each of the two tiles' clock pins to SLVT on run 31's
final database, which needs no route: hold into ``u_tile_11`` went from
−14.5 to −10.2 ps and into ``u_tile_9`` from −9.7 to −5.6 ps, and setup
stayed at +5.1 ps.

The swap stage
--------------

On the rerouted database the swap stage read +5.2 ps at SS with 16 swaps,
but two of them changed the cell's drive strength as well as its flavour
(``u_setup/_4979_`` INVx2 to INVx3, ``u_setup/_5130_`` AND3x1 to AND3x2), and
the session that applies the list stopped on the first::

   ERROR: INVx3_ASAP7_75t_L has another footprint than INVx2_ASAP7_75t_SL

A second try with ``repair_timing -match_cell_footprint`` made the same 16
swaps, the two size changes among them, and stopped the same way: the kit's
Liberty gives every size of a cell one footprint, so the option allows them.
The option was not kept. The swap stage must keep only the swaps that leave
a cell's size, which is still to be written, so this database has no swap
stage, final stage, GDS or views yet.

What is left
------------

Sign-off's equivalence and RTL items pass on the rerouted ECO database
(``signoff run --only equiv,rtl`` with that database as the final one: 6 of
6 and 7 of 7), so the routed netlist carries the mend. No whole sign-off run
has read it, so the routed top of record is still run 31's (runs/32),
without the mend: sign-off's equivalence item fails on that one, and its
``rtl`` and ``gatesim`` items are expected to fail (not run).

The three markers of ``record[401]`` came back at the same place after both
full reroutes, so they want a scripted repair of that wire on the routed
database rather than another reroute. The hold misses into ``u_tile_9``
and ``u_tile_11`` remain until the stage's hold repair reads the split clock
nets without their stale parasitics. ``BUSY`` has a second term for the same
word, but no bench case shows ``BUSY`` clear without it, because the
dispatcher's own term is set whenever the table's read is in flight
(runs/33).
