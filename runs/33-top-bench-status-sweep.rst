Run 33: STATUS across the table's last read, and the burst sweep with the link held high
=========================================================================================

The top bench gained a check of ``STATUS`` in ``test=axi`` and its burst sweep
in ``test=back_to_back`` now runs with ``wave_ready`` held high. Both were run
on the RTL of 9226fe3, which adds the read in flight to the table's empty and
busy terms. The STATUS check was also run on a copy of the tree with that
change taken out. To build that copy, you run ``patch -R -p1 <
flow/tess_top/table_status.patch`` in it. Commits: 65023a1 (STATUS check),
85b539f (sweep). No layout was built.

STATUS across the table's last read
-----------------------------------

Before 9226fe3 the table's ``empty`` term counted the SRAM words, the write
wait registers and the next-word register, but not a read in flight. When the
dispatcher takes the next-word register's word and the table's last SRAM word
is read to refill it, that word is in none of them for one cycle, so
``STATUS.TABLE_EMPTY`` reads 1 with a word in the table. ``holds_word``, and
so ``BUSY``, lacked the same term, but the dispatcher's own term keeps
``BUSY`` high in this case.

``test=axi`` now ends with 64 cases. In each, three patches are accepted into
the idle block on the edges *E*, *E* + 1 and *E* + 2, with ``wave_ready`` held
high: the first of factor 6 to 14 (*w* waves, the factor swept), the second
of factor 16 and the third of a random factor from 1 to 64. The first bypasses
into the broadcast register, the second goes to the next-word register and
the third is written into the table. Five ``STATUS`` reads follow back to
back, one every fourth ``clk`` edge, the first taken at *E* + *w* + 2 to
*E* + *w* + 5 by case, so the reads cover every edge from *E* + *w* + 2 to
*E* + *w* + 21, with *E* in both ``axi_clk`` phases. A read taken at edge *A*
shows the state after edge *A* − 2. It fails if ``TABLE_EMPTY`` is set while the third
word is in the table (from *E* + 5 until the dispatcher takes it, 24 waves
after the second patch's), or if ``BUSY`` is clear while the bench holds a
patch.

The empty cycle falls at *E* + *w* + 3 or *E* + *w* + 4, as the dispatcher's
parity sets the first patch's start, and a read shows it only when it falls
on an edge that an ``axi_clk`` read can show. In the run with seed 7, 10 of
the 64 cases catch it, so the check needs many cases.

=========================  ===============================  ===============================
``test=axi``, seed 7       with the term before 9226fe3     9226fe3
=========================  ===============================  ===============================
reads with a word in the   318, of which 10 read            318, none with ``TABLE_EMPTY``
table                      0x00000003
reads with a patch held    320, ``BUSY`` set in all         320, ``BUSY`` set in all
run                        BENCH FAIL, 16,131 cycles        BENCH PASS, 16,131 cycles
sign-off's bench item      15 of 16                         16 of 16
=========================  ===============================  ===============================

The first failing line before the mend, and the closing lines after it::

   ERROR [axi] edge 2965: STATUS read at edge 2946 reads 0x00000003: TABLE_EMPTY set with a word in the table from edge 2930 to 2967 (factors 13, 16 and 20 accepted from edge 2925)
   STATUS across the table's last read: 64 cases, 318 reads with a word in the table, 320 with a patch held
   BENCH PASS

Five of the failing reads were taken at *E* + *w* + 5 and five at
*E* + *w* + 6. With seeds 21 to 24 the run before the mend stops at 15 to 20
errors, and the mended RTL passes each.

The burst sweep's link
----------------------

The sweep of 72-patch bursts into the idle block (factors 4 to 16) ran right
after the one-wave backlogs, whose last round leaves the link random with
``wave_ready`` high in 80% of the cycles, so run 29's figures were taken with
``wave_ready`` low about one cycle in five. While ``wave_ready`` is low, waves
gather in staging and then cover some of the cycles in which the dispatcher
has none to issue, so the counts were lower. The sweep now sets
``wave_ready`` high.

The count depends on the parity of the burst's first edge. A trial on a copy
of the bench with 0 to 3 idle cycles ahead of each burst gave one set of
figures for 0 and 2 and another for 1 and 3, so each factor now runs from an
even and from an odd start edge, and ``FIGURE burst_factorN_gap_cycles``
gives the larger count. The first column is the sweep before 85b539f on the
same RTL:

========  =================  ==========  =========
factor    before, 80% ready  even start  odd start
========  =================  ==========  =========
4         41                 60          60
5         40                 56          56
6         41                 52          50
7         28                 46          46
8         27                 42          40
9         21                 32          30
10        8                  22          20
11        3                  12          10
12        0                  2           0
13 to 16  0                  0           0
========  =================  ==========  =========

``BURST_GAP_FREE_FACTOR`` is 13, the smallest factor without a gap from
either start, which still holds the requirement of no gap from factor 16 up.
A copy of the bench with 12 fails::

   ERROR [back_to_back] edge 15851: a burst of factor 12 left 2 ready cycles without a wave while a patch waited

Sign-off's bench
----------------

``signoff run signoff/tess_top.toml --only bench -j 4`` at 85b539f passes 16
of 16 items in 51 s. ``test=axi`` takes 16,131 cycles (1,599 before) and
``test=back_to_back`` 27,791 (19,177), and the twelve runs together 87,616
(64,470). The two runs' watchdogs are now 24,000 and 40,000 edges.

``signoff run signoff/tess_top.toml --only design,bench,mutants,coverage -j 4``
on the same bench gives coverage 100% of lines and branches and mutants 25 of
30, the same draw and survivors as run 29 (14, 20, 24, 25 and 31), with 20 of
20 in control logic. The mutant item took 12 min 29 s.

Not done in this run
--------------------

- Gate simulation of the new checks, and ``.ci/run``.
- The top's layout was not rebuilt. Its routed database is of the RTL before
  9226fe3, so the ``STATUS.TABLE_EMPTY`` row of ``README.md`` is left open.

``signoff run signoff/tess_top.toml --only bench --record`` at 7edfebf renewed
the bench figures of ``runs/signoff.csv`` from this bench (16 of 16 items
pass), among them the burst gaps above.
