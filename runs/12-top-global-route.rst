Run 12: top global routing does not converge
============================================

``make route-top`` with the routed tile's views (run 10) and the clock tree of
run 11, first as committed at bbb2301 less the channel blockages, then with
soft placement blockages over the channels between tile columns in a side
build folder. Both got through placement and the clock tree and stopped in
global routing, which was still in its extra iterations after 25 minutes
(iteration 18 of 100 in the first, 9 in the second) and was stopped by hand.
No layout picture is committed, because no routed database exists.

The placed top, without the channel blockages, at the slow corner with ideal
clocks::

   setup WNS -197.8 ps, TNS -26686.8 ps, hold WNS 11.1 ps
   -197.8  wave_ready -> u_output_queue/head_1_clone_0/D

The ``rst_n`` to ``wave_valid`` paths, 230.6 ps short in run 09, meet with
the pin beside ``wave_valid``, and so do the scan inputs of chains 0 to 5 on
the north edge (364.5 ps short from the west edge in a trial placement). What
is left is ``wave_ready`` to the head-pointer copies, the R3 budget.

After the tree, hold repair inserted 12,918 buffers (13,214 with the
blockages), and the flow mode's worst setup paths are ``scan_en`` to the
tiles' ``scan_en`` pins (−557.7 ps), which neither sign-off mode times.

A global route of the same database with two congestion iterations and
``-allow_congestion`` shows where the overflow lies::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      3529123    429205   12.16%      5 / 1 / 46272
   M3      6904408    840601   12.17%      4 / 7 / 4309
   M4      5248892    732136   13.95%      7 / 2 / 61772
   M5      5454703    503849    9.24%      3 / 7 / 5749
   M6      3884311    435566   11.21%      5 / 1 / 12151
   M7      3674710     45041    1.23%      2 / 2 / 99
   Total  28696147   2986398   10.41%     26 / 20 / 130352

Of the congested gcells, 11,615 lie at least 5 um inside a tile, where the
tile's abstract blocks M1 to M6, on 421 nets: the column resets, the lanes'
valid and triangle registers, tile records, dispatcher nets, clock nets and
repair buffers. The soft blockages changed the total by less than 3%, so the
cells in the channels are not the cause. Over the tiles only M7 is free, and it
runs north and south. The south row's 512-bit table word, lane registers and
resets must all pass over the north row on M7, where about 470 tracks of a
tile's width remain after the 25% adjustment and the M7 straps, against about
530 nets. That count suggested that the demand spills onto the blocked layers,
but the trials below do not bear it out.

Two of the candidate fixes were then tried on the same database, each a
global route with two congestion iterations, counted from the congestion
report (gcells over capacity, their summed overflow, and those at least 5 um
inside a tile):

==========================================  =======  ========  ============
trial                                       gcells   overflow  inside tiles
==========================================  =======  ========  ============
as run, M7 adjusted by 0.25                 18,249   23,197    11,748
M7 not adjusted                             18,339   22,985    11,618
M7 not adjusted, 68 unread bits cut at
the tiles (1,088 pins)                      16,262   20,279    10,263
==========================================  =======  ========  ============

Neither moves the count by more than 13%, so the M7 track count over the north
row is not the main cause, and the estimate above does not explain the
overflow. The guide of ``column_reset_n[3]``, for one, climbs on M5 straight
through tile 6, whose abstract blocks M5, instead of on M7 over it, while M7
is 1.2% used. Why the router's layer assignment leaves M7 alone over the tiles
is the open question for the next run, ahead of any change to the floorplan.

A third trial cloned the broadcast table word once for each tile column, in
the north band above the column, ahead of the tree, so that no bit's net runs
east and west at the array's height. It did not reach global routing. The
4,096 copies and their restitched chains left the tree with a hold WNS of
−673.3 ps, and hold repair stopped at its limit::

   after the tree: setup WNS -2227.6 ps, TNS -2593418.2 ps, hold WNS -673.3 ps
   [INFO RSZ-0032] Inserted 16357 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The step was taken out again (commit after 4534acd) and its hold misses were
not traced.
