Run 09: top placement with the bank select cloned as well
=========================================================

``make place-top report-top`` in a separate build folder: as run 08, with the clone
step following inverters as well as buffers (a copy gets an inverter beside it
where its sinks took the inverted value) and ``u_staging/read_bank`` cloned per
7.2 um column like the head pointer.

.. image:: 09-top-bank-clone-place.png

::

   cloned u_staging/read_bank$_DFF_P_ into 174 copies by column
   setup WNS -230.6 ps, TNS -28538.2 ps, hold WNS 11.1 ps
   cells 36538 (flops 0, scan flops 8905, clock gates 6), taps 33894, macros 34
   cell area 6741.6 um2, macro area 110101.0 um2, core 298971.6 um2 (692.064 x 432.000 um)
   flavours LVT 69.0%, RVT 28.8%, SLVT 2.2%
       -230.6  rst_n -> wave_valid
       -211.0  wave_ready -> u_output_queue/head_1_clone_0/D

=====================  ==============  ==============
figure                 run 08          run 09
=====================  ==============  ==============
WNS                    −280.5 ps       −230.6 ps
TNS                    −424,675 ps     −28,538 ps
top cells placed       36,420          36,538
SLVT share             4.5%            2.2%
=====================  ==============  ==============

The bank select no longer appears among the failing paths, and TNS fell by a
factor of 15. What fails now are the two families that run 08 traced to the
plan: the ``rst_n`` pin at the north centre gating ``wave_valid`` at the south
edge, and ``wave_ready`` reaching the head copies under the whole width of the
link. Both stay listed in ``signoff/pending`` (review-R3, review-R5). The tile
views used here are from the placed tile before commit 59e33da; the tile's
ports and budgets did not change. Not run: clock tree, global route, hold at
the fast corner.
