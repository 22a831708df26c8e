Run 02: first placement of the tile, TILE_LATENCY 12
====================================================

``make place-tile report-tile`` at commit a577394 (two division steps a stage,
``TILE_LATENCY`` = 12), timing-driven global placement and legalization, then
the placed timing report at the slow corner with ideal clocks, scan flops,
clock gates, 5% derates and 28 ps of uncertainty.

::

   setup WNS 1.1 ps, TNS 0.0 ps, hold WNS 31.6 ps
   cells 22521 (flops 0, scan flops 3083, clock gates 12), taps 1006, macros 0
   cell area 3013.1 um2, core 4700.7 um2 (43.308 x 108.540 um), cell utilization 64.1%
   flavours LVT 23.5%, RVT 41.5%, SLVT 35.0%
   worst setup slack by stage (ps):
     s01 362.2  s02 279.7  s03 1.1  s04 114.6  s05 302.9  s06 314.6
     s07 311.8  s08 312.4  s09 319.4  s10 310.7  s11 292.4
        1.1  s02_factor[0]$_DFF_P_/QN -> s03_outer_gap_next[6]$_DFF_P_/D

Timing closed by 1.1 ps, but two faults showed. The stages spread from 1.1 to
319 ps, far beyond the 141 ps that the requirements allow after route, and
SLVT reached 35% of the cells against 32%. ``s03`` held the rest of the
select of *S*\ (*r*), the strip, the side pick, *k* and *k* − 2 with their
normalization and the vertex gaps, while each divider stage had about 300 ps
to spare and could not take a third step (about 300 ps a step at SS). The
worst path starts at ``s02_factor``, whose inverter drives 15 loads (118 ps).
A rerun with the flow's final synthesis settings read −37.0 ps at ``s03`` and
25.5 ps at ``s04``.

The fix moved the tile to ``TILE_LATENCY`` = 13 with the front end over four
stages (run 03). The SLVT share was cut in the flow by the flavour order and
the mapping script described in ``flow/tess_tile/config.mk``.
