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
530 nets. The likely cause, from this count and not yet traced net by net, is
that this demand spills onto the blocked layers and the router then looks for
east-west detours through the tiles.

Candidate fixes for the next run, not tried here: tie off the 68 table-word
bits that the tile does not read at the top, so that about 460 nets cross the
north row; lower the M7 adjustment over the array; and let the south row's
nets come down the 12 um channels on M3 and M5. Each is judged at global route.
