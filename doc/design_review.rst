Design review
=============

The plan was reviewed against the requirements before design work began, and
again for later changes to the architecture. Each finding below was shown by
a concrete failing case. The table keeps the case, its severity, the fix that
the specification adopted and the test or run that covers it. Bench runs are
named by their plusargs (``tess_top_tb`` and ``tess_tile_tb``), and each
passes in the bench item of its level's whole sign-off run (runs/16 for the
tile, runs/19 for the top). Runs of the flow are recorded in ``runs/``. A row
is closed when its test or run passed. An open row names its key in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A record without the factor cannot be placed. At ring 1, the mid-side
       vertex of *n* = 16 (*k* = 14, *a* = 7) and of *n* = 18 (*k* = 16,
       *a* = 8) have equal coordinates but lie at P = 0.4792 and 0.4815.
     - serious
     - The record carries *n* in 7 bits. The output index is 21 bits and the
       ring index 5 bits.
     - Closed. ``model/tess_model.py --check`` (``make ci-model``) decodes
       every record of every factor 1 to 64 to P, checks the tiling and
       places the two vertices of the case apart. Both benches compare every
       record bit, *n* included.
   * - R2
     - Staging pairs under their 67 um tile columns leave 0.5 um for two
       macros' 521 pins each.
     - serious
     - One staging row across the die, about 10 um of pin channel at each
       macro's pin edge, nets leaving on M5 to M7 over the macros. The
       staging row sets the die width.
     - Closed. The routed top of runs/18 has no global-route overflow after
       34 iterations and no detailed-route violation, and its picture shows
       the staging row. ``make check-floorplan-top-final`` passes on it, and
       again on the final database of runs/19. The 36 shorts of
       ``tess_top:routing`` (runs/19) lie between the power rails and the
       SRAMs' obstructions, not in the pin channels, and stay open under
       ``top-rails``.
   * - R3
     - ``wave_ready`` cannot reach the queue's clock-gate enables: about
       184 ps remain against 200 to 240 ps of wire and fan-out.
     - serious
     - Three-entry output queue, loaded under a registered tail pointer and
       read through 3:1 multiplexers under registered head pointers.
       ``wave_ready`` is registered beside its pin, and the register chooses
       the head in each bit's last gates.
     - Closed by the whole sign-off run of runs/35: ``wave_ready`` into
       ``link_ready`` meets setup by 2.6 ps at SS, ``link_ready`` into the
       queue by 49.5 ps, and the link's outputs by 26.0 ps. The placed top's
       figures stay under ``top-placed-wns``. The ``wave_ready`` paths
       to the head pointer's copies miss by 197.8 ps at placement, at the
       slow corner (runs/12). The routed top's sign-off run does not report
       these paths apart from the rest of ``tess_top:slack`` (runs/19). The
       R9 change reads only the queue's registered valid bits, so
       ``wave_ready`` still reaches the same head pointer and valid bits.
       With the global-route stage's guides they miss by 280.5 ps
       (runs/22). The fix's figure of about 255 ps does not hold on the
       built top (runs/22). The port's input delay
       counts from the reference register at the registers' mean arrival,
       about 857 ps, and the 5% derates act on both clock paths with no
       common path credited, so about 85 ps go to derate: at a copy clocked
       at the mean, 191 ps remain for the data. The copies stand under the
       multiplexer bits that they select, across the whole 692 um link, so
       the farthest lies 345 um from the pin, not 262 um. A repeated
       ``BUFx12f`` trunk covers about 0.55 ps a micron at the slow corner,
       so the wire alone takes about 190 ps, and the port buffer, the
       next-state logic and the last fan-out add about 135 ps. The copies
       could be clocked at most 46.9 ps late, the port-register skew
       limit, and the same copies launch the link's outputs, which miss by
       15.2 ps already. Moving the copies' clock only trades slack between
       their input and output paths, which together are about 147 ps short.
       The plan therefore closes only with a change to the link's floorplan
       or to the queue's next-state logic, which this row keeps open. The
       routed top reads −249.5 ps on these paths in its sign-off run
       (runs/23), and −262.5 ps after the ECO's full reroute (runs/25). The
       same port misses hold at FF by up to 27.2 ps into the queue's valid
       bits, whose setup misses by 13.4 ps, so hold buffers there would only
       move the miss (runs/24; 27.1 ps on three endpoints in runs/25).
       Commits 7c9b215, 4f2f524 and defca0e register ``wave_ready``
       (``link_ready``) and apply the transfer one cycle on, with the port
       unchanged (``make queue-equiv``, an unbounded proof against the queue
       before the change, and ``tess_top_tb`` with the same figures). The
       wire across the link then lies after ``link_ready``, which is clocked
       165 ps early on a designed tree, over a link narrowed to 320 um.
       Placed with ideal clocks, ``link_ready`` reaches the far bit with
       28.2 ps to spare, the copies with 28.0 ps, and the input has 66.8 ps
       (runs/26, trial F). With trial C's placement the tree stage read
       −112.3 ps on the link, 72 ps of it two hold buffers in front of the
       tree, which is now kept from repair. Trial F's own tree stage
       routed its unbalanced tree for about an hour and measured tile
       pin offsets of 382 to 564 ps, against −19 to 29 ps on trial C, so it
       was stopped. That route had detoured the frame's row trunk around a
       few congested gcells in the row channel (674.9 um of guides for a
       231.6 um net), and the measurement now stops after 30 iterations. With
       each bit's select merged into one ``AOI22``, a copy of each clock gate
       at each tap and the channel between the tile rows kept free of
       placed cells, the tree stage reads +36.1 ps from ``link_ready`` to
       the link, +12.7 ps from the copies and −13.2 ps on the input, with
       propagated clocks, the derates and placement parasitics (runs/27,
       trial r12), so ``link_ready`` wants about 140 ps of offset instead of
       165. Trial r12's placement had packed the queue at the link's edge;
       with each bit's cone spread below the staging SRAMs (runs/28, trial
       r13) the tree stage reads +52.0, +79.9 and +32.2 ps at the 165 ps
       offset, the global-route stage's guides read ``wave_data`` +26.8 ps
       and ``wave_ready`` +26.6 ps, and the routed database's extraction
       ``link_ready``'s input +41.9 ps and output +37.4 ps, so the ECO
       added no clock delay.
   * - R4
     - With a balanced tree the tile's record registers launch with the
       staging SRAM clock, and 2,048 staging pins and 512 table write pins
       miss the macro's 50 ps hold at the fast corner.
     - serious
     - The SRAM clocks are tapped about 50 ps ahead of their drivers. The
       tile's ``out_record`` has a minimum output delay, so that any further
       hold fix sits inside the tile.
     - Closed in sign-off, open in flat timing (``flat-timing``). The whole
       sign-off run of runs/35 meets hold at FF by 1.3 ps, the SRAMs' pins
       by 10.7 ps (an estimate on their typical-only view); timed flat, the
       paths into ``u_tile_10``'s first stage miss by 10.3 ps. The tile's
       SDC has the minimum output delay, and the tile meets it (runs/10). In
       the routed
       top the frame's SRAM clocks arrive 60 to 101 ps ahead of the
       registers' mean of 639.1 ps, against the 50 ps aimed at (runs/18).
       The top misses hold at the fast corner by up to 129.9 ps on 400
       endpoints (runs/19), and the run does not report the SRAM pins apart
       from them.
   * - R5
     - A registered ``patch_ready`` is still high at the edge at which
       ``rst_n`` is first sampled low, so a patch is handed over and then
       lost. ``wave_valid`` and the AXI outputs behave alike.
     - serious
     - Each handshake output is gated by its domain's reset pin after its
       port register, and the resets have input budgets that fit these paths.
     - Closed. The ``tess_top_tb`` runs ``test=reset_core``,
       ``test=reset_axi`` and ``test=reset_both`` pass (runs/19). The
       ``rst_n`` pin sits beside ``wave_valid`` at the south edge, because
       from the north centre the gate missed by 230.6 ps at placement
       (runs/09), and its paths meet at placement (runs/12). Their routed
       slack is part of the open ``tess_top:slack``.
   * - R6
     - Counters on ``axi_clk`` lose core events: at factor 64, 16 waves leave
       in 8 ``axi_clk`` cycles, and one-cycle events on the other phase are
       never seen.
     - serious
     - Counters and sticky bits are kept on ``clk`` and read as levels over
       the synchronous path.
     - Closed. ``tess_top_tb`` run ``test=counters``, with one-cycle events
       on both phases of ``axi_clk``, passes (runs/19).
   * - R7
     - The latency table counted one tile rank more than the stage names
       ``s01_`` to ``s17_``.
     - serious
     - ``TILE_LATENCY`` counts the ranks from ``s01_`` to the record register
       inclusive, and the staging write delay derives from it.
     - Closed. ``tess_tile_tb`` checks in every run that each record follows
       its triangle by ``TILE_LATENCY`` cycles (13, runs/16).
       ``tess_top_tb`` prints ``first_wave_cycles`` (20, runs/19).
   * - R8
     - The 27-cycle first-wave bound cannot hold for a patch queued behind
       others: a factor-16 patch behind a factor-64 patch waits about
       400 cycles.
     - minor
     - The bound applies to a patch accepted into an idle block.
     - Closed. ``tess_top_tb`` run ``test=workload`` measures it from idle
       for factors 1, 16 and 64, at most 20 cycles against 27 (runs/19).
   * - R9
     - With a two-entry queue each cycle of back-pressure cost the link a
       second cycle.
     - minor
     - The three-entry queue of R3, with every staging read issued while its
       bank is free. Data that meets a full queue is dropped and its wave is
       read again two cycles later (see the trace below).
     - Closed. ``tess_top_tb`` run ``test=backpressure`` requires every cycle with
       ``wave_ready`` high to carry a wave while waves wait in staging, with
       ``wave_ready`` low one cycle in eight and then at random half the
       time. Before the change 88.4% and 97.6% of those cycles carried a
       wave (75 and 14 cycles without one), after it 100.0% and 100.0%
       (sign-off function run at commit a831d61).
   * - R10
     - The table bypass could overwrite a patch in flight, or reorder two
       patches while the last FIFO word is read.
     - minor
     - A word bypasses only when the FIFO is empty, no FIFO read is in flight
       and the dispatcher loads a word at that edge.
     - Closed. ``tess_top_tb`` run ``test=back_to_back`` passes (runs/19).
   * - R11
     - The top's estimate of 14,000 cells is below what its units need.
     - minor
     - The plan carries about 20,000 cells for the top, and ``TILES`` is set
       from the measured counts.
     - Closed. The first synthesis counted 36,802 top cells by unit
       (runs/01), and ``TILES`` stayed at 16. The top's own cells then fell to
       27,943 (runs/05) under the 28,000 of its limits, and to 27,903 in the
       sign-off run, whose size item passes (runs/19).
   * - R12
     - After staging has once filled, a bank conflict recurs. With
       ``TILE_LATENCY`` = 16 a credit returned by the read at edge *e* is used
       by a wave written at *e* + 18 into the bank then due to be read, so the
       read waits, the next write slot is empty, the bank phase flips and the
       conflict comes back every 19 cycles. At factor 17 the link carries
       16 × 27/28 × 18/19 = 14.6 full waves in 16 cycles.
     - serious
     - The dispatcher issues wave *w* only at an edge whose parity equals
       *w* mod 2, so each bank's writes keep a fixed phase. First-wave latency
       grows by at most one cycle.
     - Closed. ``tess_top_tb`` run ``test=staging_conflict`` stalls the link
       until staging is full, then measures 15.47 full waves per 16 cycles at
       factor 17 and 16 at factor 16 (runs/19).
   * - R13
     - Synthesis merged the eight column reset registers and the north and
       south ones into one flop, which drove all sixteen tiles' ``rst_n``
       through ten buffers. The routed top's worst setup path ran from it to
       ``u_tile_14/rst_n`` (-540.1 ps at the slow corner, runs/19).
     - serious
     - Each copy in ``tess_reset`` carries ``keep``, so that synthesis keeps
       one flop per column and region, and placement puts each beside its
       column.
     - Closed. ``tess_top_tb`` runs ``test=reset_core`` and
       ``test=reset_both`` and the four-state run cover the copies on RTL,
       and the whole sign-off run of the rebuilt top (runs/35) meets setup
       and hold at every corner in both modes.
   * - R14
     - While patches enter on consecutive cycles the table is written at
       every edge, and the read that refills the next-word register waited
       for a cycle without a write. Factor-16 patches offered on every cycle
       into the idle block left the link without a wave at edges 103 to 122
       with 64 patches waiting. With the table full and refilled whenever it
       had room, the link carried 286 waves in 1,000 cycles for one-wave
       patches, 500 at factor 4 and 857 at factor 5.
     - serious
     - The read has the port as the next-word register empties. A word that
       arrives in its cycle waits in one of three write wait registers and is
       written in a later cycle.
     - Closed. ``tess_top_tb`` runs ``test=workload`` (a burst of 72
       factor-16 patches into the idle block, each first wave held to its
       bound, 16-cycle windows), ``test=full`` (refill figures) and
       ``test=back_to_back`` (bursts of factors 4 to 16) fail on the RTL
       before the fix and pass after it (runs/29), and pass in the bench
       item of the rebuilt top's whole sign-off run (runs/35, 16 of 16), whose
       gate-level item (24 of 24) runs them on the final netlist.

Trace of R9
-----------

The three-entry queue did not remove the second cycle. In ``test=backpressure``
with ``wave_ready`` low at edge 413 the dispatcher issued a wave at every edge,
so bank 0 was written at odd edges and bank 1 at even ones, with 22 credits
still free. At edge 414 the queue held two waves and a read was pending, so
the read of wave 24 from bank 0 was held back for lack of room although bank 0
was free (``queue_space`` low). At edge 415 ``write_go`` with ``write_bank``
equal to ``read_wave[0]`` held it back again, wave 24 was read at edge 416,
and at edge 417 ``head_valid`` was low with ``wave_ready`` high. Every read held
back for room therefore shifted the reads against the fixed-phase writes of R12
and cost a second read slot, which three entries can't cover. The cause holds
whenever the writes follow each other, not only once staging has filled.

The read is no longer held back for room. Staging reads a wave whenever its
bank is free, and ``read_dropped`` discards the data when it arrives with all
three entries held, returns no credit and steps ``read_wave`` and ``staged``
back, so the wave is read again two edges later in its own phase. In the same
run the queue then holds three waves at edge 414, the data read at edge 413 is
dropped, and every cycle with ``wave_ready`` high carries a wave.
