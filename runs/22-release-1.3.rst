Release 1.3: five configurations
================================

Release 1.3 adds the low-power stepping ``vlu_lp`` to the four configurations of release 1.2.
Both runs below were made on one clean checkout of commit ``d11edc7``, whose ``build`` was a link to
an empty folder. The recording run added the stepping's rows to ``runs/signoff.csv`` in that
checkout, and the release run compared against them; commit ``3e09303`` adds those rows to
``d11edc7`` and nothing else, so its tree is the one that the release run read, and it is release
1.3. Excerpts of the sign-off command's output are in ``runs/excerpts/22-release-1.3.txt``.

Recording run of the stepping
-----------------------------

``make -j3 signoff THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_CONFIGS=vlu_lp SIGNOFF_FLAGS=--record`` built
all five configurations from synthesis to their hand-off views, ran every check of our own with its
bad input (45 bad inputs, each failing or refused as expected, the stepping's ten property-proof
bad cases and the memory clock counts' two among them), proved thirteen netlists equal to their RTL
(the base's synthesized, placed and routed netlists, the respin's routed one, and the grade's, the
derivative's and the stepping's three each), proved the stepping's seven properties, and then ran
the stepping's whole sign-off, which printed::

    SIGNOFF PASS vlu_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the stepping's 18 rows of ``runs/signoff.csv``. The run took 58 minutes, about 46 of them in
the sign-off. Sampled every 5 s over its whole process tree from its fifth minute on, that sign-off
at 4 cores peaked at 21.2 GB.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` then ran in the same checkout and on the same build, at the
default of 4 threads, two sign-offs at a time. It ran every check of our own again, each passing and
each of the 45 bad inputs failing or refused as expected, proved the stepping's seven properties
again, and then the five whole sign-offs, the base and the respin first and the others as each
earlier one ended:

- ``SIGNOFF PASS vlu: 29 passed``, with ``record`` 20 of 20;
- ``SIGNOFF PASS vlu_respin: 30 passed``, with ``record`` 20 of 20;
- ``SIGNOFF PASS vlu_950: 29 passed``, with ``record`` 20 of 20;
- ``SIGNOFF PASS vlu_compact: 29 passed``, with ``record`` 20 of 20;
- ``SIGNOFF PASS vlu_lp: 29 passed``, with ``record`` 20 of 20.

The target ended with exit 0 after 162 minutes. Sampled every 5 s, the sign-offs' process trees
peaked at 20.3 GB (base), 22.2 GB (respin), 21.2 GB (grade), 18.9 GB (derivative) and 19.7 GB
(stepping), and the machine's used memory at 37.4 GB of 47 with two side by side, so
``SIGNOFF_PARALLEL`` stays 2. The stepping's figures equal those of its recording run, and those
of its first run (``runs/21``).

Unchanged configurations
------------------------

In the checkout, the synthesized netlists of the base, the respin, the grade and the derivative,
their placed or routed DEFs and routed netlists, and all 28 files of their LEF, Liberty, SDC, SPEF,
netlist and DEF views (41 files in all) compare byte for byte equal with those of a clean checkout
of ``a4db93a`` built from an empty folder, whose build inputs are those of release 1.2; their four
GDS files are equal once the date stamps of their library and cell records are set aside. The
stepping's routed DEF equals that of the run in ``runs/21``.

Figures of the stepping
-----------------------

======================================= ===================================================
Figure                                  ``vlu_lp``
======================================= ===================================================
Setup, func, SS / TT / FF               +41.5 / +279.3 / +364.8 ps at 1.176 ns
Hold, func, FF / TT / SS                +5.9 / +11.3 / +22.2 ps
Setup, shift, SS                        +994.6 ps
Port skew (sign-off)                    11.4 ps on ``clk`` at SS, 0.7 ps on ``hclk``
Clock tree (``check-clock-lp``)         insertion 295.5 ps, skew 50.2 ps over 12,345 sinks,
                                        the 24 memory clock pins behind their gates included
Static IR drop                          1.43% (9.0 mV) on VDD, 1.36% (8.6 mV) on VSS, both at
                                        the second element map; each SRAM at 2 mW
Power at SS on the workload             62.4 mW (goal at most 75 mW), of which 32 mW are the
                                        memories' fixed 2 mW each; 107.2 mW for ``vlu``
Outline                                 die 148.392 x 220.59 um (sign-off: 32,734 um2), the
                                        850 MHz block's; LEF signal pins equal to its
Cells                                   65,174 synthesized; SLVT 4.8% of 83,910 routed
Utilization                             52.2% placed, 55.3% final
Spares                                  2.088% of cell area, reach 20.0 um
Throughput                              0.9515 elements a lane a cycle; 1.0 page burst a cycle
Mutants                                 90.0%, control 100%; survivors 12, 16 and 19
Coverage                                100% of lines, 100% of branches
======================================= ===================================================

The memory views charge a fixed energy on every clock edge, enabled or not, so the 44.8 mW saved is
mostly the views' clock-pin energy (``runs/20``, ``runs/21``). A real memory's idle clock energy
differs.

CI
--

``.ci/run`` on a clean clone of ``3e09303`` with an empty HOME passed in 10.5 minutes, with the
stepping's release sign-off running beside it.

Not checked
-----------

- The sampler followed the recording run's sign-off only from its fifth minute.
- Sign-off's DRC ran its deck on 69 of the die's 345 windows for the stepping, as its own note says;
  the other windows were not checked in this run.
