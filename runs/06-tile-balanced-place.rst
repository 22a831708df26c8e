Run 06: tile placement with s04 and s05 balanced
================================================

``make report-tile`` at commit 59e33da, with each vertex's shift and divisor pick and
the output-index add moved from ``s04`` to ``s05``, the flow as in run 03's
rerun.

.. image:: 06-tile-balanced-place.png

::

   setup WNS 202.7 ps, TNS 0.0 ps, hold WNS 31.4 ps
   cells 22972 (flops 0, scan flops 3230, clock gates 13), taps 1016, macros 0
   cell area 3079.3 um2, macro area 0.0 um2, core 4800.7 um2 (43.794 x 109.620 um)
   flavours LVT 58.7%, RVT 40.8%, SLVT 0.4%
   worst setup slack by stage (ps):
     s01 363.6  s02 301.4  s03 202.7  s04 285.0  s05 232.6  s06 254.9
     s07 238.7  s08 227.3  s09 241.4  s10 258.1  s11 239.7  s12 245.5
      202.7  s02_select[31]$_DFF_P_/QN -> s03_below_one$_DFF_P_/D

=====================  ===============  ===========
figure                 run 03, rerun    run 06
=====================  ===============  ===========
WNS                    157.6 ps         202.7 ps
stage spread, s02–s12  164 ps           98.7 ps
placed cells           22,917           22,972
SLVT share             0.4%             0.4%
=====================  ===============  ===========

The spread over the register-to-register stages is now 98.7 ps at placement,
inside the 141 ps that the requirements set after route. The worst path is the
ring search's select into the first strip compare. ``s01`` (363.6 ps) is set by
the 450 ps input budget and ``s13``, the record register, by the output budget,
so neither counts in the spread. Whether the spread holds after the clock tree
and routing is for the first full pass.
