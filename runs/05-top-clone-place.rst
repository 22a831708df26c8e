Run 05: top placement with a one-hot, cloned head pointer
=========================================================

``make place-top report-top`` at the one-hot head pointer, with
``clone_by_column`` after global placement (16 copies of each head bit).

.. image:: 05-top-clone-place.png

::

   setup WNS -344.8 ps, TNS -445803.4 ps, hold WNS 11.1 ps
   cells 36859 (flops 0, scan flops 8484, clock gates 6), taps 33894, macros 34
   cell area 6706.6 um2, macro area 110101.0 um2, core 298971.6 um2 (692.064 x 432.000 um)
   flavours LVT 57.5%, RVT 29.1%, SLVT 13.3%
       -344.8  u_output_queue/head_1_clone_7/QN -> wave_data[110]
        209.8  axi_rst_n -> s_axi_wready

=====================  ==============  ==============
figure                 run 04          run 05
=====================  ==============  ==============
WNS                    −650.8 ps       −344.8 ps
TNS                    −1,393,703 ps   −445,803 ps
top cells placed       45,584          36,859
SLVT share             22.2%           13.3%
=====================  ==============  ==============

The one-hot pointer took the top's synthesized cells from 36,802 to 27,943,
inside the planned 28,000. The path left is placement, not logic::

   head_1_clone_7/QN           116.8   at x = 323.7 um, column 7
   2 x BUFx2 fan-out           184.8
   OA222x2 (the multiplexer)    53.8   still at column 7
   INVx2                        13.4
   3 x BUFx16f wire buffers    243.8   to the lane-0 pin at the west end
   output buffer                75.7

The multiplexer and entry flops of lane 0 sit near the middle of the die. The
queue's entries share clock-gate, bank-select and head-select nets of 2,048
sinks, which draw the whole queue together in global placement. Region fences
for each lane made the global placer diverge (GPL-0305, a known fault of its
region support), so they were dropped. The next step moves each wave bit's
private cone (output inverter, multiplexer, entry flops and bank multiplexer)
under its pin after global placement, before the head pointer is cloned.

The picture is drawn from the DEF, with the tile abstracts left out. Not run:
clock tree, global route (overflow), hold at the fast corner.
