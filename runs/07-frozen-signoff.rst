Frozen RTL: one burst a cycle, a closed route and the first signed-off run
==========================================================================

Three changes came between run 06 and this one. The issue stage now issues one per-page burst a
cycle from a single load (S6 of the design review): a run queue of ten, back-to-back bursts of one
load, and the element map and split list interleaved over their two memories. A review of that
change found a hang under the respin's device hold and a wrong older-slot choice, both fixed
(R9 and R10). The netlist grew from 60,663 to 64,462 cells, so the outline grew to 144.072 x
216.27 um to stay at 52%, and the core spare groups rose to 296 to stay above 2% of the routed
cell area. The RTL is frozen at ``05a1952``.

The first route of the larger netlist did not close. The router stopped with 312 violations on
the west line-bank column's pin edge and reported that the count no longer fell, because M5 was
blocked over the whole halo beside the pin column. Routing the bank pin nets first, a route with
a time limit and a shift of the bank column left 276 to 312. With M5 blocked only 0.3 um outside
the pin column the route closed with 0 violations. The routing stage now fails when any violation
is left; before, the unclosed layout had gone on to the finish stage without a stop.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then ran on a clean clone of ``5775e26`` beside
the locked limits: every stage from synthesis to GDS, our own checks with their bad inputs, and
the whole sign-off command, in 72 minutes. It wrote ``runs/signoff.csv``.

    SIGNOFF PASS vlu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ==================== ====================
Figure                          Run 06 (``53ba612``) This run (``5775e26``)
=============================== ==================== ====================
Synthesized cells               60,663               64,462
Core                            140.67 x 210.87 um   144.072 x 216.27 um
Utilization, placed             52.3%                52.0%
Setup slack, worst (func SS)    +68.2 ps             +63.9 ps
Hold slack, worst (FF)          +7.6 ps              +6.5 ps
Clock insertion, skew (ours)    271.2 ps, 26.6 ps    272.2 ps, 35.6 ps
IR drop, worst rail             2.82%                2.61%
Power (workload, SS)            106.0 mW             107.2 mW
Spare share of cell area        2.098%               2.131%
page_bursts_per_cycle           0.4476               1.0
Unit-stride, per lane           0.9515               0.9515
Mutants caught                  93.3%, 100%          90.0%, 90.0%
Router and DRC violations       0 and 0              0 and 0
=============================== ==================== ====================

Three mutants survived, two of them in control logic, against thresholds of 85% and 70%. Two
are performance changes that the bench saw but did not judge: a record walker that stops at any
record write (the split-list ring then fills at one page a cycle) and a head run that takes its
translation response a cycle late. The third inverts the sequence bit written into the element
map, which nothing reads for matching. Better bench checks for the first two follow this run.
Excerpts are in ``excerpts/07-frozen-signoff.txt``.

Not in this run: the respin, whose layout, proof and sign-off configuration were still in work.
