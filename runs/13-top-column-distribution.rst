Run 13: the table word's routing, traced and changed
=====================================================

Trials on a copy of the placed top (the placement of run 12, before the tree),
each a script that read the database, changed the netlist and ran global
routing. No layout picture is committed, because no routed database came of
them.

Cause
-----

A count of the placed nets that join two or more pins inside the tile array's
height and span more than 60 um found 610 such nets, 527 of them repair
buffers. Each table bit's net was buffered by ``repair_design`` from one point
at the top edge of the north row, and that buffer drove the eight south-row
``in_table`` pins along the channel between the rows::

   net38128: u_tile_9/in_table[511](398,215) u_tile_7/in_table[511](340,215) ...
             u_tile_1/in_table[511](166,215) max_cap38135/Y(351,314)*

So 512 nets ran east and west through a 12 um channel whose horizontal layers
hold about 470 tracks, and the rest went through the tiles, whose abstract
blocks M1 to M6. This is the overflow of run 12 on M2 and M4.

Change 1: one buffer a column
-----------------------------

``flow/tess_top/broadcast.tcl`` takes the buffers off every net that reaches
tiles in more than one column and gives it one ``BUFx4f`` a column, in the
north band above the column's pins, driving that column's two tiles: the
north-row pin below it and, on M7 over the north-row tile, the south-row pin.
Only the trunk from the source to the eight column buffers runs east and west,
in the north band. It found 526 nets: the 512 table bits and 14 lane-triangle
bits that synthesis shared between lanes.

With ideal clocks at the slow corner, the worst path into a tile's table pin
then has +347.3 ps (``u_dispatch/broadcast[36]`` to ``u_tile_15/in_table[36]``,
through the trunk and the column-7 buffer), so placed timing does not call for
a register copy a column.

Global routing with two congestion iterations, as in run 12::

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2      3528931    432210    12.25%      5 / 3 / 4385
   M3      6904408    1244164   18.02%      1 / 11 / 23910
   M4      5248892    563869    10.74%      10 / 2 / 2756
   M5      5454703    779289    14.29%      1 / 8 / 73444
   M6      3884311    373642    9.62%       4 / 2 / 546
   M7      3674710    163651    4.45%       0 / 6 / 5324
   Total   28695955   3556825   12.39%      21 / 32 / 110365

The horizontal overflow is gone (M2 and M4 from 108,044 to 7,141); what is
left is vertical, inside the north-row tiles (14,292 of the congestion
report's overflow lies at least 2 um inside a tile, on 14,271 of it the column
nets). M7 over a tile has about 718 tracks, of which the supply straps take
about 9% and the 25% adjustment a quarter of the rest: about 491, against the
512 table bits and about 20 more inputs of the south-row tile below. That
count was the reasoning for change 2; run 14 found that the global router gave
M7 over the tiles no capacity at all in these trials, so the routes that
converged below went down the column channels.

Change 2: the unread table bits tied low at the tiles
-----------------------------------------------------

No tile reads the patch ID (bits 438:423) or the zero field (511:460) of the
table word (the tile's sign-off lists them as unread inputs). ``tess_top`` now
ties those 68 bits low at the tiles' ports instead of routing them to all
sixteen, which takes 1,088 pins off the array; placement gives each its own
tie cell beside the pin (1,147 ``TIELOx1`` in all). That leaves about 444
table bits a column over the north-row tile.

The top's bench passed on the changed RTL (``signoff run --only bench``:
16 of 16 items, 15.94 full waves per 16 cycles, as before).

Global routing of the distributed placement with the 1,088 pins cut, with up
to 30 congestion iterations:

==================================  ==================================
M7 adjustment                       result
==================================  ==================================
0.15                                no overflow after 18 iterations
                                    (25 min, 2,097,063 um)
0.25 (the flow's setting)           no overflow after 19 iterations
                                    (M7 4.15% used)
==================================  ==================================

The flow's settings therefore stand, and the flow was run with both changes
from synthesis (runs/14).

A third trial, M7 at 0.10 without the cut, was stopped at iteration 13 to
free its threads, without a result.
