Run 26: the wave link with a registered ``wave_ready``, placed
===============================================================

Run 25's whole sign-off run misses setup by 262.5 ps at SS on ``wave_ready``
into the head-pointer copies (R3). The path reads, at SS::

    610.0  1486.1 ^ input external delay       (from the reference register, 876.1 late)
     15.3  1507.1 ^ input35943/Y (BUFx6f)
     43.6  1550.7 ^ u_output_queue/hold55059/Y (BUFx2)
     87.6  1638.3 v three gates of next-state logic
    241.0  1879.3 v wire buffers to u_output_queue/head_1_clone_1/D, 345 um from the pin
          1616.8   data required time (copy clocked at 732.3 early)

The copy is clocked 144 ps before the reference register once the 5%
derates are applied, and its data crosses the link after three gates. No
clock offset pays for this, because the same copies launch ``wave_data``.

Change
------

``rtl/tess_output_queue.sv`` (commits 7c9b215, 4f2f524 and defca0e)
registers ``wave_ready`` beside its pin (``link_ready``) and applies the
transfer one cycle on. The head pointer and valid bits hold the state from
before the last edge's transfer, and ``taken_head`` the entry to show if that
offer was taken. Every ``wave_data`` bit is taken from the entries under both
pointers, and ``link_ready`` chooses between the two in the bit's last gates.
``head_valid`` is chosen alike from two registered valid bits. The port
behaves as before cycle for cycle:

* ``make queue-equiv`` proves the queue's ports equal to those of the queue
  before the change (``tests/cases/tess_output_queue_direct.sv``) in every
  cycle after reset, unbounded and at full width, as long as ``load`` stays
  low while ``held`` is 3, which ``tess_staging`` ensures. Its three bad
  inputs fail, and so does the proof without that rule.
* ``tess_top_tb`` passes its 16 items with the same figures (15.94 full waves
  in 16 cycles, 100% on both back-pressure runs, 15.47 and 16 on the staging
  runs), and ``make xcheck-top-rtl`` passes.

The wire across the link now lies after ``link_ready``, which can be clocked
early, since its input path is one buffer long. Synthesis first folded the
final select into the entry multiplexers, so that ``link_ready`` reached the
bits through three 2,048-sink select nets. The multiplexer outputs and the
complement of ``link_ready`` are now kept as nets, and ``link_ready`` meets
each bit in an ``AND2`` and an ``AOI21`` or in the ``AOI21`` alone. The top
synthesizes to 35,280 cells (27,957 before), under the size item's 42,000.

The flow gives the link a layout of its own:

* ``flow/tess_top/link.tcl`` removes synthesis's buffers on ``link_ready``'s
  net and builds a tree from the ``wave_ready`` pin: ``BUFx16f`` repeaters
  every 60 um, a ``BUFx12f`` tap for each 15 um, and a leaf buffer or
  inverter for each 1.8 um column of sinks. The tree's nets are kept from
  later repair. The tree stage clocks ``link_ready`` 165 ps ahead of the
  registers' mean, from the nearest register clock buffer that is early
  enough and a delay chain. ``signoff/tess_top.toml`` lists it as a register
  clocked apart for pin timing.
* The wave pins span the middle 320 um of the south edge, 20 um a lane,
  instead of the staging row's 692 um (``flow/tess_top/floorplan.tcl``), so
  the far bit lies 160 um from ``wave_ready``.
* Both head pointers are cloned for each 1.55 um column as ``SDFHx4``, about
  ten multiplexer bits a copy.

Trials at placement
-------------------

Each trial placed the top from synthesis in a build of its own
(``make BUILD=... place-top``, 14 to 25 minutes with other runs beside it)
and read it with ``scripts/trials/link_paths.tcl``: placement parasitics,
ideal clocks, and ``link_ready`` given its early arrival as a latency. The
slacks carry no derate.

===  ================================================  ===========  ===========  ==========
     trial                                             link_ready   head copies  wave_ready
                                                       to the link  to the link  input
===  ================================================  ===========  ===========  ==========
A    synthesis's buffers, 692 um link, 150 ps early    −583.2       —            —
B    designed tree, 40 um repeaters, a tap a segment,  −70.2        −45.4        +94.7
     3.6 um leaves, 480 um, 150 ps
C    ``SDFHx4`` register and copies, 60 um             +1.5         +45.2        +75.1
     ``BUFx16f`` repeaters, two taps a segment,
     1.8 um leaves, 480 um, 165 ps
D    a second register for the complement, 320 um      −1.5 [1]     +43.8        −119.6
E    the complement as a kept net, registered valid    −75.2 [2]    +39.4        +66.5
     bits, 320 um
F    four taps a segment, the tree kept from repair    +28.2        +28.0        +66.8
===  ================================================  ===========  ===========  ==========

[1] to ``wave_valid``, through five gates of the old valid logic; the input
went through an inverter to the second register and its 52.9 ps setup.
[2] to ``wave_valid``, behind a ``BUFx3`` of 182 ps that placement's repair
put in to split a tap's 33 leaves.

With synthesis's buffers the select ran through a chain of 11 buffers, most
driving 21 to 34 fF over the whole link, and reached ``wave_data[2]`` 1,033 ps
after the register's clock. In trial B the far bit came 520 ps after the
clock: six repeater stages of 25 to 35 ps, a tap and a leaf driving 21 and
29 fF, and a ``NAND2`` of 54 ps behind the leaf's 70 ps slew. The
head-pointer copies, ``SDFHx1``, took 143 ps into their 16 fF and gave the
multiplexers a 202 ps slew. Trial F's far path, to ``wave_data[2022]``::

     53.6  -111.4 v u_output_queue/link_ready$_DFF_P_/QN (SDFHx4)
     29.1   -82.4 v link_ready_root/Y (BUFx16f)
    139.6    57.2 v link_ready_east_0 to _2 (BUFx16f, 22 fF each)
     36.4    93.6 v link_ready_east_2_tap_2/Y (BUFx12f, 12 leaves)
     42.8   136.4 v link_ready_leaf_99/Y (BUFx6f, 13 sinks)
     80.8   217.2 ^ AND2x2, AOI21x1
     51.0   268.2 ^ output42428/Y (BUFx2)
           271.8   data arrival time, against 300.0

The picture is trial F's placement. The queue's cells crowd the middle of
the south band under the staging row, where the link's 320 um lie.

.. image:: 26-top-link-place.png

Trial E's first placement stopped at the end of its stage, because the
stage's script changed while it ran, and was placed again as E. The worst
endpoint of trials E and F, ``u_dispatch/lane_triangle[21]`` at −206.5 ps,
lies outside the link (run 22's global-route stage repaired that class).

Tree stage
----------

Sign-off times the port budgets from the register nearest the registers'
mean arrival, late-derated, and the captures early-derated, with no common
path credited, so a placed slack does not carry over. Trial C's placement
went through the tree stage (``make BUILD=... .../4_cts.odb``, about 40
minutes), and ``scripts/trials/link_paths.tcl`` with ``BUILT=1`` read it
with propagated clocks, the derates and placement parasitics:

==============================  ======================================
path                            trial C, tree stage
==============================  ======================================
``link_ready`` to the link      −112.3 ps, of which 72 ps are two hold
                                buffers between the register and its
                                root
head copies to the link         +23.0 ps
``wave_ready`` input            +25.4 ps
worst endpoint                  −256.1 ps, ``u_table_lo`` ``addr_in[0]``
==============================  ======================================

``link_ready`` arrived at 620.2 ps (late) against the reference register's
761.3 ps (early). Without the two hold buffers its path misses by about
40 ps, and trial F's path is 26.7 ps shorter at placement, with the tree now
kept from hold repair, so it should come to about −15 ps at the tree stage.
That is an estimate from the two readings, not a measured figure.

Trial F's placement went into the tree stage too. Trial C's whole tree
stage, its global route of the unbalanced tree included, took about 40
minutes. On trial F's placement that global route, of up to 100 congestion
iterations, was still in the global router's maze routing (read with gdb) 45
minutes after its pin access, on one thread, and ended between 55 and 70
minutes after it. The offsets that it measured are far from trial C's, and the tile
pins' are beyond any that the balancing was made for, so the stage was
stopped there:

==========================  =================  =================
route offset (ps)           trial C            trial F
==========================  =================  =================
registers                   4.4 to 58.2        4.2 to 341.9
register groups             5.3 to 57.7        4.6 to 213.4
SRAMs                       −16.2 to 10.6      0.9 to 19.4
tile clock pins             −19.0 to 28.8      381.7 to 564.1
==========================  =================  =================

The tile pins hang on the frame's branches in the array's channels, so the
route must have detoured those nets by hundreds of microns.

A global route of five congestion iterations on each placement, with the
global-route stage's layers and reserves (``scripts/trials/link_congestion.tcl``,
about 2.5 minutes each), leaves about the same overflow on both, and every
overflowing gcell of its report lies in the tile array (y from 100 to 380 um),
none in the south band:

==============  =============  ================  ============
placement       wire (um)      total overflow    M6 overflow
==============  =============  ================  ============
trial C, 480    1,700,786      3,844             1,088
trial F, 320    1,828,232      3,782             985
==============  =============  ================  ============

The narrowed link adds 7.5% of wire but no congestion of its own at this
depth of the route. Why trial F's tree stage routed so much longer, and
detoured the frame's tile branches, is not known.

What comes next
---------------

* Find why trial F's tree stage routed so long and detoured the tile clock
  nets (its route's congestion map and the frame's nets), and choose the
  link's width between 320 and 480 um from the routed result.
* Take the chosen layout through the tree stage and the global-route stage,
  and read the link's paths with the guides' parasitics.
* Make each bit's select one gate on both polarities (an ``AOI22``), and
  take the buffer off the kept multiplexer net, which adds 41 ps to the
  head-pointer copies' path.

The tile
--------

``flow/place.tcl`` and ``flow/clone.tcl`` changed only in the top's branches
and an optional argument, but they are inputs of the tile's placement, so
``make views-tile`` rebuilt the tile from placement (29 minutes at four
threads). The four views came out byte for byte equal to those in
``views/``. ``signoff run signoff/tess_tile.toml --release`` on the rebuilt
tile printed SIGNOFF PASS (29 passed, 5 minutes 55 seconds at -j 6).

What was not run
----------------

No global-route, detailed-route or sign-off run was made on this design.
The mutant draw moved with the RTL change (README, Surviving mutants), and
the function checks of sign-off (``--only lock,design,bench,mutants,
coverage``) were run on defca0e's RTL: bench and coverage pass, mutants is
open at 25 of 30.
