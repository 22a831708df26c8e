Run 01: first synthesis and the tile count
==========================================

The tile and the top were synthesized at full size with the ORFS synthesis of
the Makefile (``make synth-tile``, ``make synth-top``), ASAP7 at the slow
corner, hierarchy kept so that cells can be counted per unit. The top's count
is from its first synthesis with the tile as a black box and counts its SRAMs
as one cell each.

Tile (``build/tess_tile/reports/1_synth_units.txt``, ``TILE_LATENCY`` = 13):

===========================  =========  ======  ===========
unit                         instances  cells   area (um2)
===========================  =========  ======  ===========
``tess_divider_step``        90         11,052  1,185.5
``tess_tile`` (own logic)    1          6,958   1,140.0
``tess_ring_search``         1          1,800   211.2
``tess_divider_correction``  6          882     98.9
``tess_numerator``           3          381     38.8
``tess_strip``               1          292     34.2
``tess_divider_round``       6          234     30.7
``tess_vertex``              1          228     21.1
``tess_normalize``           2          74      6.9
``tess_clock_gate``          13         13      3.4
total                                   21,914  2,770.8
===========================  =========  ======  ===========

Top (first synthesis of the top, its own cells):

========================  ======  ===========
unit                      cells   area (um2)
========================  ======  ===========
``tess_output_queue``     24,411  3,420.0
``tess_setup``            4,260   513.4
``tess_table``            3,522   409.8
``tess_dispatch``         2,332   334.4
``tess_registers``        1,182   147.3
``tess_axi_slave``        523     56.9
``tess_staging``          332     52.1
``tess_patch_input``      165     25.9
others                    75
total                     36,802
========================  ======  ===========

The tile came out at 21,914 cells against the 26,000 estimated, and the top at
36,802 against the plan's 20,000 (R11). The output queue dominates the top:
three 2,048-bit entries, the bank multiplexer and the 3:1 head multiplexer,
with the buffers that synthesis put on their selects.

``TILES`` x tile + top for the three allowed counts:

=========  ================  =========
``TILES``  cells             to 430,000
=========  ================  =========
12         299,770           −130,230
14         343,598           −86,402
16         387,426           −42,574
=========  ================  =========

``TILES`` stays at 16, which is nearest. The top's own cells exceeded the
planned size of 28,000 and lay within the 1.5 times that synthesis may hold
(42,000). The one-hot head pointer of run 05 brought the top to 27,943
synthesized cells, which changes neither choice.
