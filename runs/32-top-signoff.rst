Run 32: whole sign-off of run 31's mended top
=============================================

``signoff run signoff/tess_top.toml -j 8 --record`` at commit 0aaecc7, on
run 31's final database and GDS from 48de648 (the swap stage in two sessions,
every net wired). It ran alone for its first 25 minutes and then beside the
next ECO run in another build folder, and took 2 h 1 min (its DRC windows
ended last, after 7,235 s). The layout is the one in run 31's picture
(``runs/31-top-eco-vt.png``); nothing was built for this run.

Verdict::

   SIGNOFF OPEN tess_top (not signed off): 24 passed; open: mutants, routing,
   ir, lvs, slack, electrical; not applicable: frozen, antenna, faults, record

Every item that failed is on ``signoff/pending``. Against run 31's stopped
run, on the database with 42 unwired nets, parasitics now passes (0 of 71,512
loaded nets without parasitics at each corner) and LVS finds no open::

   lvs opens      pass  0 of 71859 nets open
   lvs shorts     fail  1 shorts: VDD to record[401]
   routing        fail  rules/Short/M4, M5, M6: inst:u_tile_13 and record[401]
                        at 514.458 158.172, 514.332 158.153, 514.330 158.160 um
   slack          fail  hold/func/FF and hold/shift/FF: -0.014535 ns,
                        u_dispatch/lane_valid[11]$_SDFF_PN0_/QN to u_tile_11/in_valid;
                        9 of 35036 endpoints miss, by 0.06015 ns in all
   electrical     fail  slew at SS 69 pins, TT 14, FF 13 (both modes);
                        worst u_reset/south_reset_n$_DFF_P_/SI 417.6 ps at SS
   ir             fail  drop/VSS 2.1371 % (at most 2), 15 mV at
                        clkbuf_0_clock_register_tap_59_out (371.142, 225.72)
   mutants        fail  25 of 30 caught (83.3%, bar 85%)

===========================  =====================  ======================
figure                       run 25 (recorded)      run 32
===========================  =====================  ======================
setup, func, SS              −262.5 ps              +2.6 ps
hold, func, FF               −27.1 ps               −14.5 ps
setup, shift, SS             —                      +2,754.2 ps
power, TT, workload          325.1 mW               335.2 mW
placed cells                 —                      64,753
wire length                  1.93 m                 2.23 m
static drop, VDD / VSS       1.30% / 1.89%          1.32% / 2.14%
===========================  =====================  ======================

The drop figures rest on the SRAM's typical-only view and are estimates.
The passing items are lock, rebuilt, size, design, structure, bench (16 of
16), coverage, crossings, gatesim (24 of 24), placement, equiv, rtl, power,
parasitics, corners, grid, exceptions, clocks (16 of 16), constrained, sdc,
macros, drc (616 of 3,080 windows), levels and goals. The run wrote its 42
figures to ``runs/signoff.csv`` (``--record``), which until now held run 25's
top row.
