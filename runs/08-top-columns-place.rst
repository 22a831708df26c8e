Run 08: top placement with the head pointer cloned per 7.2 um column
====================================================================

``make place-top report-top`` in a separate build folder (``BUILD`` set on make's command line): the cones under their pins
as in run 07, the original head flops placed at the centre of their own sinks,
and 96 copies of each head bit (about 21 sinks each).

.. image:: 08-top-columns-place.png

::

   setup WNS -280.5 ps, TNS -424674.5 ps, hold WNS 11.1 ps
   cells 36420 (flops 0, scan flops 8724, clock gates 6), taps 33894, macros 34
   cell area 6684.7 um2, macro area 110101.0 um2, core 298971.6 um2 (692.064 x 432.000 um)
   flavours LVT 66.6%, RVT 28.9%, SLVT 4.5%
       -280.5  u_staging/read_bank$_DFF_P_/QN -> u_output_queue/entry_0[2046]$_DFF_P_/D
   wave_valid (output)          300.00  530.50 -230.50 (VIOLATED)
   wave_data[1991] (output)     300.00  283.96   16.04 (MET)
   u_output_queue/head[0]$_SDFFE_PN1P_/D  870.45 1076.99 -206.54 (VIOLATED)

=====================  ==============  ==============  ==============
figure                 run 05          run 07          run 08
=====================  ==============  ==============  ==============
WNS                    −344.8 ps       −326.5 ps       −280.5 ps
worst ``wave_data``    −344.8 ps       −326.5 ps       +16.0 ps
TNS                    −445,803 ps     −453,982 ps     −424,675 ps
SLVT share             13.3%           10.8%           4.5%
=====================  ==============  ==============  ==============

Every ``wave_data`` bit now meets its 610 ps output budget. Three path
families remain, each across the die:

=======================================  ==========  ================================================
path                                     slack       cause
=======================================  ==========  ================================================
``u_staging/read_bank`` to the 2,048     −280.5 ps   one register selects bank A or B for every queue
bank multiplexers                                    bit, 692 um wide: 640 ps of wire buffers
``rst_n`` to ``wave_valid``              −230.5 ps   the reset pin is at the north centre and its gate
                                                     at the south edge: 276 ps of wire buffers
``wave_ready`` to the head copies        −206.5 ps   the head's next state reaches 288 copies across
                                                     the width: 336 ps of wire buffers
=======================================  ==========  ================================================

``read_bank`` can be cloned by column as the head pointer is, once the clone
step follows inverters as well as buffers (its sinks are reached through
inverters). The other two are limits of the plan rather than of placement.
R3 counted on about 255 ps for ``wave_ready`` to reach the head pointer, but a
head copy must sit under every column of the 692 um link, so the pin's net
spans half the die. R5 gates ``wave_valid`` by the ``rst_n`` pin, which the plan
puts on the north edge, 430 um from the gate. Both are listed in
``signoff/pending``. The wire estimates here are the platform's placement
figures. Not run: layer assignment of these nets to M7, clock tree, global
route and hold at the fast corner.
