# Arcosolium-TESS

Arcosolium-TESS is the GPU's tessellator, hardened in ASAP7 as one macro. It
takes patches of the triangle domain with an integer factor from 1 to 64, cuts
each into concentric rings and emits every triangle as a 128-bit record. Sixteen
copies of the tile partition (`tess_tile`) each produce one record per cycle,
so a patch leaves the top (`tess_top`) as waves of 16 records on a 2,048-bit
valid/ready link. The top holds the patch setup, a 64-patch table in two SRAMs,
the dispatcher, 16 staging SRAMs, a three-entry output queue and an AXI4-Lite
slave. The core clock is 938 ps at the slow corner (SS, 0.63 V, 100 C).

![routed tile, run 10](runs/10-tile-route.png)

The design is not signed off. The tile is routed to GDS and gives SIGNOFF
PASS in both modes at 938 ps (run 10, repeated after each rebuild in runs 15
and 16 with the same figures). The RTL is frozen at commit d4b16c9
(`doc/plan.rst`, RTL freeze).

The top was rebuilt from synthesis in run 16 with the routed tile's views:
placement, the tree builder's clock tree with measured delay chains, and a
global route capped at ten congestion iterations (100 had not converged after
70 minutes), which left 2,718 overflow in places where no horizontal layer
crosses a tile. Its detailed route stalled at 164 violations, 116 of them M6
shorts, and was stopped, so the top still has no GDS or sign-off run. A side
route of the same tree with the clock tree's non-default rules taken off then
converged with no overflow in 26 of the 100 iterations, and the flow now routes
that way (run 16). Run 15 found that the tree builder's tree, balanced
with placement parasitics, does not hold with global-route parasitics, and run
16 measured why it matters: with two-iteration global-route parasitics the
builder's tile clock pins spread over 103 ps and its staging SRAMs over
214 ps, while a designed frame for the macros (a trunk down the centre channel
and binary trees along the channels, `flow/tess_top/frame.tcl`,
in the flow since run 17) keeps each of its branches within 22 ps. The frame's
offset against the registers' tree still moves by 45 to 64 ps between placement
and global route. With the frame in the tree stage, the same capped global
route left 728 overflow instead of 2,718 and hold repair needed 7,533 buffers
instead of 12,154 (run 17); the top has not been routed in detail with it. Every known miss is listed in `signoff/pending` with its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| full waves per 16 cycles, factors 16 and up, link ready | at least 15 | 15.94 | top bench `test=workload` |
| the same after staging has filled, factor 17 | at least 15 | 15.47 | top bench `test=staging_conflict` |
| first wave from an idle block | at most 27 cycles | 20 | top bench `test=workload` |
| tile latency, fixed | at most 17 | 13 | tile bench, every run |
| tile sign-off | SIGNOFF PASS | PASS, both modes, slow and fast corners, views rebuilt equal | runs/10, repeated in runs/15 and runs/16 |
| tile setup and hold WNS, extracted | 0 ps | +196.4 ps setup (slow), +6.7 ps hold (fast) | runs/10 |
| tile stage spread after route | at most 141 ps | 64.7 ps, s02 to s13 | runs/10, `make check-route-tile` |
| tile SLVT share | at most 32% | 0.4% | runs/10, `make check-route-tile` |
| tile register fanout after route | at most 24 sinks | 9 | runs/10, `make check-route-tile` |
| tile cells | 52,000 ceiling | 20,601 routed (no taps or fill) | runs/10 |
| tile static IR drop | 1% | 0.33% (2.3 mV) | runs/10 |
| tile outline | 1:2.5 at 58% starting utilization | core 43.794 x 109.620 um (1:2.503), 57.9% | runs/10, `make check-floorplan-tile-final` |
| tile scan chains | every flop, shifted end to end | 4 chains of 814 | `make scan-tile` |
| top setup WNS, placed, slow corner | 0 ps (placed: no worse than −47) | −197.8 ps, missed (`wave_ready` to the head copies) | runs/12 |
| top clock tree | SRAMs about 50 ps ahead, tile registers with the top's, registers within 30 ps of their mean | builder's tree, two-iteration global-route parasitics: registers 588 to 821 ps, tile pins 436 to 539 ps against 460 (mean 664.5 less 204.8), staging SRAMs 579 to 793 ps; designed frame (trial): tile pins 374 to 392 ps against 437, staging SRAMs 542 to 563 ps against 592, registers 565 to 786 ps; in the flow's tree stage (placement parasitics): tile pins 399 to 400 ps against 411, SRAMs 563 to 576 ps against 566 (runs/17) | runs/16, runs/17 |
| top's own cells | 28,000 planned, 42,000 in synthesis | 27,943 synthesized | runs/05 |
| top outline | 1.6:1, 12 um channels | core 692.064 x 432.000 um (1.602:1), 11.3 to 12.0 um channels | runs/04 |
| top setup and hold WNS after the tree, func mode, placement parasitics | 0 ps | −356.6 ps setup (`u_table_hi` address), −22.8 ps hold | runs/14 |
| top setup and hold WNS, global-route parasitics, no repair, func mode | 0 ps | −421.4 ps setup, −328.6 ps hold | runs/15 |
| top routing, GDS, sign-off | SIGNOFF PASS | not reached. Run 15 routed without repair (no detailed-routing violation, extracted setup −504.0 ps, hold −228.0 ps, not whole). Run 16 rebuilt it; global route capped at ten iterations (2,718 overflow); detailed route stopped at 164 violations (116 M6 shorts over the tiles) after 21 iterations; no GDS or sign-off run | runs/15, runs/16 |

Figures from the top bench rest on the behavioural SRAM model. Timing figures
that involve the SRAMs rest on their typical-only view and are estimates.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 platform of ORFS
provides the cells and the `fakeram7_64x256` views. The kit ships no
simulation model for that macro, so `rtl/models/fakeram7_64x256.sv` is the
project's own.

## Building and testing

The test command is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the model's self-check, the four-state simulation of both levels' RTL
in Icarus, the tile's flow through global placement with its checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, and the floorplan and scan targets), and `signoff run --early` on the
placed tile and on the top. `.ci/run` installs what it needs and calls it.

`make` builds the levels stage by stage under `build/`, each stage saving a
database, and rebuilds a stage when the content of its inputs changes:

| target | result |
|---|---|
| `place-tile`, `place-top` | databases to placement, `report-*` their summary |
| `route-tile`, `route-top` | clock tree, global and detailed route, filler, final database, netlist, SPEF and SDC |
| `gds-tile`, `gds-top` | the GDS, merged by the platform's KLayout script |
| `views-tile` | the tile's LEF abstract and a Liberty view per corner, each corner in a session of its own |
| `update-views` | copies those views into `views/`, which the top is built with and sign-off holds equal to them |
| `signoff-tile`, `signoff-top` | a whole `signoff run` of the level |
| `own-checks` | the project's own scripts on the final databases (below) |
| `signoff` | all of the above from a clean checkout |

The project's own scripts cover what `signoff` does not check. Each has a
target that feeds it a bad input and expects it to fail.

| script | target | bad input |
|---|---|---|
| scan shift through every chain (Verilator) | `scan-tile`, `scan-top` | `scan-tile-broken` |
| four-state run, no control output unknown after reset (Icarus) | `xcheck-tile`, `xcheck-top` | `xcheck-tile-broken`, `xcheck-top-broken` |
| register fanout, clones on chains, SLVT share, stage spread | `check-route-tile`, `check-route-top` | `check-route-bad` |
| outline, utilization, channels, pins, chains | `check-floorplan-tile-final`, `check-floorplan-top-final` | `check-floorplan-bad` |
| flat timing of both levels in OpenSTA | `flat-timing` | `flat-timing-bad` |

Run so far: all of them on the tile (pass, repeated on the rebuilt tile in
runs 15 and 16) and every bad-input target (each fails as it should, in
earlier sessions). On the unrepaired routed top of run 15: `check-route-top`
passed, `check-floorplan-top-final` failed on two 12.366 um channels (the
column pitch is now snapped once, so every column channel is 11.934 um by
construction) and was stopped before its later sections. The top's other
targets have not run: the rebuilt top of run 16 has no final database.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM's simulation model |
| `tb/` | the tile and top testbenches and the bench's model package |
| `model/` | the reference model in exact arithmetic and the vector generator |
| `tests/cases/` | vectors generated by `model/make_vectors.py` |
| `constraints/` | SDC per level and mode |
| `flow/`, `scripts/`, `Makefile` | synthesis settings, own flow stages and checks; `scripts/trials/` holds trial scripts that make does not call |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `views/` | the tile's hand-off views (LEF, Liberty per corner), written by `make views-tile update-views` |
| `mk/` | make rules of the project's own scripts |
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs and a record of each run that decided something |
