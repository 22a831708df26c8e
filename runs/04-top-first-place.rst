Run 04: first placement of the top
==================================

``make place-top report-top`` with the top RTL of commit a25a52d (binary head
pointer) and the tile's views from its placed database (run 03's flow), in
``build/flowdev/topdev``. The die is 696.384 x 436.320 um (core 692.064 x
432.000 um), with the 16 tiles, 18 SRAMs and all pins placed by script.

::

   setup WNS -650.8 ps, TNS -1393703.0 ps, hold WNS 11.0 ps
   cells 45584 (flops 0, scan flops 8437, clock gates 6), taps 33920, macros 34
   flavours LVT 43.2%, RVT 34.6%, SLVT 22.2%
       -650.8  u_output_queue/head[0]$_SDFFE_PN0P_/QN -> wave_data[0]
       -631.1  u_output_queue/head[1]$_SDFFE_PN0P_/QN -> wave_valid
        211.6  axi_rst_n -> s_axi_rvalid
        516.2  u_registers/triangles[22]$_SDFF_PP0_/QN -> u_axi_slave/rdata[22]$_SDFFCE_PN0P_/D

Every failing endpoint is a wave output. The binary head pointer was decoded
into three selects, and each select fanned out through a buffer tree 692 um
wide to 2,048 multiplexer bits, about 750 ps against the 300 ps that the link's
610 ps output delay leaves. Every other path had more than 200 ps of slack. An
earlier run of the same flow read −775.4 ps on the same path.

Two fixes followed. The head pointer became one-hot in the RTL (commit
51f790c), so each bit drives the AND-OR multiplexer directly, and a flow step
clones each head bit once per column of the link after global placement
(``flow/clone.tcl``), with the copies taken into the scan chains at the
restitch. See run 05.
