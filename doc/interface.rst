Arcosolium-TESS interface
=========================

The block has three interfaces: the patch input, the wave output link and an
AXI4-Lite slave for control and status. The patch input and the wave link are
on ``clk``. The AXI4-Lite slave is on ``axi_clk``, which is ``clk`` divided
by two outside the block, so every rising edge of ``axi_clk`` coincides with
a rising edge of ``clk`` at the pins. Every output is driven from a register,
through the reset gate of its handshake output or the output queue's head
multiplexers. Every input is registered before it fans out.

Ports of ``tess_top``
---------------------

==================  =====  ======  ====================================================================
port                width  dir     meaning
==================  =====  ======  ====================================================================
``clk``             1      in      core clock, 938 ps
``axi_clk``         1      in      AXI4-Lite clock, 1,876 ps, rising edges aligned with ``clk``
``rst_n``           1      in      core reset, active low, synchronous to ``clk``
``axi_rst_n``       1      in      AXI reset, active low, synchronous to ``axi_clk``
``patch_valid``     1      in      a patch word is offered
``patch_ready``     1      out     the block accepts the offered patch word
``patch_data``      64     in      the patch word
``wave_valid``      1      out     a wave is offered on the link
``wave_ready``      1      in      the wave packer takes the offered wave
``wave_data``       2048   out     the wave, lane *l* at bits [128\ *l* + 127 : 128\ *l*]
``s_axi_aw*``       —      in/out  write address channel: ``awvalid``, ``awready``, ``awaddr`` [11:0], ``awprot`` [2:0]
``s_axi_w*``        —      in/out  write data channel: ``wvalid``, ``wready``, ``wdata`` [31:0], ``wstrb`` [3:0]
``s_axi_b*``        —      in/out  write response channel: ``bvalid``, ``bready``, ``bresp`` [1:0]
``s_axi_ar*``       —      in/out  read address channel: ``arvalid``, ``arready``, ``araddr`` [11:0], ``arprot`` [2:0]
``s_axi_r*``        —      in/out  read data channel: ``rvalid``, ``rready``, ``rdata`` [31:0], ``rresp`` [1:0]
``scan_en``         1      in      scan shift enable, 0 in functional operation
``scan_in``         8      in      scan chain inputs (chains 0 to 5 on ``clk``, 6 and 7 on ``axi_clk``)
``scan_out``        8      out     scan chain outputs
==================  =====  ======  ====================================================================

A transfer takes place on a rising edge at which both valid and ready are
high. ``awprot`` and ``arprot`` are ignored. ``bresp`` and ``rresp`` are always
OKAY (0).

Ports of ``tess_tile``
----------------------

=================  =====  ===  ==============================================================
port               width  dir  meaning
=================  =====  ===  ==============================================================
``clk``            1      in   core clock
``rst_n``          1      in   core reset, active low, synchronous, from the top's distribution registers
``scan_en``        1      in   scan shift enable
``scan_in``        4      in   scan chain inputs
``scan_out``       4      out  scan chain outputs
``in_valid``       1      in   ``in_triangle`` is valid this cycle
``in_triangle``    13     in   triangle number within the patch (0 to 6,143)
``in_table``       512    in   table word of the patch being issued
``out_valid``      1      out  a record leaves this cycle
``out_record``     128    out  the record, all zero when ``out_valid`` is low
=================  =====  ===  ==============================================================

Whenever ``in_valid`` is high, ``in_triangle`` must be a triangle of the
patch whose table word is on ``in_table`` (below *S*\ (32)). The top's
dispatcher keeps this rule, and the tile does not check it.

The tile has no back-pressure. A triangle sampled with ``in_valid`` high at
edge *e* leaves on ``out_valid`` and ``out_record`` after edge
*e* + ``TILE_LATENCY`` − 1, for every input sequence.

Patch input
-----------

``patch_ready`` is high when ``ENABLE`` is set, the core is out of reset and
the patch table has room for every patch already accepted and the one
offered. A culled patch (factor 0) is accepted and counted like any other,
and takes no table entry. The table holds 64 patch words and its next-word
register one more, behind the patch being dispatched. Room is judged two words
ahead, so 64 or 65 patches wait when ``patch_ready`` falls for lack of room.
Patches may be offered on consecutive cycles.

When ``ENABLE`` is set at ``axi_clk`` edge *W*, ``patch_ready`` can rise
after ``clk`` edge *W* + 1, so a patch can be accepted at edge *W* + 2. After a
core reset in which ``rst_n`` is last sampled low at edge *R*, a patch can be
accepted at edge *R* + 4. When ``ENABLE`` falls, ``patch_ready`` falls after
at most two ``clk`` edges. A patch accepted before that is processed in full,
including one that is being dispatched, and its waves leave as usual.

Wave link
---------

``wave_valid`` stays high with ``wave_data`` unchanged until the wave is
taken. ``wave_ready`` may change in any cycle. With ``wave_ready`` held high
and patches of factor 16 or more waiting, the link carries at least 15 full
waves in every 16 consecutive cycles from the stream's first wave on. While
waves wait in staging, every cycle with ``wave_ready`` high carries a wave, so
a cycle with ``wave_ready`` low costs the link that cycle alone.

From an idle block (table empty, dispatcher idle, link ready), the first wave
of an accepted patch is on the link after the edge *E* + ``TILE_LATENCY`` + 7
at the latest, where *E* is the edge at which the patch was accepted. A patch
queued behind others waits for the waves ahead of it. With ``wave_ready`` held
high and the patches ahead of factor 16 or more, its first wave is on the link
by the later of edge *E* + ``TILE_LATENCY`` + 7 and the cycle after the last
wave ahead of it. Smaller patches ahead can leave cycles without a wave while
patches are offered on every cycle, because the table then serves a write in
almost every cycle (plan, Dispatch and staging).

Register map
------------

All registers are 32 bits wide and are read over the AXI4-Lite slave.
Address bits 1:0 are ignored. Bits outside the named fields read as zero, and
writing them has no effect. An unmapped address reads as zero, and a write to
it or to a read-only register is ignored. Every access gets an OKAY response.
``wstrb`` selects the bytes written.

=======  ==================  ======  ===============================================================
offset   name                access  contents
=======  ==================  ======  ===============================================================
0x000    ``ID``              RO      0x5445_5301
0x004    ``CONTROL``         RW      bit 0 ``ENABLE`` (reset 0), bit 1 ``CLEAR`` (reads 0)
0x008    ``STATUS``          RO      see below
0x00C    ``CONFIG``          RO      bits 4:0 ``TILES``, bits 12:8 ``TILE_LATENCY``
0x010    ``PATCHES``         RO      patches accepted, culled ones included
0x014    ``CULLED``          RO      patches accepted with factor 0
0x018    ``CLAMPED``         RO      patches accepted with a factor above 64
0x01C    ``TRIANGLES``       RO      triangles issued to the tiles
0x020    ``WAVES``           RO      waves taken on the link
0x024    ``STALLS``          RO      ``clk`` cycles with ``wave_valid`` high and ``wave_ready`` low
=======  ==================  ======  ===============================================================

=====  ==================  ===============================================================
bit    ``STATUS`` field    meaning
=====  ==================  ===============================================================
0      ``BUSY``            a patch, or a wave of it, is held anywhere in the core (until
                           its last wave is taken, which a read shows one edge before
                           ``WAVES`` counts it)
1      ``TABLE_EMPTY``     the patch table holds no word
2      ``TABLE_FULL``      the table has no room for another patch, whatever ``ENABLE``
3      ``STAGING_EMPTY``   every staging credit is free
4      ``STAGING_FULL``    no staging credit is free
8      ``RESERVED_ERROR``  sticky: a patch with a nonzero reserved field was accepted
=====  ==================  ===============================================================

The counters and ``RESERVED_ERROR`` are kept on ``clk``, so an event that
lasts one ``clk`` cycle is counted in either phase of ``axi_clk``. They count
from zero after a core reset, wrap at 2\ :sup:`32`, and are cleared by writing
``CONTROL`` with bit 1 set. An AXI reset leaves them as they are.

A clear written at ``axi_clk`` edge *W* acts once, at the ``clk`` edge
*W* + 1. Events at ``clk`` edges up to *W* are lost (transfers on the link up
to *W* − 1 for ``WAVES`` and ``STALLS``), and every later event is counted.
An event is taken here as the edge at which its transfer completes: a patch
accepted, a wave taken, or a cycle of stall ending.

AXI4-Lite timing
~~~~~~~~~~~~~~~~

``awready`` and ``wready`` are high while the slave holds no write address
(respectively data) and no write response is pending. The address and the
data may come in either order. The write is made at the first ``axi_clk``
edge after both are held, and ``bvalid`` rises after that edge. ``arready``
is high while no read response is pending. A read returns the register's value
as it was just before the edge at which the read address was taken, and
``rvalid`` rises after that edge. The counters and status bits are
registered on ``clk`` before they are read. A read taken at edge *A*
includes exactly the events at ``clk`` edges up to *A* − 2.
``WAVES`` and ``STALLS`` are taken from the queue's head pointer, so they lag
one more edge and include the transfers up to *A* − 3.

Where requests meet
-------------------

=================================================  ====================================================================
requests                                           outcome
=================================================  ====================================================================
AXI write and read of one register at one edge     the read returns the value before the write
counter clear and an increment in one ``clk``      the clear wins, and the event is not counted
cycle
clear of ``RESERVED_ERROR`` and a new error        the clear wins
patch offered as the table fills                   ``patch_ready`` is already low, so the patch waits and is not lost
staging read and write to one bank in one cycle    the write wins, and the read waits one cycle
new table word while the FIFO and the next-word    the word bypasses the table SRAMs into the broadcast register
register are empty and the dispatcher loads one
new table word while the FIFO holds words or a     the word is written to the table FIFO, behind the others
FIFO read is in flight
new table word and the next-word register's read   the read has the port, and the word waits in one of three write
in one cycle                                       wait registers; with all three held, the word is written and the
                                                   read waits
``ENABLE`` falls mid-patch                         no new patch is accepted, and every accepted patch is emitted in full
``CONTROL`` write during a core reset              made as usual
=================================================  ====================================================================

Resets
------

Both resets are synchronous and active low. Each port is gated by its own
domain's reset pin after its port register, so that no transfer completes at
an edge at which that reset is sampled low. ``patch_ready`` and
``wave_valid`` are gated by ``rst_n``, and ``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid``
by ``axi_rst_n``.

==============  ======================================================================  ==========================
reset           what it does alone                                                       minimum length
==============  ======================================================================  ==========================
``rst_n``       clears the patch input and setup, the patch table, the dispatcher,       4 ``clk`` cycles
                the tile pipelines, staging and its credits, the output queue, the
                counters and ``RESERVED_ERROR``. Every patch held is dropped, and no
                wave of it leaves. The AXI registers keep their values.
``axi_rst_n``   returns ``CONTROL`` to its defaults, so ``ENABLE`` falls and the core    2 ``axi_clk`` cycles
                stops accepting patches but emits all that it holds. ``CONTROL`` is
                cleared at the second ``axi_clk`` edge at which the pin is sampled
                low, which acts on ``patch_ready`` as a write that clears ``ENABLE``
                at that edge. A pending AXI response is dropped. The counters keep
                counting. A write whose address and data are both held at the first
                ``axi_clk`` edge at which the pin is sampled low is made (a ``CLEAR``
                there clears the counters), and its response is dropped.
==============  ======================================================================  ==========================

``rst_n`` is distributed through three register ranks (one at the pin, one
for each region of the top and one inside each tile), so the last of them
clears at the third edge after the first edge at which the pin is sampled low.
Four cycles let every rank see the reset before any leaves it. The first
transfer after a reset can take place at the edge after the reset's own
logic has left it: ``patch_ready`` stays low until then, and the AXI ready
outputs rise only after the slave's register rank has left reset.
