Arcosolium-TESS specification
=============================

Arcosolium-TESS is the tessellator of the GPU. It takes patches of the
triangle domain with one integer tessellation factor *n* (uniform integer
partitioning), cuts each patch into concentric rings and emits every triangle
of the patch as a 128-bit record. Sixteen identical tiles each produce one
record per cycle, so a patch leaves the block as waves of 16 records on a
2,048-bit valid/ready link to the wave packer. The block is hardened in ASAP7
as one macro, with the tile (``tess_tile``) as a hardened partition placed 16
times in the top (``tess_top``).

The ports and registers are specified in :doc:`interface`. The findings of the
plan's review and the tests that cover them are in :doc:`design_review`.

Function
--------

Rings
~~~~~

A patch of factor *n* (1 to 64) is cut into rings numbered from *r* = 0 at
the patch boundary. Ring *r* has *k* = *n* − 2\ *r* segments on each of its
three sides. It holds 6(*k* − 1) triangles, or one triangle when *k* = 1. An
odd factor ends with a ring of *k* = 1. An even factor ends with a ring of
*k* = 2, whose inner ring is the centre point (*k* = 0).

The triangles are numbered from 0 in ring order, outer ring first. The ring
prefix sum *S*\ (*r*), the number of triangles in rings 0 to *r* − 1, has the
closed form

.. math::

   S(r) = 6r(n - r) \quad \text{for } r \le \lfloor n/2 \rfloor,
   \qquad S(r) = T(n) \quad \text{for larger } r,

where *T*\ (*n*) is the patch total, 1.5\ *n*\ :sup:`2` for even *n* and
1.5\ *n*\ :sup:`2` − 0.5 for odd *n*. *T*\ (64) = 6,144, so a triangle number
takes 13 bits. Triangle *t* lies in ring *r* when
*S*\ (*r*) ≤ *t* < *S*\ (*r* + 1). The tile finds *r* as the number of the
prefix sums *S*\ (1) to *S*\ (32) that are at most *t*. Note that *S*\ (32) =
*T*\ (*n*) for every factor, so *t* = *S*\ (32) − 1 is the patch's last
triangle.

Sides and strips
~~~~~~~~~~~~~~~~

Within ring *r* (*k* ≥ 2) a triangle has the offset *o* = *t* − *S*\ (*r*).
Each side strip holds *m* = 2(*k* − 1) triangles, so the side is
*s* = ⌊\ *o*/*m*\ ⌋ (0, 1 or 2) and the position in the strip is
*p* = *o* − *sm*. The tile finds *s* with two compares against *m* and 2\ *m*.

The strip of side *s* lies between the outer ring, whose side has the
vertices *O*\ :sub:`0` to *O*\ :sub:`k`, and the inner ring (*k* − 2
segments), whose side has the vertices *I*\ :sub:`0` to *I*\ :sub:`k−2`.
Vertex *I*\ :sub:`j` sits opposite *O*\ :sub:`j+1`. The strip holds *k*
outer triangles, each with an edge on the outer side, and *k* − 2 inner
triangles, each with an edge on the inner side. They are taken in this order:

=============================================  ===================  =========================================================
position *p*                                   triangle             vertices (v0, v1, v2)
=============================================  ===================  =========================================================
even, or *p* = 2\ *k* − 3                      outer *i* = ⌈p/2⌉    *O*\ :sub:`i`, *O*\ :sub:`i+1`, *I*\ :sub:`min(i, k−2)`
odd and *p* < 2\ *k* − 3                       inner *j* = ⌊p/2⌋    *I*\ :sub:`j+1`, *I*\ :sub:`j`, *O*\ :sub:`j+1`
=============================================  ===================  =========================================================

Every triangle is wound counter-clockwise in the patch, the same way as the
patch corners *P*\ :sub:`0`, *P*\ :sub:`1`, *P*\ :sub:`2`. The ring of
*k* = 1 holds the single triangle (*C*\ :sub:`0`, *C*\ :sub:`1`,
*C*\ :sub:`2`) of its own corners. On a ring of *k* = 2 the inner vertex of
both outer triangles of a side is the centre point.

Ring coordinates
~~~~~~~~~~~~~~~~

Each ring is an equilateral triangle with corners *C*\ :sub:`0`,
*C*\ :sub:`1`, *C*\ :sub:`2` that face the patch corners of the same
numbers. Side *s* runs from *C*\ :sub:`s` to *C*\ :sub:`(s+1) mod 3`, so the
three sides follow each other counter-clockwise. A vertex is given by its
barycentric coordinates (*u*, *v*) in the frame of its own ring, the third
(*w* = 1 − *u* − *v*) being implied. The vertex at position *a* (0 ≤ *a* ≤
*K*) on side *s* of a ring of *K* segments has

=======  ====================  ====================
side     *u*                   *v*
=======  ====================  ====================
0        (*K* − *a*)/*K*       *a*/*K*
1        0                     (*K* − *a*)/*K*
2        *a*/*K*               0
=======  ====================  ====================

so every coordinate is a quotient *x*/*K* with 0 ≤ *x* ≤ *K*. *K* is *k*
for a vertex on the outer ring of the strip and *k* − 2 for one on the inner
ring. The vertex at position *K* of side *s* and the one at position 0 of the
next side are the same corner, with the same coordinates. The six quotients
of a triangle are computed by six dividers, including those whose numerator is
0 or *K*.

The centre point (*K* = 0) has *u* = *v* = 0x1555, the centroid's own
coordinates 1/3 rounded. No division is made for it.

Each quotient is rounded to the nearest value of unsigned 1.14 fixed point
(1.0 is 0x4000), with ties to even. Note that no tie can occur: for *K* ≤ 64,
*x* × 2\ :sup:`14`/*K* is never an odd multiple of one half, because *K* has
at most six factors of two. The rule is kept because it defines the rounding
without reference to the divisor range.

Mapping onto the patch
~~~~~~~~~~~~~~~~~~~~~~

A consumer places a vertex of a ring with *K* segments from its record as

.. math::

   L = u P_0 + v P_1 + (1 - u - v) P_2, \qquad
   P = G + \frac{K}{n}\,(L - G),

where *G* is the centroid of the patch and *n* the factor carried in the same
record. The inner-ring flag of the vertex tells whether *K* is the record's
*k* = *n* − 2\ *r* or *k* − 2. The record carries *n* because *K* and the
coordinates alone do not fix *P* (ring 1 of *n* = 16 and of *n* = 18 give the
same coordinates at their mid-side vertices, at different points).

Division
~~~~~~~~

Each divider is a radix-2 digit recurrence with the digit set {−1, 0, 1} and
a carry-save remainder, as described in *Redundant arithmetic algorithms*
(section 3, division) and compared with the non-redundant forms in
*Division algorithms on FPGA compared* (radix-2 SRT and SRT with carry-save
adders). The divisor *K* and the numerator *x* are shifted left together until
bit 6 of the divisor is set, so the divisor *D* lies in [1/2, 1) and the
quotient is unchanged. The starting remainder is half the numerator, so the
first digit is always 1 and its step is folded into the start. The remainder
is kept as 9-bit two's-complement sum and carry vectors. Each digit is chosen
from the 4-bit sum of the four leading bits of the two vectors of twice the
remainder (weights −4, 2, 1 and 1/2): +1 if that sum is 0 or more, 0 if it is
−1/2, and −1 if it is −1 or less. Eight bits per vector would let the estimate
wrap, hence nine. The quotient is assembled by on-the-fly conversion, which
keeps *Q* and *Q* − 1 so that a negative digit needs no carry propagation.

Sixteen steps give *x*/(2\ *K*) to 2\ :sup:`−16`, that is *x*/*K* to
2\ :sup:`−15`. The final remainder lies in [−\ *D*, *D*), and a negative one
selects *Q* − 1. The quotient is exact when the final remainder is 0 or
−\ *D*, which the zero test must include. The bit below 2\ :sup:`−14`, the
exactness test and the last kept bit then decide the rounding. The restoring
and non-restoring forms of *Fixed-point division methods* (digit recurrence)
were not chosen, because each of their iterations needs a full-width
carry-propagate subtraction.

Formats
-------

Patch word
~~~~~~~~~~

=========  ======  ==========================================================
bits       field   meaning
=========  ======  ==========================================================
15:0       id      patch ID
36:16      base    output base index
43:37      factor  tessellation factor *n*
63:44      —       reserved, must be zero
=========  ======  ==========================================================

A factor of 0 culls the patch. It is counted and produces no wave. A factor
above 64 is clamped to 64 and counted. A patch with a nonzero reserved field
sets the sticky ``RESERVED_ERROR`` status bit and is otherwise processed as if
the field were zero.

Table word
~~~~~~~~~~

=========  =============================================================
bits       field
=========  =============================================================
415:0      *S*\ (1) to *S*\ (32), 13 bits each, *S*\ (j) at [13j − 1 : 13j − 13]
422:416    factor *n* (after clamping)
438:423    patch ID
459:439    base index
511:460    zero
=========  =============================================================

Bits 255:0 are held in ``u_table_lo`` and bits 511:256 in ``u_table_hi``.

Record
~~~~~~

=========  ===================================================================
bits       field
=========  ===================================================================
14:0       vertex 0, *u*
29:15      vertex 0, *v*
44:30      vertex 1, *u*
59:45      vertex 1, *v*
74:60      vertex 2, *u*
89:75      vertex 2, *v*
110:90     output index, base plus triangle number, modulo 2\ :sup:`21`
117:111    factor *n*
122:118    outer ring index *r*
125:123    inner-ring flag of vertex 0, 1 and 2 (bit 123 for vertex 0)
126        lane valid
127        last triangle of the patch
=========  ===================================================================

A lane that carries no triangle has an all-zero record.

Waves
~~~~~

Each patch starts a new wave. Wave *i* of a patch carries triangles 16\ *i*
to 16\ *i* + 15 in lanes 0 to 15 (``wave_data[128l +: 128]`` for lane *l*).
The last wave of a patch has its unused lanes zero. A patch of factor *n*
gives ⌈\ *T*\ (*n*)/16⌉ waves, of which ⌊\ *T*\ (*n*)/16⌋ are full. Waves
leave in the order in which their patches were accepted.

Units and pipeline
------------------

=====================  =====  =====================================================================
unit                   level  function
=====================  =====  =====================================================================
patch input and setup  top    registers the patch, decodes cull and clamp, computes *S*\ (1) to
                              *S*\ (32) in closed form in two stages and forms the table word
patch table            top    a FIFO of 64 table words in two 64x256 SRAMs, with three write wait
                              registers, a next-word register ahead of the dispatcher and the
                              bypass of R10
dispatcher             top    loads one table word per patch into the broadcast register and
                              issues one wave per cycle, lane *l* getting triangle 16\ *i* + *l*
broadcast              top    the table word register and the per-lane valid and triangle
                              registers; the flow buffers each table bit once for each tile column
tile                   tile   ring search, side and strip position, the three vertices, six
                              dividers, rounding and the record register
staging write          top    records go from the tile pins straight into staging, wave *w* into bank
                              *w* mod 2 at row (*w*/2) mod 64, under a write delay line of
                              ``TILE_LATENCY`` ranks
output queue           top    one wave read per cycle into a three-entry output queue that drives the
                              link through two 3:1 multiplexers under registered head pointers, one
                              of which the registered ``wave_ready`` selects
registers              top    AXI4-Lite slave on ``axi_clk``, and the counters, status and sticky
                              errors on ``clk``
=====================  =====  =====================================================================

Dispatch and staging
~~~~~~~~~~~~~~~~~~~~

Staging holds 128 waves, and the dispatcher issues a wave only when it holds
a staging credit, so the tiles never stall. A credit is taken when a wave is
issued and returned when its data is loaded into the output queue. Each
staging macro is single-port. A write always wins, and a read that meets a
write to the same bank waits one cycle.

The dispatcher issues wave *w* only at an edge whose parity (a free-running
phase bit) equals *w* mod 2. Every write to bank A then falls on edges of one
parity and every write to bank B on the other, whatever gaps the credits
cause. A read that meets a write therefore waits once and then stays out of
phase with the writes for as long as reads follow each other. Without the
rule a missing credit shifts the write phase, and once staging has filled the
conflict recurs: with ``TILE_LATENCY`` = 16 a read returned at edge *e* is
written back at *e* + 18 into the bank that is then due to be read, and the
link settles at 18 waves in 19 cycles, below the 15 full waves in 16 cycles
of the requirements at factor 17. The rule costs at most one cycle of
first-wave latency.

The dispatcher loads the next patch's table word at the edge at which it
issues the current patch's last wave, from the next-word register, so that
consecutive patches leave no gap. A patch of factor 17 gives 27 full waves in
28, which leaves no room for a gap at the 15 in 16 of the requirements.

The table's SRAMs have one port between them, and every accepted patch that is
not culled writes a word three edges after it is accepted. The read that
refills the next-word register is issued as the register empties, at the edge
at which the dispatcher takes its word, and it has the port ahead of any
write. A word that arrives in the read's cycle waits in one of three write
wait registers and is written in a later cycle without a read. The read's
word is in the next-word register two edges after the take, so a patch of two
or more waves is followed without a gap while a wait register is free. When
all three are held and a word arrives, the read waits for the next cycle
without one.

While patches are offered on every cycle, the input refills the table on every
cycle, and each read of the next-word register costs the writes a cycle that
only a pause in the input gives back. The table then decides the gaps between
patches, as ``tess_top_tb`` measures them:

=============================================  ==========================================
case                                           link, with ``wave_ready`` held high
=============================================  ==========================================
72 patches offered on every cycle into the     no cycle without a wave from factor 13 up;
idle block                                     up to 2 cycles lost a burst at factor 12,
                                               and up to 60 for factors 4 to 11
                                               (runs/33)
table full, a patch offered whenever           1,000 waves in 1,000 cycles from factor 4
``patch_ready`` is high                        up; 333 for one-wave patches (factors 1
                                               to 3) (runs/29)
=============================================  ==========================================

A one-wave patch needs one read and one write of the table, and the
dispatcher's parity rule puts the next patch's wave three cycles after the
take, so one-wave patches leave the link two cycles in three while the table
is refilled.

A staging read is issued from registered state alone, whenever staging holds
a wave and its bank is not being written. The data reaches the queue at the
next edge and is loaded unless all three entries are still held, which the
queue's registered valid bits show. Data that meets a full queue is dropped,
its credit is not returned, and the wave is read again two cycles later, in
the phase that the writes leave free for its bank. A read held back for lack
of room would shift the reads against the fixed-phase writes, and the wave
would then wait a second cycle for a write (R9). A cycle with ``wave_ready``
low therefore costs the link that cycle alone.

``wave_ready`` is registered beside its pin (``link_ready``), and the transfer
that it signals takes effect through that register (R3). The queue's head
pointer and valid bits hold the state from before the last edge's transfer,
and a second pointer (``taken_head``) holds the entry to show if that offer
was taken. Each ``wave_data`` bit is taken from the entries under both
pointers, and ``link_ready`` chooses between the two in the bit's last gate
ahead of its output buffer, an ``AOI22`` that the placement stage makes from
synthesis's ``AND2`` and ``AOI21`` (runs/27). The port therefore behaves exactly as a queue
whose head pointer ``wave_ready`` updates at the edge. ``link_ready`` is
clocked 165 ps ahead of the registers' mean, so that the slack of its
one-buffer input path goes to its select, which reaches every bit of the link
through a designed tree of repeaters from the pin. The wave and stall counters
take each transfer one cycle later.

Tile pipeline
~~~~~~~~~~~~~

``TILE_LATENCY`` is 13. Every tile register is named by its stage
(``s01_`` to ``s13_``), so stage slack can be read by name. The dividers run
two carry-save steps a stage: one step (digit estimate and decode, the digit's
fan-out to the divisor multiplexer and a full-adder level) takes about 300 ps
at the slow corner, so three would not close at 938 ps.

The front end (``s02`` to ``s05``) is cut into four stages, each with less
logic than a divider stage. Its paths start at wide fields with a large
fan-out (the triangle number, *n* and the strip position), which lose more to
wiring after placement than the divider's local paths do.

=====  ==========================================================================
stage  logic ahead of the stage's registers
=====  ==========================================================================
s01    input register (triangle, *S*\ (1) to *S*\ (32), *n*, base) and the tile's
       reset rank
s02    32 compares, one-hot select of the ring, select of *S*\ (*r*) in pairs,
       last flag
s03    ring number *r*, rest of the select of *S*\ (*r*), offset less *m* and
       less 2\ *m*, *k* and *k* − 2
s04    side and strip position, *k* and *k* − 2 normalized, gaps, the three
       vertices and whether each is on the inner ring
s05    each vertex's shift and divisor, six numerators and their shift,
       division step 2, output index
s06    to s12: division steps 3 to 16, two a stage
s13    remainder sign and exactness, *Q* or *Q* − 1, rounding to 1.14, centre
       point, record register
=====  ==========================================================================

Each stage's datapath registers are clocked through an integrated clock gate
enabled by the stage's incoming valid bit. The valid bits are not gated. The
record register is cleared when its stage is empty, so ``out_record`` is zero
whenever ``out_valid`` is low.

Latency budget
~~~~~~~~~~~~~~

``TILE_LATENCY`` (*L*) is the number of register ranks of the tile from its
input register (``s01_``) to its record register (``sNN_`` with NN = *L*)
inclusive. The table gives the edges of a patch accepted into an idle block
(table empty, dispatcher idle, link ready).

=========================================================  ==================
step                                                       edge
=========================================================  ==================
patch accepted (input register loads)                      0
setup, two stages                                          1, 2
broadcast and lane registers load (bypass)                 3, or 4 for parity
tile input register ``s01_`` loads                         4
record register loads, record at the tile pins             3 + *L*
staging SRAM written                                       4 + *L*
staging SRAM read                                          5 + *L*
first wave in the output queue, on the link                6 + *L*
=========================================================  ==================

With *L* = 13 the first wave is on the link after edge 19, or 20 when the
parity rule makes the dispatcher wait, within the 27 cycles allowed. A patch
queued behind others waits for the dispatcher, so the bound does not apply to
it.

Memories
--------

=====================================================  ===================  ==============================
instances                                              macro                use
=====================================================  ===================  ==============================
``u_table_lo``, ``u_table_hi``                         ``fakeram7_64x256``  patch table, bits 255:0 and
                                                                            511:256
``u_stage_a_0`` to ``u_stage_a_7``,                    ``fakeram7_64x256``  staging banks A and B; macro
``u_stage_b_0`` to ``u_stage_b_7``                                          *j* holds lanes 2\ *j* and
                                                                            2\ *j* + 1
=====================================================  ===================  ==============================

Every macro sits behind the wrapper ``tess_sram_64x256``. The kit ships no
model for this macro, so the project's behavioural model
(``rtl/models/fakeram7_64x256.sv``) gives read data only after an edge at which
``ce_in`` is high and ``we_in`` low. After any other edge its output is a
changing pseudo-random word, so no logic can depend on it. The macro has a
typical timing view only, which the constraints derate by 10%. Its
clock-to-output is 218 ps, and every input needs 50 ps of setup and hold. All
its pins are on one edge, on M4, so figures that rest on its timing are
estimates.

Clocks, resets and modes
------------------------

=============  ========  =============================================================
clock          period    used by
=============  ========  =============================================================
``clk``        938 ps    all core logic, every SRAM and every tile
``axi_clk``    1,876 ps  the AXI4-Lite slave and its registers
=============  ========  =============================================================

``axi_clk`` is ``clk`` divided by two outside the block. The block assumes
that every rising edge of ``axi_clk`` coincides at the pins with a rising edge
of ``clk``, so the two clocks are timed together and no synchronizer stands
between them. The top's clock trees must give both clocks the same insertion
delay. You must keep the divider's output edge aligned with the core clock's
at the block's pins, within the port skew that the integration budget allows.

The resets, their minimum lengths and their effects are given in
:doc:`interface`. Only control state is reset (valid bits, pointers, credits,
counters and state machines). Datapath registers are not, which keeps the
reset net small.

======  ===========  ===========  ==========================================
mode    ``clk``      ``axi_clk``  held by case analysis
======  ===========  ===========  ==========================================
func    938 ps       1,876 ps     ``scan_en`` = 0
shift   5.0 ns       5.0 ns       ``scan_en`` = 1 at the scan flops' SE pins
======  ===========  ===========  ==========================================

Every flop is a scan flop and every clock gate is an integrated gate whose
test enable is ``scan_en``. The RTL of both levels has the scan ports, with
the outputs tied low until the chains are stitched. Chains never mix the two
clocks: chains 0 to 5 of the top are on ``clk`` and chains 6 and 7 on
``axi_clk``. The tile has four chains on ``clk``.

The top's RTL threads the tiles' 64 chains into its six ``clk`` chains, ten or
eleven tile segments each in tile order (chain *k* takes segments
⌊64\ *k*/6⌋ to ⌊64(*k* + 1)/6⌋ − 1, segment 4\ *j* + *c* being chain *c* of
tile *j*). The flow appends the top's own ``clk`` flops to each chain after its
last tile segment, ordered by location, and gives chains 6 and 7 the AXI flops.
Each chain inverts at every flop, because ``SDFH`` has only ``QN``.

Floorplan
---------

Data flows from north to south: patches and the AXI slave enter on the north
edge, the table word is broadcast to both rows of tiles, and the records drop
into the staging row on the south edge, above the wave pins.

Tile
~~~~

The tile's core is sized from its synthesized cell area at 58% starting
utilization and an aspect of 1:2.5 (width to height), rounded to whole sites
and to pairs of rows. A margin of four rows surrounds the core. The table word,
``in_valid``, ``in_triangle`` and the reset enter on the north edge, the
record and ``out_valid`` leave on the south edge, and the clock enters at
mid-height on the west edge. The scan inputs are spread along the north edge
and the scan outputs along the south edge, so each chain runs as a column.

=========================================  ===========================================
figure                                     value (run 03)
=========================================  ===========================================
synthesized cell area                      2,770.8 um2
core at 58%                                43.740 x 109.620 um (1:2.506)
die                                        45.900 x 111.780 um
placed cell utilization                    64.3%, after scan flops and repair
=========================================  ===========================================

Top
~~~

The staging row sets the die width: 16 macros of 33.25 um with a pin channel
of 10 um at each macro's west (pin) edge give 692 um, wider than the tile array
(8 tiles and 7 channels of 12 um) with its two side strips of 55 um for the clock
trunk. The bands above and below the array then grow until the die is 1.6:1.

=====================  ======================================================================
region                 contents
=====================  ======================================================================
north band             clock, AXI reset, patch and AXI pins at the centre of the north edge, the
                       two table SRAMs flush with the edge, pins facing each other, the setup,
                       dispatcher, broadcast registers and the AXI slave
tile array             2 rows of 8 tiles in R0, tile *j* at column *j*/2 and row *j* mod 2
                       (north row first), 12 um channels, side strips for the clock trunk
queue rows             the output queue's entries, head multiplexers and ``link_ready``'s tree,
                       between the staging row and the south edge
staging row            ``u_stage_a_c`` and ``u_stage_b_c`` in slots 2\ *c* and 2\ *c* + 1,
                       each with its pin channel on its west side under a soft blockage
south edge             ``wave_data`` in lane order over the middle 320 um, 20 um a lane,
                       ``wave_valid``, ``rst_n`` and ``wave_ready`` at the centre
north edge, scan       scan inputs 0 to 5, each above the tile pin that its chain enters first
west edge              ``scan_en`` and scan inputs 6 and 7
east edge              scan outputs
=====================  ======================================================================

``rst_n`` sits beside ``wave_valid`` because it gates that output within the
link's 610 ps output budget. At the north centre it left 200 ps for a 430 um
crossing, and the top's placement missed by 230.6 ps (runs 08 and 09, R5). The
same gate on ``patch_ready`` at the north edge has 390 ps for the crossing. The
scan inputs of chains 0 to 5 moved from the west edge to the north edge
because the scan ports' 188 ps budget in the functional mode does not allow a
wire across the die to a tile in the east half.

Soft placement blockages cover the channels between tile columns. The tiles
block M1 to M6, so over the array only M7 is free and it runs north and south.
A net between cells in two of these channels has no way east or west there.
A soft blockage covers the channel between the tile rows too. Left open, it
took about 450 of the dispatcher's cells near its centre, where the south-row
tiles' north-edge pins and the frame's row trunk need its east-west tracks, and
the global route kept overflow there (runs/27).

The table word therefore reaches each column from straight above. Before the
tree, the flow (``flow/tess_top/broadcast.tcl``) gives every net that reaches
tiles in more than one column a buffer for each column in the north band,
above the column's pins; it drives the north-row pin below it and, on M7 over
the north-row tile, the south-row pin. Only the trunks to these buffers run
east and west, in the north band. Buffered from one point, as repair had done,
the 512 bits ran along the channel between the rows and overflowed into the
tiles (runs 12 and 13). The patch ID (bits 438:423) and the zero field
(511:460) of the table word, which no tile reads, are tied low at the tiles'
ports in the RTL, which leaves 444 table bits a column for the M7 tracks over
a north-row tile (about 491 after the straps and the 25% adjustment). The
global router gives its top routing layer the obstruction of a macro whose
obstructions end right under it, so the top's global route names M8 as its
top layer with no capacity, which keeps M7 open over the tiles (run 14).

Macro origins sit on a 0.432 x 2.16 um grid, where sites, rows and the M4 and
M5 tracks meet, so the macros' pins land on the top's tracks. The first top
placement has a core of 692.064 x 432.000 um (1.602:1) inside a die of
696.384 x 436.320 um.

Clock trees
-----------

The tile builds its tree with OpenROAD's tree builder from LVT ``BUFx4``,
``BUFx8`` and ``BUFx12f`` buffers, with clock wires estimated on M5. The tree
reaches the tile's registers 240.8 ps after its clock pin, and the tile's
Liberty view carries that insertion delay (run 10).

The top's tree is designed from where its registers and macros sit
(``flow/tess_top/registers.tcl`` and ``flow/tess_top/frame.tcl``), and the
builder grows only the short local trees under the register taps:

* The registers of each of the six clock gates are clustered by place into
  groups of about 256, each under a tap buffer, and each tap gets a copy of
  the gate beside it, with the gate's enable and test inputs. The three entry
  gates of the output queue each clock 2,048 registers along the south edge,
  so each has eight copies. One gate in the middle of its registers drove its
  taps through about 300 ps of repeaters and was clocked that far ahead of
  them, which cost its enable the same time (runs/27).
* The ungated registers are clustered by place into groups of about 64, each
  under a tap.
* A trunk from a root beside the ``clk`` pin reaches the gates and the ungated
  taps: the north ones directly, the rest down the channel between the centre
  tile columns to a buffer in the channel between the tile rows. The taps in
  that channel hang on that buffer, and the south ones on a branch of their
  own. Each branch puts a buffer at the tap nearest the middle of its taps,
  which hangs on that buffer directly, and halves the others along their longer
  side; a repeater stands at least every 60 um. Taps within 10 um of each other
  share one branch end.
* A cluster whose registers span more than 80 um north to south is split at
  its widest gap, so that no tap serves both sides of a tile row.
* Before any delay is added, the tree stage routes the whole design once with
  the global-route stage's layers and reserves, for at most 30 congestion
  iterations (``measure_route_offsets``),
  and keeps for every register, tile and SRAM clock pin its offset of routed
  over placed arrival, and for each clock the offset of its mean. The
  balancing below reads placement arrivals plus these offsets, so that the
  groups and the frame meet their targets as the router will build them.
* Delays are added as chains of ``BUFx4`` of about 25 ps each. A delay is put as
  far up the trunk as the taps below a node share it, and each tap is then
  trimmed in measured rounds until every group's mean arrival meets the latest
  one.
* The macros hang on the frame: a root under the ``clk`` pin, a trunk down the
  centre channel, a binary tree along the channel between the tile rows with a
  leaf beside each column's two tile pins, a branch to a binary tree in the gap
  above the staging row with a leaf between each bank pair's pins, and one
  buffer for the two table SRAMs. Each tile pin is delayed to the registers'
  mean arrival less the tile's insertion delay, and each SRAM to 50 ps ahead of
  the registers' mean (R4).
* ``axi_clk`` is delayed at its root to ``clk``'s mean arrival, because the two
  clocks are related with aligned edges at the pins.
* ``link_ready`` is clocked 165 ps ahead of the registers' mean, from the
  nearest register clock buffer that is early enough and a chain of delay
  buffers (``flow/tess_top/link.tcl``).

The output queue along the south edge sets the tree's depth, since its far
taps lie about 430 um below and 345 um beside the ``clk`` pin at the north
centre. With one gate a group of taps, its eight taps hung on the gate's own
halving tree, so the far ones arrived about 270 ps after the near ones
natively, and the registers' groups met at about 0.8 ns after the pin (run 21;
about 1 ns in run 20, whose south branch took the channel's taps too and
zig-zagged through 19 trunk buffers to the queue). With a copy of the gate at
each tap, the groups meet at about 0.7 ns (runs/27, trial r11: registers' mean
698.4 ps at the tree stage). The north groups carry most of the delay chains.

Balanced with placement parasitics alone, run 21's groups spread from 796.0
to 902.4 ps with global-route parasitics, the latest being a tap whose 12
registers lay on both sides of the north tile row and the dispatch gate's two
taps in the congested north band, which read 81 to 114 ps later routed than
placed against 25 to 45 ps for the rest (runs/22). Two trims in the
global-route stage failed in run 21 (runs/21); the route-corrected balancing
above replaced them in run 22.

After detailed routing the ECO stage splits the register tree's leaves whose
registers stand more than 30 um from their buffer: those registers move to a
copy of the buffer at their centre, on the same input net. This took the
clock slew at TT from 97.5 to 29.0 ps, against 60 (runs/25), where the
builder had left leaf nets of up to 115 um to eight dispatch lane registers.
The same stage reads two things that the route decides
(``flow/tess_top/eco_clock.tcl``, ``flow/tess_top/eco_place.tcl``, runs/28):

* ``link_ready`` gets one more delay buffer at its clock pin for each 25 ps
  of half the difference between its output and its ``wave_ready`` input
  slack, where the input misses, and no more than its hold slack takes.
* The south reset register (``u_reset/south_reset_n``) moves beside its
  loads. Placement puts it with the other reset registers that share its D
  net, at the north band, while its loads are the queue's and staging's reset
  logic on the south edge; the wire repeaters on its output go, the register
  is placed at its loads and clocked from the nearest ungated leaf there, and
  the wire moves to its D net, which has a cycle of slack.

The same stage carries one functional change. The top's layout is
synthesised from the RTL without the table status mend
(``flow/tess_top/table_status.patch``, taken out of a copy of the RTL before
synthesis), and the ECO adds the mend as three gates ahead of the register
block (``flow/tess_top/eco_patch.tcl``): ``table_empty`` is ANDed with the
inverted output of the table's read register, and ``table_holds_word`` is
ORed with that register. Sign-off's equivalence check proves the final
netlist against a synthesis of the committed RTL (``make synth-top-rtl``),
which the patched netlist passes in the whole sign-off run of runs/35.

Slew is repaired to 80% of the limit, because run 31's reroute left 69 pins
up to 30% over it that the repair had read as met. The moved reset
register's scan successor gets a buffer of its own beside the register, so
that its hold buffers stand on that branch alone.

The global-route stage blocks M6 over the 0.931 um strip along each tile's
east edge that the tile abstract's M6 obstruction leaves open
(``flow/tess_top/edge_strips.tcl``), before its first route, since that strip
leads nowhere and every router marker of runs/25, runs/28 and runs/30 lay in
it; the guides and wires of every later route keep out of it, and the ECO
checks that the strips are closed before it routes. Three stages follow on
the ECO's rerouted database, none of which routes the design again:

* A wire repair (``flow/tess_top/eco_wire.tcl``) reads the detailed router's
  markers from the ECO's database. With none it passes the database on;
  otherwise each signal net that a marker names loses its wire and guides,
  is globally routed alone and routed again with every other wire in place,
  and the markers left are reported for sign-off to judge. In runs/35, on
  the flow of commit 2859aae, whose ECO closed the strips only after its
  global route, it gave ``record[401]``, whose guide crossed a strip on M6,
  a guide down its wire buffer's gcell column.
* A slew repair (``flow/tess_top/eco_slew.tcl``) puts one buffer halfway
  between the driver and the pins that miss the slew limit on each net of
  the extraction, legalizes the buffers with every other cell locked and
  routes the changed nets alone: 14 buffers for 18 pins in runs/35.
* A swap stage (``flow/tess_top/eco_vt.tcl``) swaps one cell at a time
  between the kit's SLVT, LVT and RVT flavours of the same size and keeps a
  swap only where it helps: faster data cells for setup, slower data cells,
  a slower launching register or a clock buffer ahead of the capturing or
  launching pin for hold, a faster driver for slew. A clock swap stays only
  where neither corner's worst or total slack falls. A swap keeps the cell's
  footprint and pins, so nothing is routed again: in runs/35 it took the
  extracted func setup at SS from −24.6 to +5.7 ps and hold at FF from
  −15.3 to +1.3 ps with 28 swaps.

The SDC is read again once the tree exists, so that every port budget counts
from the registers' mean arrival. Setup and hold are then repaired at the slow
and fast corners together, with 10 ps of hold margin, after the tree and again
with global-route parasitics. At the top the setup repair reads the func mode,
because the flow mode's free ``scan_en`` is timed by neither sign-off mode.

Power grid
----------

The tile has M1 and M2 rails, M5 straps and M6 straps at a 5.4 um pitch. The
M6 straps are its supply pins. The top adds M7 straps at a 10.8 um pitch that
cross the tiles' M6 pins, and an M8/M9 mesh at a 21.6 um pitch, with its supply
pins on M9. The SRAMs' M4 supply pins are joined by the M5 straps that cross
them. The static drop of 3% is shared as 1.0% inside the tile and 2.0% from the
top's pins to the tile pins and the top's cells, with 2 mW for each SRAM.

At the top the tap stage cuts the rows 2 um clear of every macro before the
grid is built (``flow/tess_top/pdn.tcl``), so the M1 and M2 rails lie on the
rows alone and end 2 um before each tile and SRAM. A V1 stands every 0.54 um
along a rail. The top's M5 pairs stand 5.4 um apart and its M6 pairs 10.8 um
apart, so that every row segment meets a via stack to the straps, down to the
6 um of row between two staging SRAMs' keep-outs and the 8 um rows of a tile
channel. Over a tile the top's grid has only its M7 straps and the V6 cuts onto
the tile's M6 pins. The grid stage stops if a rail segment meets no via to M5,
if any shape of the top's grid below M7 lies over a tile, or if a rail or V1
crosses an SRAM (``flow/tess_top/grid_check.tcl``). The grid of run 20 has
11,525 rail segments, each fed, and OpenROAD's ``check_power_grid`` finds every
shape of VDD and VSS connected on the placed top.

The top's rows are filled with DECAPx10 cells (CLASS CORE SPACER) wherever a
stretch lies 2 um or more from logic and macros, and with the plain fillers
elsewhere (``flow/tess_top/fill.tcl``): 1,083,352 spacer cells in place of
5,787,002 (run 19).

Timing budgets
--------------

Every port budget counts from the mean clock arrival at the registers. The
setup uncertainty is 28 ps and the hold uncertainty 8 ps at both corners. The
constraints apply 5% early and late derates to cells and nets, and 10% to the
SRAM, which has only a typical view.

=======================  ==========  ==========  ================================================
interface                input       output      room left inside the block (setup)
=======================  ==========  ==========  ================================================
patch input              420 ps      420 ps      490 ps from the pin to the input register
wave output link         610 ps      610 ps      300 ps from the queue registers to the pin
AXI4-Lite (``axi_clk``)  750 ps      750 ps      1,098 ps
``rst_n``                100 ps      —           200 ps from the pin through the gate to
                                                 ``wave_valid``, 390 ps to ``patch_ready``
``axi_rst_n``            750 ps      —           1,098 ps less the AXI output delay path
=======================  ==========  ==========  ================================================

``wave_ready`` has 300 ps from the pin to the head pointer registers, or
about 255 ps after the derates, so it drives only those registers. The
``rst_n`` budget follows from the wave link: 938 − 28 − 610 leaves 300 ps for
the reset's input delay, the wire from the pin at the south centre to the gate
on ``wave_valid`` and the gate itself. The outside is given 100 ps of that,
which leaves 200 ps for the wire and the gate.

The tile is timed as a partition with budgets against the top's broadcast
register and the staging SRAMs:

==================================  ==========  ==================================================
tile port                           budget      reason
==================================  ==========  ==================================================
``in_valid``, ``in_triangle``,      450 ps in   broadcast register to the tile's input register,
``in_table``, ``rst_n``                         across up to 300 um of channel and M7
``out_valid``, ``out_record``       400 ps out  record register to the staging pins, whose setup
                                                is 55 ps derated
``out_valid``, ``out_record``       −20 ps min  staging hold of 55 ps derated plus 8 ps uncertainty,
                                                less the 50 ps by which the SRAM clocks are tapped
                                                early, with 7 ps for skew between tile pins
==================================  ==========  ==================================================

RTL freeze
----------

The RTL is frozen at commit ``d4b16c9``: the files under ``rtl/`` as they
stand there are the design that the layouts implement. The last change before
the freeze took the tile's two immediate assertions (the ring search's
overflow and the coordinate range) out of ``rtl/tess_tile.sv``, because they
fired from the random starts of sign-off's gate-level simulation before reset
had acted; the benches compare every record with the model, and the search's
overflow flag is left unread. The synthesized tile was unchanged by it (its
``1_synth.odb`` byte-equal, the netlist differing only in source-line
attributes), and the tile's rebuilt views were byte-equal to the committed ones.

A later change to ``rtl/`` needs a reason from a report, a review or a failing
test, named in its commit message.
