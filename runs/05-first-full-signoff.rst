First routed database and the first whole sign-off run
======================================================

The netlist of the RTL at ``79339f6`` (60,199 cells) went through the clock tree, routing and the
finish stage, and the sign-off command ran whole on the result, with the configuration of
``341ecdb`` and 6 cores, in 50 minutes. The layout scripts were those committed in the next
change (``Add the clock tree, routing and finish stages``) except for the buffer of ``hresetn``,
which repair had taken out. The run was made in a separate checkout without the locked limits
beside it, so ``lock`` printed N/A; CI checks the lock on every landing.

    SIGNOFF FAIL vlu (not signed off): 25 passed; failed: structure, electrical, record; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults

Everything that times, routes, draws or simulates the design passed: setup and hold in both
modes at SS, TT and FF, clocks, electrical limits but one, routing, grid, IR drop, power, DRC,
LVS, equivalence with the synthesized netlist and with the RTL, gate-level simulation, crossings,
coverage and mutants. Excerpts are in ``excerpts/05-full-signoff.txt``.

============================== ================== ==================
Figure                         Result             Limit
============================== ================== ==================
Setup slack, worst             +58.0 ps (func SS)  0
Hold slack, worst              +7.9 ps (FF)        0
Clock latency, skew (signoff)  242.5 ps, 18.8 ps   registers only
Clock insertion, skew (ours)   254.1 ps, 20.5 ps   350 ps, 80 ps
Port skew                      10.8 ps             the command's bar
Clock slew                     34.7 ps             60 ps
IR drop, worst rail            17.75 mV, 2.82%     3%
Power                          105.4 mW            (89.3 in macros)
Router and DRC violations      0 and 0
Utilization, final             54.8%               52% before the tree
Mutants caught                 93.3%, 100%         85%, 70%
Coverage, lines and branches   99.9%, 99.9%        90%
============================== ================== ==================

The three failures and what followed:

- ``structure``: the unread AHB-Lite input bits were listed as a range, which the command does
  not read, and nine read-data bits were listed as constant although the netlist drives them. The
  list now names each bit, and a rerun of ``structure`` on the corrected configuration passed 7 of
  7 items (in the excerpt file).
- ``electrical``: ``hresetn`` met logic with no buffer, because repair had removed the port
  buffer. The clock-tree stage now keeps every port buffer; on that database ``electrical``,
  ``slack``, ``placement`` and ``routing`` passed (13 of 13 electrical items).
- ``record``: ``runs/signoff.csv`` does not exist yet; it stands in ``signoff/pending``.

Our own checks on the routed design: the clock-tree script passed (11,138 sinks of ``clk``, 24 SRAM
clock pins), and the cell-mix script found SLVT at 5.1% of cells but the spare cells at only 1.844%
of the cell area, under the 2% target, because the clock tree, hold and repair buffers came after
the spare count was set from the placed area. That miss stands in ``signoff/pending`` as
``spare_area_pct``. The final utilization with the tree and the hold buffers is 54.8%.

Not run on this database: ``make signoff`` from a clean checkout, the scan shift simulation on the
routed netlist (it ran on the placed one), and a ``--record`` run.
