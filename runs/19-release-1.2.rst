Release 1.2: four configurations
================================

Release 1.2 adds the compact derivative ``vlu_compact`` to the three configurations of release 1.1.
Both runs below were made on one clean checkout of commit ``1066586``, whose ``build`` was a link to
an empty folder. The recording run added the derivative's rows to ``runs/signoff.csv`` in that
checkout, and the release run compared against them; commit ``71c039f`` adds those rows to
``1066586`` and nothing else, so its tree is the one that the release run read, and it is release
1.2. Excerpts of the sign-off command's output are in ``runs/excerpts/19-release-1.2.txt``.

Recording run of the derivative
-------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_CONFIGS=vlu_compact SIGNOFF_FLAGS=--record`` built
all four configurations from synthesis to their hand-off views, ran every check of our own with its
bad input (27 bad inputs, each failing as expected), proved ten netlists equal to their RTL
(the base's synthesized, placed and routed netlists, the respin's routed one, and the grade's and
the derivative's three each), and then ran the derivative's whole sign-off, which printed::

    SIGNOFF PASS vlu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the derivative's 18 rows of ``runs/signoff.csv``. The run took 97 minutes, 66 of them in
the sign-off. Sampled every 5 s over its whole process tree, that sign-off at 4 cores peaked at
18.5 GB; the machine has 47 GB, so ``make signoff`` keeps two sign-offs side by side
(``SIGNOFF_PARALLEL`` 2).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` then ran in the same checkout and on the same build, at the
default of 4 threads, two sign-offs at a time. It ran every check of our own again, each passing and
each of the 27 bad inputs failing as expected (the proofs' inputs had not changed, so their results
stood), and then the four whole sign-offs, the base and the respin first and the grade and the
derivative as each of those ended:

- ``SIGNOFF PASS vlu: 29 passed``, with ``record`` 20 of 20;
- ``SIGNOFF PASS vlu_respin: 30 passed``, with ``record`` 20 of 20;
- ``SIGNOFF PASS vlu_950: 29 passed``, with ``record`` 20 of 20;
- ``SIGNOFF PASS vlu_compact: 29 passed``, with ``record`` 20 of 20.

The target ended with exit 0 after 150 minutes. Sampled every 5 s, the sign-offs' process trees
peaked at 19.3 GB (base), 24.5 GB (respin), 19.2 GB (grade) and 18.2 GB (derivative), and the
machine's used memory at 36.1 GB of 47. The derivative's figures equal those of its recording run.

Unchanged configurations
------------------------

In the checkout, the synthesized netlists, the routed DEFs and netlists of the base, the respin and
the grade, and all 21 files of their LEF, Liberty, SDC, SPEF, netlist and DEF views compare byte for
byte equal with those of the release 1.1 run; their GDS files differ only in the date stamps of
their library and cell records. The derivative's synthesized netlist is the respin's, byte for byte.

Figures of the derivative
-------------------------

======================================= ===================================================
Figure                                  ``vlu_compact``
======================================= ===================================================
Setup, func, SS / TT / FF               +41.8 / +290.0 / +366.0 ps at 1.176 ns
Hold, func, FF / TT / SS                +8.1 / +16.7 / +26.6 ps
Setup, shift, SS                        +991.0 ps
Port skew (sign-off)                    14.8 ps on ``clk`` at SS, 0.8 ps on ``hclk``
Clock tree (``check-clock-compact``)    insertion 257.2 ps, skew 29.5 ps over 12,345 sinks
Static IR drop                          1.59% (10.0 mV) on VDD, 1.35% (8.5 mV) on VSS, both
                                        at the first element map; each SRAM at 2 mW
Power at SS on the workload             107.1 mW (an estimate: typical-only SRAM views)
Outline                                 die 128.52 x 190.62 um (sign-off: 24,498 um2), core
                                        124.2 x 186.3 um
Cells                                   64,499 synthesized; SLVT 5.2% of 82,116 routed
Utilization                             70.2% placed, 73.7% final
Spares                                  2.123% of cell area, reach 19.8 um
Throughput                              0.9515 elements a lane a cycle; 1.0 page burst a cycle
Mutants                                 90.0%, control 100%; survivors 12, 16 and 19
Coverage                                100% of lines, 100% of branches
======================================= ===================================================
