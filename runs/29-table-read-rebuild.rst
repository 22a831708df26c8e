Run 29: the table's read under back-to-back patches, the shift mode's constant, the lane check, and the rebuild
=================================================================================================================

Three faults were mended together, and both levels were rebuilt from
synthesis on a new build folder: the table read that patches offered on
every cycle starved (R14), the shift-mode constraints that stopped the clock
at every clock gate, and the top's floorplan check that still held each lane
under its staging SRAM. Commits: 3f5c9ba and dc8a576 (table), f08f910
(shift SDCs), bf5887d (lane check).

The table read (R14)
--------------------

Every accepted patch that is not culled writes a table word three edges
after it is accepted, and the table's two SRAMs share one port. The read that
refills the next-word register was issued only in a cycle without a write, so
while patches entered on consecutive cycles it waited until the table was
full. The top bench's new checks on the RTL before the mend (Verilator, the
bench's own runs)::

   ERROR [workload] edge 593: patch 6 (factor 16, accepted at edge 526) has no wave on the link at edge 593 with wave_ready high; due by edge 593
   ERROR [back_to_back] edge 19744: a burst of factor 16 left 6 ready cycles without a wave while a patch waited
   ERROR [full] edge 10440: factor 5: 720 waves in 840 cycles with the table refilled on every cycle, at least 1000 per 1,000

The read now has the port as the next-word register empties, at the edge at
which the dispatcher takes its word. A word that arrives in that cycle waits
in one of three write wait registers (1,536 flops) and is written in a later
cycle without a read; with all three held, the write wins. The first build of
the mend (trial t1) read -192.8 ps and TNS -88.8 ns at its tree stage (func
mode, propagated clocks, SS), 526 of the violators being the table SRAMs'
``wd_in`` pins (-66.5 ns) behind a 512-bit select that came from the port
arbitration and so from the dispatcher's ``take``. The write data and the
next-word register's input now select on the registered wait count, and the
tail wait register loads every word that the FIFO may queue (dc8a576). The
bench gives the same figures on both versions.

=============================================  ===========  ==============
``tess_top_tb``, link ready                    before       after
=============================================  ===========  ==============
workload: burst of 72 factor-16 patches into   fails, 20    15.94 full
the idle block, then 14 of factors 16 to 64    ready        waves per 16,
                                               cycles       at least 15 in
                                               without a    every 16-cycle
                                               wave         window
full: table full, refilled on every cycle,     286          333
factors 1 to 3 (waves per 1,000 cycles)
the same, factor 4                             500          1,000
the same, factor 5                             857          1,000
the same, factors 6 and 16                     1,000        1,000
back_to_back: bursts of 72 into the idle       6 to 115     0 from factor
block, gap cycles, factors 4 to 16             (16 at 14,   12 up; 3 to 41
                                               6 at 16)     for 4 to 11
=============================================  ===========  ==============

The back_to_back figures were taken with ``wave_ready`` low about one cycle in
five, as the sweep then ran, behind the last round of the one-wave backlogs.
Run 33 gives them with ``wave_ready`` held high.

``signoff run signoff/tess_top.toml --only lock,design,bench,mutants,coverage``
on dc8a576: bench 16 of 16, coverage 100% of lines and branches, mutants 25
of 30 (the same draw and survivors as before, 14, 20, 24, 25 and 31), 12 min
42 s at -j 4. ``make xcheck-top-rtl`` passes.

The shift mode's constant
-------------------------

Both shift SDCs held ``scan_en`` at 1 on the port. With SE at 1 the kit's
``ICGx1`` turns off the arc that carries the clock's rising edge to GCLK, so
every register behind a clock gate was unclocked in shift mode. The constant
is now set on the SE pins of the SDF cells, and ``scan_en`` gets the scan
inputs' budget, since it reaches the clock gates' and the tiles' SE pins as a
timed input. ``scripts/check_place.tcl`` now checks for unconstrained
endpoints in both modes; on the tile's placement it read 5,929 unconstrained
endpoints in shift mode with the old SDC and none with the new one. The top's
placement (trial t1's, and this run's, ``make check-top``) passes in both
modes.

The lane check
--------------

``scripts/check_floorplan.tcl`` held each lane's pins within 12 um of its
staging SRAM, which the 320 um link no longer does. On this run's placement
the old check fails 1,740 pins (only lanes 7 and 8 and part of lane 6 pass).
The check now holds lane *l* to the slot from the die's centre + (*l* - 8) x
20 um to + (*l* - 7) x 20 um, in lane order. ``make check-floorplan-bad-lanes``
moves lane 0's pins 20 um east and the check fails with 129 problems::

   FAIL: wave_data[121] at x 226.27 um is outside lane 0's slot, 188.19 to 208.19 um
   FAIL: wave_data[128] is out of lane order
   CHECK FAIL: 129 problems in build/checks/bad/tess_top_lanes.odb

The tile
--------

The tile's RTL, flow and functional constraints did not change, so it was
rebuilt from synthesis only because the build folder was new (``make
gds-tile views-tile``, four threads, 46 min). Its views came out byte for
byte equal to those in ``views/``. Its whole sign-off run (9 min at -j 6)::

   SIGNOFF PASS tess_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

=======================  ===============  ===============
tile, extracted          func             shift
=======================  ===============  ===============
setup WNS, SS            +196.4 ps        +3,290.4 ps
hold WNS, FF             +6.7 ps          +6.7 ps
=======================  ===============  ===============

The top
-------

The top was rebuilt from synthesis at dc8a576 (``make route-top``, four
threads to the tree stage and eight after it): synthesis to the grid 3 min,
placement 35 min, tree stage 42 min, global-route stage 64 min. Placement
passes ``make check-top`` in both modes, with the new lane check. Figures in
func mode at SS with propagated clocks and the derates, read with
``scripts/trials/measure_guides.tcl`` on the global-route stage's guides and
with a func-mode session on the tree database (run 28's trial r13 for
comparison, on the RTL before R14)::

   stage                          r13 (run 28)          run 29
   tree, setup WNS / TNS          -156.5 ps / -7.4 ns   -139.8 ps / -17.5 ns (398 endpoints)
   tree, hold                     +8.5 ps               -21.0 ps (flow mode, after its repair: +7.0 ps)
   global route, guides, setup    +1.5 ps               -25.9 ps (3 endpoints, TNS -32.4 ps)
   global route, guides, hold     -0.7 ps               +6.9 ps
   wave_data / wave_ready         +26.8 / +26.6 ps      +13.9 / -5.3 ps
   estimated slew misses          11 (362.2 ps)         3 (351.6 ps)
   register taps' means           668.2 to 700.4 ps     656.5 to 707.4 ps (mean 695.8)
   hold buffers, grt stage        912                   727

The worst guide endpoint is ``u_dispatch/lane_triangle[5]`` (-25.9 ps), from
the table's count through the dispatcher's ``take`` and a chain of wire
repeaters along the dispatcher, then ``link_ready`` (``wave_ready``'s input,
-5.3 ps), which the ECO stage's ``link_ready_delays`` answers after the route,
and ``u_tile_1`` (-1.2 ps). The global route converged with no overflow,
2,386,968 um, 12.63% of the resources. One register tap
(``clock_register_tap_37``, 43 registers) sits 39.3 ps below the registers'
mean, against the plan's 30 ps; it is not traced, nor is the tree stage's
func-mode hold, which reads worse than the flow mode's that its repair met.

The detailed route (eight threads) started after the global-route stage. Its
violations after each iteration::

   iteration        0       1       2
   run 29      33,422  10,314  10,836
   run 25's    21,226   4,420   3,315
   r12         53,905  27,106  26,513

Iteration 2's markers lie mostly on M2 and M3 (end-of-line keep-out 3,264
and 1,077, shorts 725 and 531, metal spacing 248 and 773), so the count is
not falling as run 25's did. ``scripts/trials/density_map.tcl`` on the
global-route database puts the densest 20 um bins at the table between its
SRAMs (x 300 to 400 um, y 340 to 380 um: 0.49 to 0.62, about 4,500 to 4,700
signal pins a bin) and along the link (0.46 to 0.48); the markers' places
were not read. The route was still running when the session landed, which
ends it, so the next session starts the top again at ``5_2_route`` from the
saved global-route database, after reading where the markers lie.

CI
--

``.ci/run`` from a fresh clone with an empty HOME passed in 21 min 24 s at
bf5887d, beside the top's tree stage, and in 24 min 51 s at cfb0f1f, beside
its eight-thread detailed route. The bench's runs are longer than before
(``test=full`` about 20,600 cycles, ``test=back_to_back`` about 19,200), and
the mutant item repeats them; the item took 12 min 42 s at -j 4.

Not done in this run
--------------------

- The top's detailed route (stopped by the landing), ECO, final stages, its
  sign-off run in both modes, flat timing, the own checks on the final top
  and its views.
- ``constraints/tess_top.func.sdc`` still speaks of the wire from the north
  pin in the comment on ``rst_n``; the SDC is an input of every stage of the
  top, so the comment waits for the next change that rebuilds it.
