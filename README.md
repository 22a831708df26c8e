# Arcosolium-TESS

Arcosolium-TESS is the GPU's tessellator, hardened in ASAP7 as one macro. It
takes patches of the triangle domain with an integer factor from 1 to 64, cuts
each into concentric rings and emits every triangle as a 128-bit record. Sixteen
copies of the tile partition (`tess_tile`) each produce one record per cycle,
so a patch leaves the top (`tess_top`) as waves of 16 records on a 2,048-bit
valid/ready link. The top holds the patch setup, a 64-patch table in two SRAMs,
the dispatcher, 16 staging SRAMs, a three-entry output queue and an AXI4-Lite
slave. The core clock is 938 ps at the slow corner (SS, 0.63 V, 100 C).

![routed top, run 35](runs/35-top-wire-slew-vt.png)

The design is not signed off. The tile gives SIGNOFF PASS in both modes at
938 ps: first in run 10, and on each rebuild since, with run 29's figures on
the RTL of commit dc8a576 (the shift mode's constant at the scan flops' SE
pins), last in runs 38 and 39 under `make signoff` from an empty build folder.

The top was rebuilt from synthesis on the same RTL (run 29) and routed (run
30). Its ECO stage on the routed database adds the table status mend of
commit 9226fe3 as a patch of three gates, splits long clock leaves, moves the
south reset register beside its loads, repairs slew, setup and hold and
routes the whole design again (run 34). Three stages follow on the routed
database, and none of them routes the design again: in run 35 a wire repair
gave `record[401]` a guide clear of `u_tile_13`'s obstructions and routed that
net alone, a slew repair puts a buffer on each net whose extracted wire leaves a
pin over the slew limit and routes those nets alone, and a swap stage swaps
cells between the kit's flavours of one size to repair setup and hold (run
35). The whole sign-off run of that top (run 35) gives SIGNOFF OPEN: 28
items pass, setup, hold, slew, LVS and routing among them (func +2.6 ps setup
at SS, +1.3 ps hold at FF), and two stay open on `signoff/pending`: the
static VSS drop reads 2.14% against 2.0% (an estimate, at a cluster of clock
buffers between the tile rows), and the mutant draw stays at 25 of 30 against
a bar of 85%.

Run 35 was built by the flow at commit 2859aae. The flow as committed now
differs from it in three stages of the top: the global-route stage closes the
M6 strip along each tile's east edge before its first route, the ECO checks
that the strips are closed, and the wire repair acts on whatever markers the
ECO's route leaves in its database, in place of one net's guides. A clean
build with that flow therefore makes a new top, and `make signoff` from an empty build
folder has not yet ended at it: the furthest build (run 38) went through the
detailed route, the ECO and the wire repair and was stopped in the slew stage
by the end of its session, and run 39, on another machine, was at the end of its ECO's full reroute, with 8 markers after 54 of 64 iterations, when this was written.
So the committed flow's top has not reached sign-off. The last finished layout of the top is run 35's (RTL of
dc8a576 with the table status patch of 9226fe3, flow of 2859aae), and the
figures of the top below are run 35's.

The layout is synthesised from a copy of the RTL with the mend's patch taken
out, and sign-off proves the final netlist against a synthesis of the
committed RTL: the equivalence, RTL and gate-level items pass on it.

The RTL is frozen at commit d4b16c9, with the later changes that
`doc/design_review.rst` gives their reasons for (R9, R13, R3 in commits
7c9b215, 4f2f524 and defca0e, and R14 in commits 3f5c9ba and dc8a576), and
the table status mend of commit 9226fe3. Since
R3 the output queue registers `wave_ready` beside its pin, with the port
unchanged cycle for cycle (`make queue-equiv`), and the link is narrowed to
320 um about the die centre.

## Closed and open

| item | state | figure | run | cause, or what closed it |
|---|---|---|---|---|
| tile | closed | SIGNOFF PASS, both modes, slow and fast corners; release bars applied | runs/10, 15, 16, 25, 26, 29, 38, 39 | run 29 with the shift mode's constant at the scan flops, which times the registers behind clock gates |
| top from the committed flow | open | `make signoff` from an empty build folder at one commit has not ended at the top. Run 38 went through the detailed route and the ECO's full reroute, each with no marker, and the wire repair, which found none; the ECO's extraction read func setup −18.5 ps and 10 slew violators, and the slew stage was stopped by the session's end. Run 39, on another machine, made a different top from the same flow (its first global route's figures differ): func setup −19.3 ps and hold −3.1 ps on its global route's guides, and four markers after its detailed route, three of them where the global route passed one net's via stack through M6 inside a tile's outline, which the tile's obstruction and the closed strip leave shut (the global-route stage does not keep guides out of it; the wire repair's new guides for such nets, made alone, kept out in a trial); it was at the end of its ECO's full reroute, with 8 markers after 54 of 64 iterations, when this was written | runs/36, 37, 38, 39 | the top's global-route stage, ECO and wire repair changed after run 35 (5809409), so run 35's layout is not what the flow now makes; the rows below are run 35's |
| top function: bench, coverage, equivalence, RTL, gate-level, crossings | closed | pass in the top's whole sign-off run, on the final netlist against the committed RTL (bench 16 of 16, gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7) | runs/25, 26, 29, 35 | |
| top mutants | open | 25 of 30 caught (83.3%, bar 85%) on the registered `wave_ready`, the same draw on R14's table and on the table status mend; 26 of 30 before | runs/26, 29, 35 | the draw moved with the RTL; survivors 14, 24, 25 and 31 are searched out of reach, 20 is reached only from rare power-up states (below) |
| top layout: LVS | closed | 7 of 7 items pass: no open, no short (metal and vias traced to the cells' pins; the kit has no LVS deck) | runs/35 | the wire repair took `record[401]`'s via stack out of `u_tile_13` (run 32: one short, VDD to `record[401]`) |
| top layout: DRC windows, grid, macros, outline, top signal layer | closed | pass in the top's sign-off run (616 of 3,080 DRC windows); die 303,846 um2 against 304,000 | runs/25, 30, 35 | grid built after the row cut (run 20); the ECO saves before its extraction and routes up to M7 (7a8a4a8) |
| top static drop | open (estimate) | VSS 2.14% against 2.0% at the register tree's root buffer between the tile rows; VDD 1.32% (run 25: VDD 1.30%, VSS 1.89%) | runs/32, 35 | each tile at its own run's 12.53 mW, 2 mW a SRAM from the typical-only view; the worst nodes lie on the top rows of the channel between the tile rows, under tap 59's root buffer and 16 of its delay buffers that the clock balancing placed in a cluster about 5 um long |
| top clocks: port-register skew and clock slew | closed | port-register skew 33.3 ps against 46.9 at SS; clock slew 54.2 ps against 60 at TT, at `u_dispatch/lane_triangle[35]` (run 25: 40.9 and 29.0 ps) | runs/25, 35 | register clock balanced on route-corrected arrivals (run 22); the ECO splits clock leaves whose registers stand over 30 um from their buffer |
| top setup | closed | func +2.6 ps at SS in sign-off (`wave_ready` into `link_ready`), +85.6 ps at TT, +123.2 ps at FF; shift +2,754.4 ps at SS | runs/30, 31, 32, 35 | the swap stage's faster data cells took the extracted −24.6 ps to +5.7 ps |
| top hold | closed | +1.3 ps at FF in sign-off, both modes (`u_dispatch/broadcast[280]` into `u_tile_9`), +9.4 ps at TT, +18.9 ps at SS | runs/32, 34, 35 | the swap stage took −15.3 ps to +1.3 ps: five lane and broadcast registers and two column buffers one flavour slower, six capture-clock buffers ahead of tiles 9, 11 and 15 faster, one launch-clock buffer slower (run 32: −14.5 ps) |
| top slew | closed | no pin over the 320 ps limit at SS, TT or FF in sign-off, worst `wire52806/A` 318.0 ps at SS; no capacitance miss | runs/32, 34, 35 | the slew repair's 14 buffers on the 14 nets with misses after the ECO (18 pins, run 35; run 32: 69 pins) |
| top routing | closed | sign-off's routing item passes (6 of 6); the detailed routes of the wire and slew repairs end with no marker, none above M7 | runs/35 | the wire repair (run 32: three markers of `record[401]`'s via stack inside `u_tile_13`) |
| `STATUS.TABLE_EMPTY` | closed | mended in the RTL (9226fe3): the top bench's `test=axi` reads `STATUS` across the table's last SRAM read in 64 cases and fails before the mend (10 of 318 reads show `TABLE_EMPTY` with a word in the table) and passes after it; the routed top carries the mend, and sign-off's equiv, rtl and gatesim items pass on it | runs/33, 34, 35 | the ECO adds the mend as three gates (5 of 6 equiv items without the patch, on `busy` and `status_table_empty`) |
| top views in `views/` | closed | abstract, Liberty at SS, TT and FF, SDC of both modes, from run 35's final database | runs/35 | written one corner and one mode a session; the shift SDC holds `scan_en` at the scan flops' SE pins; `check-views-top` passes |

Each open item stands with its figure and cause in `signoff/pending`. The run
records in `runs/` give the history of each figure.

## Targets and results

Figures of run 23 were taken at commit 31d72f6, those of run 24 at commit
cb64460 and those of run 25 at commit 410b98d, those of run 29 at dc8a576, those of run 30 at d420078, those of run 31 at 48de648 and
those of run 35 at 2859aae.

| target | specification | measured | run |
|---|---|---|---|
| full waves per 16 cycles, factors 16 and up, link ready | at least 15 in every 16 consecutive cycles | 15.94 over the stretch, at least 15 in every window, with a burst of 72 factor-16 patches into the idle block | runs/29, top bench `test=workload` |
| first wave behind patches of factor 16 and up, link ready | by the later of E + `TILE_LATENCY` + 7 and the cycle after the last wave ahead | every one of 86 | runs/29, top bench `test=workload` |
| full table refilled on every cycle, link ready | the plan's figures | 1,000 waves per 1,000 cycles from factor 4 up, 333 at factors 1 to 3 | runs/29, top bench `test=full` |
| the same after staging has filled, factor 17 | at least 15 | 15.47 | runs/35 (`runs/signoff.csv`), top bench `test=staging_conflict` |
| ready cycles carrying a wave while waves wait, `wave_ready` low one cycle in eight and at random | every one | 100.0% and 100.0% | runs/35 (`runs/signoff.csv`), top bench `test=backpressure` |
| first wave from an idle block | at most 27 cycles | 20 | runs/29, top bench `test=workload` |
| tile latency, fixed | at most 17 | 13 | tile bench, every run |
| tile sign-off | SIGNOFF PASS | PASS, both modes, slow and fast corners, views rebuilt equal | runs/10, repeated in runs/15, 16 and 29 |
| tile setup and hold WNS, extracted | 0 ps | +196.4 ps setup (slow), +6.7 ps hold (fast); shift mode +3,290.4 ps and +6.7 ps | runs/10, 29 |
| tile stage spread after route | at most 141 ps | 64.7 ps, s02 to s13 | runs/10, `make check-route-tile` |
| tile SLVT share | at most 32% | 0.4% | runs/10, `make check-route-tile` |
| tile register fanout after route | at most 24 sinks | 9 | runs/10, `make check-route-tile` |
| tile static IR drop | 1% | 0.33% (2.3 mV) | runs/10 |
| tile outline | 1:2.5 at 58% starting utilization | core 43.794 x 109.620 um (1:2.503), 57.9% | runs/10, `make check-floorplan-tile-final` |
| tile scan chains | every flop, shifted end to end | 4 chains of 814 | `make scan-tile` |
| top setup WNS, extracted | 0 ps | sign-off: func +2.6 ps at SS, +85.6 ps at TT, +123.2 ps at FF; shift +2,754.4 ps at SS; the final stage's extraction +5.7 ps (run 30 without the ECO, sign-off: −51.3 ps SS) | runs/30, 35 |
| top hold WNS, extracted | 0 ps | sign-off: +1.3 ps at FF, +9.4 ps at TT, +18.9 ps at SS, both modes; the final stage's extraction +1.3 ps (run 30 without the ECO, sign-off: −31.1 ps at FF) | runs/30, 35 |
| top port-register skew | at most 46.9 ps | 33.3 ps at SS (run 25: 40.9 ps) | runs/25, 35 |
| top clock slew | at most 60 ps at TT | 54.2 ps (run 25: 29.0 ps; run 24: 97.5 ps on 8 of 8,907 clock pins) | runs/25, 35 |
| top register groups | within 30 ps of their mean | missed on one tap: taps' means 656.5 to 707.4 ps against the registers' mean of 695.8 ps on the global-route guides, `clock_register_tap_37` (43 registers) 39.3 ps below it | runs/29 |
| top slew and capacitance | Liberty and SDC limits | sign-off: no slew or capacitance miss at SS, TT or FF, worst slew 318.0 ps against 320 at SS (run 32: 69 slew pins at SS) | runs/32, 35 |
| top static IR drop | 2.0% a rail | VDD 1.32%, VSS 2.14% (estimates; run 25: VDD 1.30%, VSS 1.89%) | runs/25, 35 |
| top power, sustained workload, TT | reported | 335.3 mW (estimate) in run 35's sign-off run, of which the top's clock tree 8.5 mW; run 25: 325.1 mW: tiles 200.5, SRAMs 94.4 (estimate), top cells 30.2 of which clock tree 6.7 | runs/25, 35, `make power-levels-top` |
| top's own cells | 28,000 planned, 42,000 in synthesis | 40,401 synthesized | runs/35 (`runs/signoff.csv`) |
| top outline | 1.6:1, 12 um channels, die at most 304,000 um2 | core 692.064 x 432.000 um (1.602:1), 298,972 um2; die 303,846 um2; channels of 11.340 to 11.934 um | runs/25 (sides and channels), 35 (areas, `runs/signoff.csv`), `make check-floorplan-top-final` |
| top register fanout, clones, SLVT after route | at most 24 sinks, clones chained, SLVT at most 32% | 24 sinks, 1,505 clones chained, SLVT 0.8% (506 of 65,164 cells) | runs/35, `make check-route-top` |
| top scan chains | every flop, shifted end to end | 8 chains through every tile segment, 11,498 top flops, SCAN PASS | runs/35, `make scan-top` |
| top routing | no violation | sign-off's routing item passes on run 35's final top, 2,230,087 um, none above M7; the sampled DRC windows pass | runs/35 |

Figures from the top bench rest on the behavioural SRAM model. Timing figures
that involve the SRAMs rest on their typical-only view and are estimates.

## Power

Sign-off's power item makes its own activity. It writes the final netlist from
the routed database, runs the top bench's workload run (`test=workload,seed=1`)
on it in Verilator, counts each net's transitions and time high, and sets them
on every pin before OpenSTA computes power with the extracted parasitics. It
reads no VCD or SAIF file, so the activity always carries the netlist's own
names, and the item fails unless 95% of the pins carry simulated activity.

The activity is counted over the sustained stretch of that run, from the first
to the last wave of the link measurement: a burst of 72 factor-16 patches
into the idle block, then factors 16 to 64, the link ready. The bench prints
the window's ends as `FIGURE sustained_from_ns` and `FIGURE sustained_to_ns`
(511.679 and 3782.485 ns, 3,488 cycles, since run 29; the power figures below
were taken over run 25's window, 511.679 to 3529.225 ns, without the burst),
and `[power]` in `signoff/tess_top.toml` names them. Reset, the idle probes, the drain and the closing register reads stay
out. Because the window is given by figure names, sign-off runs the workload
on the netlist twice, once to read them.

The item computes power at the typical corner (TT), which a whole run
records. For the slow corner, run the item alone:

    signoff run signoff/tess_top.toml --only power -D power_corner=SS -j 8 --out build/signoff/power_ss

The total splits into the following parts. `make power-levels-top` prints
them from a run's `report.json` and `power/instances.tsv` (set `POWER_RUN` to
the run's folder, `build/signoff/tess_top` by default) and checks that they add
up to `power_mw`.

| part | what sign-off counts | read from |
|---|---|---|
| total | every instance | figure `power_mw` |
| 16 tiles | each tile counts with `power_mw` of the tile's own whole run, because the tile's Liberty views hold no power tables | `make power-levels-top` |
| 18 SRAMs | the Liberty of `fakeram7_64x256` with the pins' activity, plus 2 mW a macro from `power.macro_mw` | `make power-levels-top` |
| top cells | the top's own cells | `power_mw` less `macro_power_mw` and `pad_power_mw` |
| clock tree | the top's cells whose outputs carry a clock (tree buffers and clock gates); the flops' clock pins count under `sequential_power_mw` | figure `clock_power_mw` |

Note the following limits of these figures:

- The SRAM part rests on the kit's typical-only view, so it, the total and
  the drop are estimates.
- The tiles' part is not measured on the top's workload. It is the tile's own
  bench at the tile run's corner, also when the top is run at SS.
- The SRAM model returns a fresh random word after every cycle without a
  read, and sign-off simulates that model. The `rd_out` nets therefore switch
  at half their bits a cycle, and so does the logic that they feed. A
  macro that keeps its last read word would not switch them on idle cycles.

Run 23's whole sign-off run gave the following at TT, and the power item
alone at SS on the same database, over the sustained window
(`make power-levels-top`):

| part | TT, mW | SS, mW |
|---|---|---|
| 16 tiles (12.53 mW each, their own run at TT) | 200.52 | 200.52 |
| 18 SRAMs (Liberty, plus 2 mW each; estimate) | 94.38 | 94.36 |
| top cells | 29.86 | 25.04 |
| of which the clock tree | 6.56 | 5.30 |
| total | 324.76 | 319.92 |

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
in Icarus, the reach searches for the top's mutants 14, 24, 25 and 31 with their bad inputs
(`make mutant-reach mutant-reach-bad`), the output queue's equivalence proof with its bad inputs
(`make queue-equiv queue-equiv-bad`), the tile's flow through global placement with its checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, and the floorplan and scan targets), and `signoff run --early` on the
placed tile and on the top. `.ci/run` installs what it needs and calls it.

`make` builds the levels stage by stage under `build/`, each stage saving a
database, and rebuilds a stage when the content of its inputs changes:

| target | result |
|---|---|
| `place-tile`, `place-top` | databases to placement, `report-*` their summary |
| `synth-top-rtl` | a synthesis of the committed top RTL, which sign-off's equivalence check reads (below) |
| `route-tile`, `route-top` | clock tree, global and detailed route, the top's ECO (`flow/tess_top/eco.tcl`), its wire and slew repairs (`eco_wire.tcl`, `eco_slew.tcl`) and flavour swaps (`eco_vt.tcl`), filler, final database, netlist, SPEF and SDC |
| `gds-tile`, `gds-top` | the GDS, merged by the platform's KLayout script |
| `gds-top ECO=0` | the top's detailed route taken to fill, final and GDS without its ECO, to read the route alone; the fill stage's stamp records the choice, so a build folder that switches rebuilds from the fill stage |
| `views-tile` | the tile's LEF abstract and a Liberty view per corner, each corner in a session of its own |
| `update-views` | copies those views into `views/`, which the top is built with and sign-off holds equal to them |
| `views-top` | the top's LEF abstract, a Liberty view per corner, netlist, SPEF and an SDC per mode, under `build/tess_top/views/` |
| `update-views-top` | copies the top's abstract, Liberty and SDC files into `views/`, only when written from the routed top with its SPEF |
| `views-top-sums` | sizes and SHA-256 sums of the top's GDS, SPEF and netlist, which stay out of the repository |
| `signoff-tile`, `signoff-top` | a whole `signoff run` of the level |
| `own-checks` | the project's own scripts on the final databases (below) |
| `signoff` | all of the above from a clean checkout |

The top's layout is synthesised from a copy of the RTL with
`flow/tess_top/table_status.patch` taken out, so that the table status mend
did not need a new placement and route. The ECO stage adds the mend as gates
(`flow/tess_top/eco_patch.tcl`), and `signoff/tess_top.toml` names the
synthesis of the committed RTL as the netlist that the final one is proved
equal to. A patch that no longer comes out of the RTL stops the build. The
layout's stamps also hash the top's SDC with `flow/tess_top/rst_n_comment.patch`
taken out, a change of comment lines alone, so that the comment's correction
left the routed top current; the build stops if such a patch changes any
other line.

The top's global-route stage closes the M6 strip along each tile's east edge
(`flow/tess_top/edge_strips.tcl`), which the tile abstract leaves open and
which leads nowhere, before its first route, so that no guide or wire of
either router ends in it. The wire repair (`flow/tess_top/eco_wire.tcl`)
reads the detailed router's markers from the ECO's database: with none it
passes the database on; otherwise each signal net that a marker names gets
new guides and a new route with every other wire in place, and what is left
is reported in `5_2_wire_markers.txt` for sign-off's routing and LVS items
to judge. It stops on a database without the router's markers.
`scripts/trials/eco_wire_gcd.sh` runs it on ORFS's gcd with the cases in
`tests/cases/eco_wire` (a clean route, a marker on one net, and a database
without the markers, which must stop it). Run 35's wire repair, written for
`record[401]`'s guides on that route alone, is kept as
`scripts/trials/eco_wire_run35.tcl`: make and CI do not call it, and it runs at
commit 2859aae, where make ran it as `flow/tess_top/eco_wire.tcl`.

The project's own scripts cover what `signoff` does not check. Each has a
target that feeds it a bad input and expects it to fail.

| script | target | bad input |
|---|---|---|
| scan shift through every chain (Verilator) | `scan-tile`, `scan-top` | `scan-tile-broken` |
| four-state run, no control output unknown after reset (Icarus) | `xcheck-tile`, `xcheck-top` | `xcheck-tile-broken`, `xcheck-top-broken` |
| register fanout, clones on chains, SLVT share, stage spread | `check-route-tile`, `check-route-top` | `check-route-bad` |
| outline, utilization, channels, pins (each wave lane in its 20 um slot about the centre, in lane order), signal wires up to the top signal layer, chains | `check-floorplan-tile-final`, `check-floorplan-top-final` | `check-floorplan-bad` |
| flat timing of both levels in OpenSTA, with the setup violators inside the tiles counted apart | `flat-timing` | `flat-timing-bad` |
| the top's power by level from a sign-off run | `power-levels-top` | `power-levels-case` |
| the top's abstract placed in an empty die, against its netlist's ports, VDD and VSS on M9, M1 to M7 blocked | `check-views-top` | `check-views-top-bad` |
| every legal triangle of a tile through the tile and a copy with one of the top's mutants 14, 24, 25 and 31 (Verilator) | `mutant-reach` | `mutant-reach-bad` |
| the output queue's ports against the queue before the `wave_ready` retiming, an unbounded proof at full width (Yosys and ABC) | `queue-equiv` | `queue-equiv-bad` |

Run so far: all of them on the tile (pass, repeated on the rebuilt tile in
runs 15 and 16) and every bad-input target (each fails as it should, in
earlier sessions; `check-floorplan-bad-keepout` in run 18,
`check-floorplan-bad-wire` in run 25, `check-floorplan-bad-lanes` in run 29).
The floorplan check holds each lane to its 20 um slot about the centre since
run 29. On run 35's final top, after the ECO, the wire and slew repairs and
the swap stage: `check-floorplan-top-final`, `check-route-top`,
`check-views-top` and `scan-top` pass. `flat-timing` fails in func mode at
SS (setup −67.9 ps, all 16 violators inside the tiles, none at the top) and
at FF in both modes (hold −10.3 ps into `u_tile_10`'s first stage), where
the top's own timing through the tile's Liberty view meets both, and passes
in shift mode at SS (`signoff/pending`, `flat-timing`). `xcheck-top-netlist`
was not run on it. `check-floorplan-top-final` fails on run 24's database,
whose ECO left signal wire on M8. `make views-top update-views-top` wrote
the top's views in `views/` from run 35's final database.
`mutant-reach` passes and `mutant-reach-bad` fails on each of its five
inputs, as it should (below). `queue-equiv` passes, and `queue-equiv-bad` and
`queue-equiv-no-rule` fail on each of their inputs, as they should (below).

### Surviving mutants

Sign-off's mutant draws leave survivors that the bars allow for, and
`signoff/pending` lists a draw that misses its bar. The tile's survivor 16
lives through the tile bench's `test=sweep`, which issues every triangle of
every factor from 1 to 64 and compares each record with the model (runs/16).

The top's draw changed with the output queue's registered `wave_ready`. On
that RTL, `signoff run signoff/tess_top.toml --only
lock,design,bench,mutants,coverage` catches 25 of 30 mutants over all modules
(83.3%, against a bar of 85%), with one proved equivalent and one set aside.
The earlier draw caught 26 of 30, and its caught mutant 25 was in the output
queue, where the change removed its site. The `tess_top:mutants` row of
`signoff/pending` carries the miss, so the item reads OPEN. The survivors
are 14, 20, 24, 25 and 31.
Survivors 14, 24, 25 and 31 sit inside single tiles and are each shown out of
reach by an exhaustive search of that tile's triangles. Survivor 20, a lost
column reset, survived the earlier draw as well and is taken up last.

The dispatcher gives tile *l* the triangles 16*i* + *l* of every patch
(`rtl/tess_dispatch.sv`), and each tile is a pipeline whose record depends
only on the triangle and table word that it took in. A mutant in one tile is
therefore out of reach when none of that tile's triangles, at any factor from
1 to 64, makes its record differ.

The top's mutant 14 inverts bit 6 of `outer_gap_next` in `u_tile_8` where
vertex 0 of an outer triangle picks it (`rtl/tess_vertex.sv`, line 62). That
pick is made only for the closing triangle of a strip, at position 2k − 3,
whose gap is 1. The gap is shifted left by the divisor's normalization and
cut to 7 bits, so bit 6 counts only when the ring has 64 segments. Only the
closing triangles of ring 0 at factor 64 can show the mutant (t = 125, 251
and 377, and side 1 does not use the gap), and tile 8 receives none of them.

The top's mutant 24 holds `prefix[53]` at 0 in `u_tile_14`'s ring search, in
the compare that finds the ring (`rtl/tess_ring_search.sv`, line 15) and not
where the ring start is selected. That bit is bit 1 of the fifth prefix sum
*S*, the start of ring 5 (30*n* − 150 from factor 10 up) or the patch total
where the patch has fewer rings. When bit 1 of *S* is set, the compare reads
*S* − 2, so triangles *S* − 2 and *S* − 1 are put in ring 5. The odd totals,
(3*n*² − 1)/2, leave 1 modulo 4 and have bit 1 clear, so *S* is even whenever
the mutant acts. Both triangles then leave 0 or 1 modulo 4, while tile 14
receives only triangles that leave 2.

The top's mutant 25 holds bit 1 of the digit estimate at 0 in the last
division step of coordinate 1 (vertex 0's v) in `u_tile_6`
(`rtl/tess_divider_step.sv`, line 25, in `g_divide_12[1]`, `g_step[1]`). Of
the estimates whose bit 1 it clears, only 1111 selects another digit, −1
instead of 0. The mutant is equivalent for every input of the divider, not
only for legal ones:

* An estimate of 1111 puts the remainder *w* between −32 and 30, because the
  low five bits of sum and carry add at most 62.
* With digit −1 the final remainder 2*w* + *d* (*d* from 64 to 127) is never
  negative, so the truncated quotient is 2*q* − 1, where 2*q* is the one that
  digit 0 gives. It is exact only when 2*w* = −*d*.
* With digit 0 and a negative 2*w*, the correction also takes 2*q* − 1, with
  the same exact flag.
* With digit 0 and 2*w* of 0 or more, the quotient is 2*q* and rounds to *q*.
  The mutant's 2*q* − 1 is then inexact and rounds up to *q* as well.

The top's mutant 31 inverts bit 0 of vertex 2's divisor in `u_tile_0` as it
leaves stage 12 (`s12_divisor[2]`, `rtl/tess_tile.sv`, line 638). Only the
exact test of coordinates 4 and 5 reads that register
(`rtl/tess_divider_correction.sv`, line 21), and the test decides the
rounding only when the truncated quotient ends in 01. The divisor is a segment
count with its leading one shifted to bit 6 and dropped
(`rtl/tess_normalize.sv`), so bit 0 is set only for an odd count of 65 or
more. Vertex 2 takes the inner ring's count, factor − 2 × ring − 2, or on an
inward triangle the ring's own count, factor − 2 × ring
(`rtl/tess_vertex.sv`), and the patch input clamps the factor at 64. The
inner count wraps below zero only on a one-segment ring, where every vertex
takes the ring's own count of 1. Bit 0 is therefore 0 for every legal
triangle, and the mutant compares the final remainder with −(*D* + 1)
instead of −*D*, where *D* is the divisor with its leading one:

* A remainder of −*D* marks an exact quotient, which the mutant reads as
  inexact. That changes the rounding only for a tie, where the coordinate is
  an odd multiple of 2<sup>−15</sup>. The coordinate is a gap divided by at
  most 64 segments, so it never is one.
* A remainder of −(*D* + 1) would be read as exact. The correction steps the
  quotient back by one unit, which is right only for final remainders from
  −*D* up, so that remainder would already make the original tile's quotient
  wrong.

Bit 5 inverted in the same place is reached on tile 0 (below), so the search
does see a change of the exact test.

The top's mutant 20 holds `column_reset_n[5]` at 1 (`rtl/tess_reset.sv`,
line 28), so tiles 10 and 11 (`rtl/tess_top.sv`, lines 361 and 373) never see
the core reset. Inside the tile the reset reaches only the rank
`s01_reset_n`, which clears the valid bits and, by running the record register
during reset, returns `out_record` to zero (`rtl/tess_tile.sv`, lines 41 to
58, 81 and 684 to 691). The top leaves every tile's `out_valid` open, so a
record reaches the ports only through the staging banks. These write all 16
records in the cycle that the staging's own delay line marks, 13 cycles after
the dispatcher's `issued` (`rtl/tess_staging.sv`, lines 34 to 53). At that
write, with or without the reset, a tile's record is the one for the triangle
that it took with the wave, or zero where the wave left the lane empty. The
mutant can therefore change a written record only where the reset clears a
valid triangle of a wave that the delay line still writes, and that does not
happen:

* The north, south and column ranks are copies of one register
  (`rtl/tess_reset.sv`, lines 24 to 29), and the tile's rank follows its
  column one cycle later. When the tile clears a valid bit during a wave's
  flight, the staging has already cleared that wave from its delay line, or
  never took it in.
* The one valid bit that the tile refuses while the staging takes the wave is
  the one at the end of the first cycle after the ranks rise. The
  dispatcher's `lane_valid` and `issued` are registers that hold their reset
  value through that cycle (`rtl/tess_dispatch.sv`, lines 75 to 83 and 104 to
  112), so no wave is issued in it.

Triangles that only the mutant keeps were taken in cycles whose waves the
staging never writes, and each of their records returns to zero a cycle after
it leaves the pipeline. Mutant 20 is still not equivalent. From a power-up
state in which tile 10 or 11 holds a non-zero record with its valid bits clear
and its rank high, nothing runs the record register, and the record would go
out in that lane of every wave that leaves the lane empty until the tile takes
its first triangle. Sign-off's mutant runs start each register at 1
(Verilator's `+verilator+rand+reset+1`), where the set valid bits rewrite the
record and return it to zero, and the argument above then holds as after any
core reset. From Verilator's default start at 0 the valid bits and the record
are clear already. No input writes the record without a valid bit, and the
bench may not reach inside the design.

The bench's `test=powerup` run starts from a random state instead. Its
plusargs add `+verilator+rand+reset+2 +verilator+seed+13`. Verilator reads its
options in order, so these replace the `+verilator+rand+reset+1` that
sign-off's mutant runs put ahead of them, and sign-off's bench build honours
them because it compiles with `--x-initial unique`. The run fails if a bench
variable left without an initial value starts at zero, which shows a start
from all zeros. After the core reset it checks `STATUS` and the counters, and
then it sends patches of 1, 6, 13 and 24 triangles from idle and back to back,
so that lanes 10 and 11 are empty in some waves and carry records in others.
Every wave is compared with the model, empty lanes included. The design's
bench already has the twelve runs that sign-off allows, so the run is an
`[[extra_bench]]` in `signoff/tess_top.toml`. Sign-off's mutant and coverage
checks run it, while its bench check does not, and a release does not count
it.

The run reaches the mutant only from rare starts. The tile's rank must be
high and its 13 valid bits clear at power-up, and the dispatcher must not
offer the tile a triangle before its own reset, because that triangle
rewrites the record and then clears it. `scripts/trials/powerup_sweep.sh`
builds the bench from the RTL and from a copy with the rank of column 5 held
at 1, and runs `test=powerup` once for each Verilator seed on both:

| design | Verilator seeds | runs that fail |
|---|---|---|
| RTL as it is | 1 to 100,000 | 0 |
| copy with mutant 20 | 1 to 100,000 | 4 (seeds 4732, 11901, 90089 and 97411) |

Each of the four fails on the first three waves, which carry patches of one or
six triangles and show a valid record in lane 10 or 11 where the model has
zero (seed 11901, lane 10: `index expected 0x0 got 0xe0580`). The fourth patch
fills the lane with 13 triangles, and the run is clean from there on. The
sweep of seeds 1 to 100,000 was made with an earlier form of the script; the
committed one was run on seeds 4700 to 4800, where it fails the mutant on
seed 4732 alone and passes the RTL on all 101.

`signoff run signoff/tess_top.toml --only lock,design,bench,mutants,coverage`
with the run in place draws the same 30 and 20 mutants and catches 25 of 30
(83.3%) and 20 of 20 in control logic. The survivors are again 14, 20, 24, 25
and 31, and bench and coverage pass (lines and branches 100%). Sign-off's
mutant build is a flattened netlist whose registers have other names than in
the RTL, so the same seed gives them other values, and seed 13 does not reach
mutant 20 there. A seed picked to reach it would hold only for that one
netlist, so none was picked, and survivor 20 stays open.

`make mutant-reach` runs `scripts/mutant_reach.py` once for each mutant. It
builds the tile's RTL beside a copy with the mutant (`tb/mutant_reach_tb.sv`,
Verilator). Only the modules that the mutant edits are copied, and the
mutation acts only in the instance that sign-off names. The search issues
every triangle of the mutant's tile for every factor from 1 to 64, and
compares both tiles' outputs in every cycle and the original's records with
the model's. `make mutant-reach-bad` runs it on inputs that reach a mutant
and expects each run to end on `SEARCH FAIL: mutant ... is reached`:

| search | triangles | cycles that differ | result |
|---|---|---|---|
| mutant 14, tile 8 (`make mutant-reach`) | 8,376 | 0 | SEARCH PASS |
| mutant 14, every lane (`--lane 16`) | 134,144 | 2 (factor 64, t = 377 on lane 9 and t = 125 on lane 13) | SEARCH FAIL |
| mutant 14, lane 9 (`make mutant-reach-bad`) | 8,368 | 1 | SEARCH FAIL, as it should |
| bit 6 inverted where vertex 1 picks it, tile 8 (`make mutant-reach-bad`) | 8,376 | 16 (factor 64, ring 0, sides 0 and 2) | SEARCH FAIL, as it should |
| mutant 24, tile 14 (`make mutant-reach`) | 8,360 | 0 | SEARCH PASS |
| mutant 24, every lane (`--lane 16`) | 134,144 | 60 (*S* − 2 and *S* − 1 at factors 2, 6 and every even factor from 10 to 64, lanes 0, 1, 4, 5, 8, 9, 12 and 13) | SEARCH FAIL |
| mutant 24, lane 13 (`make mutant-reach-bad`) | 8,360 | 7 | SEARCH FAIL, as it should |
| mutant 25, tile 6 (`make mutant-reach`) | 8,384 | 0 | SEARCH PASS |
| mutant 25, every lane (`--lane 16`) | 134,144 | 0 | SEARCH PASS |
| mutant 25's bit held at 1 instead, tile 6 (`make mutant-reach-bad`) | 8,384 | 2,025 (vertex 0's v only) | SEARCH FAIL, as it should |
| mutant 31, tile 0 (`make mutant-reach`) | 8,416 | 0 | SEARCH PASS |
| mutant 31, every lane (`--lane 16`) | 134,144 | 0 | SEARCH PASS |
| bit 5 of the same divisor inverted, tile 0 (`make mutant-reach-bad`) | 8,416 | 50 (vertex 2's u and v in the 20 printed, the first at factor 26, t = 96) | SEARCH FAIL, as it should |

`make mutant-reach mutant-reach-bad` took 67 s for its nine searches at
`MUTANT_REACH_JOBS=3`, about 7.5 s each, nearly all of it the Verilator build.
The two searches for mutant 31 add about 15 s to CI.
The search takes one patch base a factor, because the base reaches only the
index adder and the tile does not read the patch ID. Its table words come from
the bench's package (`tb/tess_model_pkg.sv`) rather than from `tess_setup`,
and the lane order is read from the dispatcher's RTL, not simulated in the top.

### Output queue equivalence

The output queue registers `wave_ready` at its pin (R3). Its head pointer and
valid bits hold the state from before the last edge's transfer, a second
one-hot pointer (`taken_head`) holds the entry to show if that offer was
taken, and the registered `link_ready` chooses between the two at the ports.
`make queue-equiv` proves that the ports of this queue
(`rtl/tess_output_queue.sv`) equal those of the queue before the retiming
(`tests/cases/tess_output_queue_direct.sv`) in every cycle after the first
clock edge with `reset_n` low. The proof covers every sequence of `load`,
`load_bank`, `bank_a_data`, `bank_b_data` and `wave_ready` in which `load`
stays low while `held` is 3, as `tess_staging` keeps it, with `scan_en` at 0
and all 2,048 data bits.

`scripts/queue_equiv.tcl` reads both queues into the miter
`tb/queue_equiv_miter.sv` with Yosys, and the entry gates with the project's
cell model (`tb/models/asap7_clock_gate.v`). `clk2fflogic` then steps every
register and every gate latch on one global clock, with the clock as a free
input, so an entry loads only on an edge of its own gated clock. Every
register starts at zero. Loads before the first reset can give the entries and
the tail pointer any contents that both queues share, so the zero start loses
no case. The miter's output `fails` is raised when a port differs after reset,
or when the registers leave their relation: equal tail pointers, entries and
gate latches in both queues, the direct queue's valid entries running from its
head pointer to its tail pointer, and the retimed head pointer and valid bits
lagging the direct ones by the last edge's transfer. ABC's `dprove` must prove
`fails` low in every cycle (`Networks are equivalent`), and an undecided proof
fails the check. When the proof fails, the counterexample is replayed in Yosys
and printed a cycle a row. The ports are proved on their own when that
counterexample ends before they differ, and the check ends on the cycle of the
first port difference.

`make queue-equiv-bad` runs the check on three mutants of the queue, which
`sed` writes from `tests/cases/queue_mutant_*.sed` into
`build/queue_equiv/bad/`, and expects each run to end on a port difference.
The gate mutant changes only the enable of entry 0's clock gate, so the check
finds it only because the entries are gated in the model. `make
queue-equiv-no-rule` runs the check with `load` free of the held rule and
expects a port difference as well.

| run | result | time |
|---|---|---|
| `make queue-equiv` | QUEUE EQUIV PASS: induction closes at K = 1 on 14,422 latches (8,243 after latch correspondence) | 24 to 26 s |
| `scripts/queue_equiv.tcl` with `QUEUE_ENGINE=sat` (`sat -tempinduct`, MiniSat) | QUEUE EQUIV PASS: base case and induction step at length 1 | 594 and 692 s in two runs |
| mutant `stalled`, `wave_stalled` raised on a taken offer (`make queue-equiv-bad`) | QUEUE EQUIV FAIL: `wave_stalled` 0 and 1 in cycle 5 of the trace, as it should | 41 to 47 s for the three at once |
| mutant `taken`, `taken_head` not rotated | QUEUE EQUIV FAIL: `head_valid` 0 and 1 in cycle 5, as it should | |
| mutant `gate`, entry 0's gate enabled without a load | QUEUE EQUIV FAIL: `head_data` differs in cycle 2, as it should | |
| the queue without the held rule (`make queue-equiv-no-rule`) | QUEUE EQUIV FAIL: `held` 3 and 2 in cycle 20, as it should | 98 s |

The held rule is needed. When `load` is asserted while `held` is 3 and the
head wave is taken in the same cycle, the direct queue reloads the entry that
empties and keeps three waves. The retimed queue clears that entry's valid bit
one cycle later and keeps two, so the loaded wave is lost. The trace of
`queue-equiv-no-rule` ends this way: `held` is 3 in both queues in cycle 19,
with `load` and `wave_ready` high, and 3 and 2 in cycle 20. `tess_staging`
drops such a read (`read_dropped`), so the difference cannot arise in the top.

You can run the same proof in Yosys's own `sat -tempinduct` instead of ABC by
setting `QUEUE_ENGINE=sat`, which takes 10 to 12 minutes. `make ci` runs
`queue-equiv` and `queue-equiv-bad`, about 70 s together, and leaves out
`queue-equiv-no-rule` and the `sat` engine for their run times.
Scan mode (`scan_en` high) is not compared. The check reads RTL, not the
synthesized netlist, and the gates follow the project's model from the
Liberty statetable rather than the kit's own model. The relation names
internal registers of both queues, so a renamed register stops the check at
elaboration, where it fails. The traces of the bad inputs come from ABC's
random simulation and are not the shortest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM's simulation model |
| `tb/` | the tile and top testbenches, the harness of the mutant reach search, the output queue's equivalence miter and the bench's model package |
| `model/` | the reference model in exact arithmetic and the vector generator |
| `tests/cases/` | vectors generated by `model/make_vectors.py`, the bad inputs of the own checks, and the output queue before the `wave_ready` retiming, which `make queue-equiv` compares with |
| `constraints/` | SDC per level and mode |
| `flow/`, `scripts/`, `Makefile` | synthesis settings, own flow stages and checks; `scripts/trials/` holds trial scripts that make does not call |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `views/` | hand-off views: the tile's LEF and Liberty per corner (`make views-tile update-views`), and the top's abstract, Liberty per corner and SDC per mode once written from the routed top (`make views-top update-views-top`) |
| `mk/` | make rules of the project's own scripts |
| `doc/` | specification, interface, integration notes (`doc/integration.rst`) and design review |
| `runs/` | the table of runs and a record of each run that decided something |
