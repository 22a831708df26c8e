Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner. Up to run 09 and for run 12 they are placed figures with ideal clocks,
hold at the slow corner. Run 10 gives the extracted figures of its sign-off
run (hold at the fast corner), and run 11 the hold after the tree in the flow
mode. Overflow is global routing's total. Run 13: [1] the worst path into a
tile's table pin, placed, ideal clocks; [2] a trial global route of the placed
top, before the tree. Run 14: the functional mode after the tree with
placement parasitics, hold the worse of the two corners; [3] the flow's global route with M8 named as
the top layer (3,697 with two congestion iterations). Run 15: the unrepaired
routed top, final stage's extraction (not whole, see the record), hold at the
fast corner; DRC is detailed routing's count. Runs 16 and 17: the rebuilt top's global route, flow mode
with global-route parasitics, hold the worse of the two corners; [4] after ten congestion iterations, left to the
detailed router. Run 18: the routed top, final stage's extraction in func
mode, hold at the fast corner; overflow after 34 congestion iterations; DRC is
detailed routing's count (the whole sign-off run did not finish, see the
record).
Run 19: run 18's routing with the top's rails redrawn and decap fill, final
stage's extraction in func mode, hold at the fast corner; DRC is the whole
sign-off run's drc item (616 of 3,080 windows, passed).
Run 20: the rebuilt top, func mode with two-iteration global-route parasitics,
hold the worse of the two corners; [5] the full global route was stopped after
47 iterations, and a trial capped at ten left 442.
Run 21: func setup after the global-route stage's setup repair, and the
flow-mode hold left by its hold repair, which added no buffer; global-route
parasitics of the stage's own converged route.
Run 22: func setup and func hold read from the global-route database's own
guides (``scripts/trials/measure_guides.tcl``); run 21's database read the
same way gives −310.8 ps and −43.8 ns.
Run 23: run 22's database routed, whole sign-off run in func mode at the slow
corner, hold the worst over the three corners (SS); overflow is run 22's; DRC
is the sign-off drc item (616 of 3,080 windows, passed).
Run 24: the ECO stage on run 23's routed database, whole sign-off run in func
mode at the slow corner, hold the worst over the three corners (FF; SS meets);
[6] the sign-off drc item failed on the same windows with 42,373 markers,
from the ECO's lost router patches (see the record).
Run 25: the ECO stage again on run 23's routed database, with its faults
fixed and the clock leaves split, whole sign-off run as for run 24 (hold at
FF; SS meets); the sign-off drc item passes on the same windows, and the
routing item finds one router marker, an M6 spacing to a tile's obstruction.
Run 26: the top with a registered ``wave_ready`` and a 320 um link, placed (trial F),
func mode with ideal clocks and ``link_ready`` 165 ps early as a latency, hold
at the fast corner; the link's own paths and their sign-off estimates are in
the record.
Run 27: trial r12 (the select in one ``AOI22``, a copy of each clock gate at
each tap, a soft blockage over the channel between the tile rows) after the
global-route stage, func mode read from its guides, hold in func mode; [7]
converged after 10 congestion iterations (trials r10 and r11
had not after 52 and 44, and were stopped).
Run 28: trial r13 (each ``wave_data`` cone spread below the staging SRAMs)
after the global-route stage, read as for run 27, hold at both corners;
converged after 10 congestion iterations; [8] trial r12's detailed route,
stopped after its sixth iteration with 13,404 violations; r13's own detailed
route ended with 5 markers and its extraction read −19.3 ps and −2.3 ps
before the ECO.
Run 29: the tile's whole sign-off run on the rebuild from synthesis (func
setup at SS, hold at FF); the top's rebuild at dc8a576 reads −25.9 ps and
+6.9 ps on its global-route guides, and its detailed route was stopped after
three iterations (10,836 violations), see the record.
Run 30: run 29's top routed (52 iterations, 6 M6 markers at tiles 12 and 13)
and taken to the final stage without its ECO (``make gds-top ECO=0``), whole
sign-off run in both modes (func setup at SS, hold the worst over the three
corners, FF); DRC is the sign-off drc item (616 of 3,080 windows, passed);
the ECO that followed was killed for memory during its reroute.
Run 31: run 30's route through the ECO's full reroute (58 iterations, 3
markers) and the flavour-swap stage; WNS, TNS and hold are the swap stage's
own extraction in func mode (hold at FF); DRC is the reroute's marker count;
see the record for the sign-off runs.
Run 32: run 31's final database, whole sign-off run (SIGNOFF OPEN); WNS is
func setup at SS, hold the worst over the three corners (FF); DRC is the
sign-off routing item's marker count.
Run 33: the top bench alone, on the RTL of 9226fe3, with no layout.
Run 34: the ECO with the table status patch, its second run (without the
25 ps at the tiles' inputs that stopped the first reroute at 4,946 markers);
WNS, TNS and hold are the stage's extraction after its reroute in func mode
(hold at FF), and DRC is the reroute's marker count.
Run 35: run 34's ECO database after the wire repair, the slew repair and the
swap stage, whole sign-off run (SIGNOFF OPEN: mutants and the drop); WNS is
func setup at SS, hold the worst over the three corners (FF); DRC is the
sign-off routing item's marker count.
Run 36: both levels from an empty build folder with the flow of 5809409
(the tiles' M6 edge strips closed before the top's global route); the tile's
sign-off run gives SIGNOFF PASS with run 29's figures and views; the top's
WNS, TNS and hold are func mode on its global-route guides (hold at FF), and
its detailed route was still running when the session's work landed.
Run 37: both levels from an empty build folder again, flow of c835172; the
tile as in run 36; the top's WNS, TNS and hold are func mode on its
global-route guides (hold at FF), and DRC is its detailed route's marker
count; its ECO was rerouting when the session's work landed.
Run 38: ``make -j2 -k signoff`` from an empty build folder at b4389d4; the
tile's sign-off run gives SIGNOFF PASS with run 29's figures; the top's WNS,
TNS and hold are func mode on the ECO's own extraction (SS; hold the worse
corner), DRC is the ECO's reroute's marker count; the slew stage was running
when the session's work landed.
Run 39: ``make -j2 -k signoff`` from an empty build folder at a364ca2 (run
38's flow) on another machine; the tile's sign-off run gives SIGNOFF PASS with
run 29's figures; the top's WNS, TNS and hold are func mode on its
global-route guides (hold at FF), and DRC is its detailed route's marker
count; the ECO's full reroute was running when the session's work landed.

====  =========  ==============  ==========  =============  ========  =========  =====  ==============  ===========================
run   level      stage reached   WNS (ps)    TNS (ps)       hold      overflow   DRC    area (um2)      record
====  =========  ==============  ==========  =============  ========  =========  =====  ==============  ===========================
01    both       synthesis       —           —              —         —          —      2,770.8 tile    ``01-sizing.rst``
02    tile       placement       +1.1        0              +31.6     —          —      3,013.1 cells   ``02-tile-l12-place.rst``
03    tile       placement       +150.4      0              +32.1     —          —      3,083.5 cells   ``03-tile-l13-place.rst``
04    top        placement       −650.8      −1,393,703     +11.0     —          —      7,270.0 cells   ``04-top-first-place.rst``
05    top        placement       −344.8      −445,803       +11.1     —          —      6,706.6 cells   ``05-top-clone-place.rst``
06    tile       placement       +202.7      0              +31.4     —          —      3,079.3 cells   ``06-tile-balanced-place.rst``
07    top        placement       −326.5      −453,982       +11.1     —          —      6,634.4 cells   ``07-top-pull-place.rst``
08    top        placement       −280.5      −424,675       +11.1     —          —      6,684.7 cells   ``08-top-columns-place.rst``
09    top        placement       −230.6      −28,538        +11.1     —          —      6,741.6 cells   ``09-top-bank-clone-place.rst``
10    tile       sign-off        +196.4      0              +6.7      0          0      3,233.8 cells   ``10-tile-route.rst``
11    top        clock tree      —           —              −127.6    —          —      —               ``11-top-clock-tree.rst``
12    top        global route    −197.8      −26,687        +11.1     130,352    —      6,705.3 cells   ``12-top-global-route.rst``
13    top        global route    +347.3 [1]  —              —         0 [2]      —      —               ``13-top-column-distribution.rst``
14    top        global route    −356.6      −114,015       −22.8     0 [3]      —      —               ``14-top-tree-global-route.rst``
15    top        route           −504.0      −117,471       −228.0    0          0      —               ``15-top-route.rst``
16    top        global route    −557.8      −1,624,489     −141.2    2,718 [4]  —      —               ``16-top-rebuild.rst``
17    top        global route    −763.4      −2,155,826     −50.3     728 [4]    —      —               ``17-top-frame.rst``
18    top        route           −557.0      −144,930       −129.9    0          0      —               ``18-top-route.rst``
19    top        sign-off        −540.1      −143,888       −129.9    0          0      7,958.5 cells   ``19-top-signoff.rst``
20    top        global route    −380.4      −97,635        −93.0     442 [5]    —      —               ``20-top-rebuild.rst``
21    top        global route    −183.1      −36,226        −45.7     0          —      —               ``21-top-trunk-route.rst``
22    top        global route    −280.5      −53,457        −64.3     0          —      —               ``22-top-route-offsets.rst``
23    top        sign-off        −249.5      −62,290        −32.2     0          0      8,087.7 cells   ``23-top-route.rst``
24    top        sign-off        −246.0      −58,500        −27.2     0          [6]    8,114.2 cells   ``24-top-eco.rst``
25    top        sign-off        −262.5      −59,830        −27.1     0          0      8,121.1 cells   ``25-top-eco-rerun.rst``
26    top        placement       −206.5      −3,870         −147.4    —          —      8,323.5 cells   ``26-top-link-place.rst``
27    top        global route    −58.4       −1,249         +2.4      0 [7]      —      —               ``27-top-link-tree.rst``
28    top        global route    +1.5        0              −0.7      0          [8]    —               ``28-top-queue-spread.rst``
29    both       tile sign-off   +196.4      0              +6.7      —          0      —               ``29-table-read-rebuild.rst``
30    top        sign-off, no    −51.3       −662           −31.1     0          0      10,604 cells    ``30-top-route-read.rst``
                 ECO
31    top        ECO, swaps,     +5.1        0              −14.5     0          3      —               ``31-top-eco-vt.rst``
                 final
32    top        sign-off        +2.6        0              −14.5     —          3      —               ``32-top-signoff.rst``
33    top        bench           —           —              —         —          —      —               ``33-top-bench-status-sweep.rst``
34    top        ECO, patch      −25.2       −47.6          −15.3     0          3      —               ``34-top-status-eco.rst``
35    top        sign-off        +2.6        0              +1.3      —          0      10,755 cells    ``35-top-wire-slew-vt.rst``
36    both       tile sign-off;  −22.1       −59.6          −9.9      0          —      —               ``36-clean-rebuild.rst``
                 top global
                 route
37    both       tile sign-off;  −19.3       −19.3          −10.1     0          0      —               ``37-clean-route.rst``
                 top detailed
                 route
38    both       tile sign-off;  −18.5       −48.3          −0.6      0          0      —               ``38-clean-eco.rst``
                 top ECO, wire
                 repair
39    both       tile sign-off;  −19.3       −28.0          −3.1      0          4      —               ``39-clean-route-markers.rst``
                 top detailed
                 route
====  =========  ==============  ==========  =============  ========  =========  =====  ==============  ===========================
