Speed grade vlu_950: first run record
=====================================

The first record of the 950 MHz grade (Specification, Faster speed grade) times the placed database
of the 850 MHz grade under the grade's constraints, before anything is changed, so that it shows
which levers the grade needs. ``make grade-950-first-run`` on commit ``7fe7b2f`` read
``build/layout/3_place.odb``, whose DEF is byte for byte that of release 1.0, with the grade's
constraints and settings, and wrote its reports to ``build/vlu_950/first_run``
(``scripts/path_classes.tcl``, then ``scripts/path_classes.py``). The same script with the
850 MHz constraints gives the column for 1.176 ns. Both use placement parasitics and ideal clocks,
because the placed database has no tree; the memories' views are typical only.

Setup at SS by path class (design review V5)
--------------------------------------------

A class joins the paths from one register bus or port group to another, with bit, lane and bank
indices dropped. The window holds every endpoint within 200 ps of failing.

===================================================== ========== ========== ======= =========
Class                                                 1.176 ns   1.052 ns   Failing Endpoints
===================================================== ========== ========== ======= =========
``u_extract.current_width`` to ``current_vd``          +29.9 ps  -94.1 ps        5         5
``u_splitter.current_stride`` to AGU ``offset``        +30.5      -93.5         29       170
``u_extract.current_width`` to ``current_tag``         +40.2      -83.8          6         6
``u_splitter.formed`` to ``lines_fit``                 +41.2      -82.8          1         1
AGU ``offset`` to AGU ``offset``                       +47.6      -76.4         12        48
``u_extract.current_width`` to ``current_element``     +49.6      -74.4          5        10
``u_commit.order_load`` to itself                      +56.1      -67.9          3         6
``u_commit.oldest_tag`` to ``fault_element``           +59.1      -64.9         10        10
``u_splitter.cut_number`` to ``req_xlat_vpn``          +60.7      -63.3         16        17
``u_splitter.current_base`` to AGU ``address``                    -56.2         35       179
``u_splitter.split_head`` to split list ``addr_in``               -3.3           1        12
Request output ``req_burst``                                      +154.6         0         1
Dispatch input ``dispatch_valid``                                 +199.7         0         2
===================================================== ========== ========== ======= =========

At 1.052 ns: worst -94.1 ps, total -7,890 ps, 286 endpoints failing in 48 of 189 classes. At
1.176 ns the same database has +29.9 ps and no failing endpoint. Every class between registers on
``clk`` moved by exactly 124 ps, so each class with less than 124 ps at 850 MHz fails: the worst
ones lie in the splitter and AGUs, the extract unit's width decode and the commit unit's fault
record. The port paths lose only what their scaled budgets leave; the nearest, ``req_burst``, still
has +154.6 ps. No port class fails.

Hold at FF
----------

Hold reads the same at both periods, worst -9.6 ps on the ``index_data`` and ``line_data`` inputs
(965 endpoints in 20 classes, before any hold repair and with ideal clocks): the period does not
enter a hold check (design review V3). The flow repairs these after the clock tree, as at 850 MHz.

Static IR drop estimate at placement
------------------------------------

The flow's estimate at placement (inputs toggling at 0.2 a cycle, the top straps feeding the grid):

============================ ===== =====
Power and grid               VDD   VSS
============================ ===== =====
850 MHz, 2 mW a SRAM         1.04% 1.50%
950 MHz, 2.24 mW a SRAM      1.16% 1.68%
============================ ===== =====

The estimate rises by 12%, the clock's ratio. The whole run of release 1.0 read 2.61% from the
sign-off command, so the same grid would read about 2.92% for the grade before SLVT leakage,
against the 3% limit (design review V2). The sign-off's drop was worst at the element maps (16.4 mV),
the split lists and the fault queues: small memories at the centre and the south edge, each under a
single M6 strap of a net.

Levers that this record calls for
---------------------------------

- Synthesis for 1.052 ns, which sizes and picks SLVT cells in the failing cones (the whole gap is
  124 ps on register paths, with no port class failing).
- The grid strengthened from the first placement, at the small memories first.
- Hold repaired as at 850 MHz, and timed at FF in both modes after each step.

The runs that took these levers are in ``runs/15``.
