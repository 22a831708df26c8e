Run 03: tile placement, TILE_LATENCY 13
=======================================

``make place-tile report-tile`` at commit c57601a: the ring encode, side
pick, normalization and gaps spread over ``s02`` to ``s05``, division steps 3
to 16 in ``s06`` to ``s12``, rounding and the record register in ``s13``.

.. image:: 03-tile-l13-place.png

::

   setup WNS 150.4 ps, TNS 0.0 ps, hold WNS 32.1 ps
   cells 22820 (flops 0, scan flops 3226, clock gates 13), taps 1016, macros 0
   cell area 3083.5 um2, core 4794.8 um2 (43.740 x 109.620 um), cell utilization 64.3%
   flavours LVT 58.9%, RVT 40.5%, SLVT 0.6%
   worst setup slack by stage (ps):
     s01 363.0  s02 271.8  s03 209.5  s04 150.4  s05 311.3  s06 261.7
     s07 250.9  s08 242.8  s09 238.1  s10 241.6  s11 232.9  s12 248.2
      150.4  s03_below_two$_DFF_P_/QN -> s04_shift[3]$_DFF_P_/D

=====================  ===========  ===========  ===============
figure                 run 02       run 03       run 03, rerun
=====================  ===========  ===========  ===============
WNS                    1.1 ps       150.4 ps     157.6 ps
SLVT share             35.0%        0.6%         0.4%
stage spread, s02–s12  318 ps       161 ps       164 ps
placed cells           22,521       22,820       22,917
=====================  ===========  ===========  ===============

The rerun is the same RTL through the flow as committed in 9f99cb4, whose
placement step gained the supply connection of added cells and the scan-enable
slew repair. Its stages read s02 268.0, s03 209.8, s04 157.6, s05 322.0,
s06 249.0, s07 250.3, s08 201.5, s09 242.9, s10 259.0, s11 240.0 and
s12 250.3 ps.

Placed timing now has 150 ps of margin. The stage spread among the
register-to-register stages is 161 to 164 ps, from ``s04`` to ``s05``, against
141 ps after route. ``s05`` carries only the numerators, their
shift and the folded first step, so moving the vertex gap logic from ``s04``
into ``s05`` is the next step. The report has no line for ``s13``, whose
record register is judged by the ``out_record`` budget, and ``s01`` is judged by
the input budget, so the spread is taken over ``s02`` to ``s12``.

The core was sized at 58% of the synthesized cell area (2,770.8 um2). The
placed cell utilization reads 64.3% (3,083.5 um2), because the scan flops are
larger than the flops that they replace and placement adds repair buffers. Not checked in this run: clock tree, routing and hold at the fast
corner.
