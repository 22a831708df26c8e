Run 07: top placement with each wave bit's cone under its pin
=============================================================

``make place-top report-top`` in a separate build folder (``BUILD`` set on make's command line) with ``pull_cones_to_ports``
after global placement: each ``wave_data`` bit's private cone (output
inverter, multiplexer, entry flops, bank multiplexer: cells that drive at most
three sinks, up to four cells back) is moved under its pin before the head
pointer is cloned into 16 copies.

::

   moved 10240 cells under their ports
   setup WNS -326.5 ps, TNS -453982.0 ps, hold WNS 11.1 ps
   cells 36479 (flops 0, scan flops 8484, clock gates 6), taps 33894, macros 34
   flavours LVT 60.3%, RVT 28.9%, SLVT 10.8%
       -326.5  u_output_queue/head[2]$_SDFFE_PN0P_/QN -> wave_data[3]

The multiplexer now sits under its pin (OA222x2 53 ps, inverter 8 ps, output
buffer 35 ps), but the original head flop stayed where global placement had
left it, near the middle of the die, and reached its own column through three
wire buffers (224 ps). Each copy also drove 128 sinks through two levels of
BUFx2 (186 ps).

The next run places the original at the centre of its own sinks as the copies
are, and cuts the columns to 7.2 um (96 copies of each bit, about 21 sinks
each). That also keeps every register under the 24 sinks that the requirements
allow after route.
