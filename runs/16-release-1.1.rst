Release 1.1: three configurations
=================================

Release 1.1 adds the 950 MHz grade ``vlu_950`` to the base and the respin of release 1.0. Both
runs below were made on one clean checkout of commit ``32841cf``, whose ``build`` was a link to an
empty folder, with 8 threads. The recording run added the grade's rows to ``runs/signoff.csv`` in
that checkout, and the release run compared against them; commit ``3778cfd`` adds those rows
to ``32841cf`` and nothing else, so its tree is the one that the release run read, and it is
release 1.1. Excerpts of the sign-off command's output
are in ``runs/excerpts/16-release-1.1.txt``.

Recording run of the grade
--------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_CONFIGS=vlu_950 SIGNOFF_FLAGS=--record`` built all
three configurations from synthesis to their hand-off views, ran every check of our own with its
bad input (20 bad inputs, each failing as expected), proved seven netlists equal to their RTL (the
base's synthesized, placed and routed netlists, the respin's routed one, and the grade's three),
and then ran the grade's whole sign-off, which printed::

    SIGNOFF PASS vlu_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the grade's 18 rows of ``runs/signoff.csv``. The run took 75 minutes.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release`` then ran every check of our own
again, each passing and each bad input failing, and started the three whole sign-offs side by side:

- ``SIGNOFF PASS vlu: 29 passed``, with ``record`` 20 of 20;
- ``SIGNOFF PASS vlu_950: 29 passed``, with ``record`` 20 of 20;
- ``vlu_respin``: 36 minutes in, after ``coverage``, the kernel killed the sign-off command's own
  process of this configuration for want of memory (8.3 GB resident, with the other two runs
  beside it on the 48 GB machine). No check had failed. The target therefore failed (exit 2).

The respin's sign-off was run again, alone, in the same checkout and on the same build, with
``signoff run signoff/vlu_respin.toml -j 12 --release``, which printed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vlu_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 53 minutes.

The three configurations of commit ``32841cf`` have thus each printed ``SIGNOFF PASS`` under
``--release`` with ``record`` compared, the base and the grade in the ``make signoff`` run and the
respin in its run alone. The commit after the release limits ``make signoff`` to two sign-offs at a
time (``SIGNOFF_PARALLEL``); that limit has not yet been run as a whole three-configuration
release.

Unchanged configurations
------------------------

The checkout's base and respin layouts are byte for byte those of release 1.0: the DEFs of the
base's floorplan, placement and routed layout and of the respin, both routed netlists and both LEF
abstracts compare equal with the files of the release 1.0 run, and ``record`` found every figure of ``vlu``
and ``vlu_respin`` within its bar of ``runs/signoff.csv`` as recorded for 1.0.

Figures of the grade
--------------------

======================================= ===================================================
Figure                                  ``vlu_950``
======================================= ===================================================
Setup, func, SS / TT / FF               +42.1 / +195.1 / +265.4 ps at 1.052 ns
Hold, func, FF / TT / SS                +8.5 / +13.9 / +23.3 ps
Setup, shift, SS                        +867.8 ps
Clock arrival (sign-off), skew          251.2 ps mean at SS, 17.8 ps; port skew 11.8 ps
Clock tree (``check-clock-950``)        insertion 272.4 ps, skew 27.3 ps over 12,345 sinks
Static IR drop                          1.72% (10.8 mV), each SRAM at 2.24 mW
Power at SS on the workload             120.2 mW (memories 99.7 mW of it, an estimate)
Cells                                   64,833 synthesized, 82,179 placed; SLVT 5.5%
Utilization                             52.1% placed, 54.8% final
Spares                                  2.116% of cell area, reach 20.0 um
Throughput                              0.9515 elements a lane a cycle; 1.0 page burst a cycle
Mutants                                 90.0%, control 100%; survivors 12, 16 and 19
Coverage                                100% of lines, 100% of branches
Abstract against the 850 MHz one        0 of 1,768 signal pins differ
======================================= ===================================================

Crossings against their bound (design review V1)
------------------------------------------------

``make crossing-report-950``, run in the checkout on the parasitics of the release run, prints the
grade's worst crossing paths at SS with the bound that the constraints give them::

    Startpoint: u_config.device_gray[3]$_SDFFE_PP0P_   (clk)
    Endpoint:   u_config.device_count_sync.stage1[3]$_DFF_P_   (hclk)
    1052.0 1052.0   max_delay
           883.9   slack (MET)

Each Gray-coded bit arrives at its synchronizer 131 to 136 ps after its launch, far inside the
1,052 ps bound, so no ``hclk`` sample can see two steps of a counter in flight. The worst crossing
of the other direction, into ``u_config.enable``, keeps +861.8 ps.
