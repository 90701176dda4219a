Compact derivative: closure
===========================

Each run below is one layout of the derivative in the outline that the gate run kept (``runs/17``),
judged at placement and global route from the flow's own reports: the router's overflow, its
per-layer usage, the congestion map and the worst paths. Setup is at SS in the functional mode, hold
at FF; the flow's figures are estimates on its own parasitics.

Runs 1 and 4 are ``make compact`` (and ``make compact-gate``) at the commits named. Runs 2 and 3
were made with the same stage scripts and ``scripts/gate_route.tcl`` on the settings of ``9dd4e51``
and the lines shown, read after them from a settings file outside the repository, 4 threads each;
their settings went into the repository only as part of run 4.

Runs
----

===== ============================================ =========== ======== ============== ============== ============ =============
Run   Change                                       Commit      Placed   Global route   Routed         Overflow     Drop at
                                                               setup    before tree    setup, hold    (gcell       placement
                                                                        setup                         edges)       VDD, VSS
===== ============================================ =========== ======== ============== ============== ============ =============
1     Gate run: the 950 MHz grade's grid, 10 um    ``9dd4e51`` -24.0 ps -72.8 ps       not routed     222 (215 M6) 0.53%, 0.66%
      between the index buffers
2     M6 straps 0.544 um at 5.4 um                 run 1 and   +16.2 ps +10.9 ps       not routed     36 (31 M6)   0.89%, 1.11%
      (``set m6_strap {width 0.544 spacing 0.096   the line
      pitch 5.4 offset 0.513}``)
3     Run 2 and 14 um between the index buffers    run 2 and   +22.5 ps -6.4 ps        +65.2, +6.5 ps 22 (21 M6)   1.00%, 1.12%
      (``set index_gap 14.0``)                     the line
4     Run 3 and M7 straps at 5.4 um                ``f3e5837`` +33.7 ps -1.3 ps        +33.4, +8.5 ps 22 (21 M6)   0.94%, 0.85%
      (``set m7_strap {width 0.64 pitch 5.4
      offset 4.48}``)
===== ============================================ =========== ======== ============== ============== ============ =============

The drop at placement is the flow's estimate on VDD and VSS, with each memory at 2 mW and inputs
toggling at 0.2 a cycle. The global route before the tree has ideal clocks and no repair; every
overflowing edge of every run had free tracks left, over the adjustment only. Routed runs closed
with 0 violations of the router. Run 4 is the closing layout.

Run 2: the M6 straps
--------------------

The gate run's overflow lay on M6 over the line banks (``runs/17``). The M6 straps went back to the
850 MHz pitch of 5.4 um at 0.544 um, 1.89 times the 850 MHz conductance and nearly that of the
grade's two 0.288 um straps at 2.7 um. The router's M6 capacity rose from 318,285 to 342,559 and
the overflow fell from 222 to 36 edges. The drop estimate rose from 0.53%/0.66% to 0.89%/1.11%, and
its worst spot moved to the first split list (7.0 mV on VSS), which now had two M6 straps of each
net over it instead of four.

Run 3: the channel between the index buffers
--------------------------------------------

The router's tightest place after run 2 was again the mouth of the channel between the index
buffers. At 14 um (13.7 um between the buffers, 9.4 um at 850 MHz) the overflow fell to 22 edges,
21 of them on M6, and the tightest place moved to the lower buffer's corner. This run went on
through the tree and routing: +90.8/+10.0 ps after the tree, +49.5/+10.0 ps after repair on the
global routes, +65.2/+6.5 ps routed, 74% final, 0 router violations.

Run 4: the M7 straps
--------------------

Each net's M7 straps stood 10.8 um apart, so over a split list (5.5 um wide, from x = 64.4 um) one
net had a strap (at 66.0 um) and the other's current ran along M6 to straps at 60.6 and 71.4 um.
With each net's M7 straps at 5.4 um, every other one still under an M9 strap, both nets cross every
split list, and no memory lies more than 2.7 um from an M7 strap of either net. The
estimate fell to 0.94%/0.85% (5.9 and 5.4 mV, both at the first split list), the M7 capacity fell by
15% (388,017 to 328,401) with M7 at 33.8% of it, and the overflow stayed at 22 edges. Routed:
+48.7/+10.0 ps after the tree, +19.3/+9.8 ps after repair on the global routes, +33.4/+8.5 ps on
extracted wires, 73.7% final, 0 router violations. Run 3's routed setup was higher (+65.2 ps): the
placements differ, and both are far from the limit.

No RTL change, placement guide, padding, density limit or layer assignment was needed: with the
overflow under the real capacity and setup met after the tree, the crossbar's density and the
512-bit buses' layers were left to the placer and the router. There were no violations left to fix,
so no ECO stage was written for the derivative.

.. image:: ../doc/images/vlu_compact_closing_congestion.png
   :alt: Congestion map of the closing floorplan, M2 to M4 left and M5 to M7 right
   :width: 60%

Own checks of the closing layout
--------------------------------

On the layout of run 4 (``f3e5837``), 4 threads:

- ``make check-floorplan-compact``: 10 of 10 (die 128.520 x 190.620 um, 24,498.5 um2, in the slot;
  core 124.2 x 186.3 um, aspect 1.500; 70.2% placed; fullest hold strip 4%; 1,768 pins on their edges
  and in their ranges; 1,609 west and east pins in the 850 MHz order; 16 chains; spares within
  19.8 um). ``check-floorplan-compact-final``: 10 of 10, 73.7% final, fullest strip 18%.
- ``make check-floorplan-compact-bad``: the check fails all four bad inputs (the six damages of
  ``tests/cases/floorplan_bad``, the utilization case at 75.7%, the die one site wider than the
  slot, and two west pins that trade places).
- ``make check-clock-compact``: insertion 257.2 ps, skew 29.5 ps over 12,345 sinks; the bad case
  fails at 464.5 ps and 230.8 ps.
- ``make check-cells-compact``: SLVT 4,307 of 82,116 cells (5.2%), spares 2.123% of cell area.
- ``make check-scan-compact`` and ``check-scan-compact-final``: 27 of 27 each; the bad case fails.
- ``make check-known-compact``: 21 of 21; the bad case fails.
- ``make compact-equiv``: the synthesized, placed and routed netlists proved equal to the patched
  RTL; ``equiv-compact-final-bad``: the NAND-for-AND netlist refuted.
- ``make views-compact``: the nine files of the hand-off set.

Sign-off of the closing layout, and the flow's figures beside it
----------------------------------------------------------------

The whole sign-off of run 4's layout (``signoff run signoff/vlu_compact.toml -j 6`` in the working
tree of ``f3e5837``, before ``d7cc4ac`` added documents and make targets only, 3,366 s) passed 28
checks and failed one, ``record``, because ``runs/signoff.csv`` had no row for the derivative yet;
only a ``--record`` run on a clean checkout writes them (``runs/19``). Its figures: die 24,498 um2,
cell area 11,102 um2, 107.14 mW, 90% of 30 mutants and 100% of 20 control mutants caught
(survivors 12, 16 and 19, the respin's), 100% of lines and branches, port skew 14.8 ps on ``clk``.

=============================== ============== ========================= ==============
Figure                          Flow           Flow on sign-off's        Sign-off
                                (route stage)  parasitics                
=============================== ============== ========================= ==============
Setup, func, SS                 +33.4 ps       +41.6 ps                  +41.8 ps
Hold, func, FF                  +8.5 ps        +8.1 ps                   +8.1 ps
Static drop, VDD                0.94% (est.)   n/a                       1.59% (10.0 mV)
Static drop, VSS                0.85% (est.)   n/a                       1.35% (8.5 mV)
=============================== ============== ========================= ==============

``make slack-gap-compact`` times the routed database in the flow twice, on the flow's own
extraction and on the sign-off run's SPEF (``scripts/slack_gap.tcl``). Of the 8.4 ps between the
flow's setup and sign-off's, 8.2 ps come from the extraction. Sign-off's extraction script sets a
resistance on every cut (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7), which neither
the technology LEF nor the rules file that the flow reads holds; this record did not split the
extraction's part further. The remaining 0.2 ps lie in the timers.

For the 950 MHz grade, the same script on the grade's routed database with the parasitics of its
release run (``runs/16``) read +24.5 ps on the flow's extraction and +35.8 ps on sign-off's, which
read +42.1 ps itself: 11.3 ps from the extraction and 6.4 ps from the timers. On the flow's worst
path there, ``u_commit.oldest_tag[4]`` to ``u_commit.fault_tag[3]``, the two timers agree on the
clock arrival, the reconvergence credit (37.3 ps) and the setup time within 0.1 ps, and the flow's
data arrival is 10.0 ps later on the same parasitics; sign-off's worst path is another one. So a
flow figure is read against sign-off's with 8 to 18 ps of margin on top, most of it extraction;
hold agrees within 0.5 ps.

The drop: the grid calculation (floorplan note, Compact derivative, Grid) predicted 6.5 to
13.0 mV, and sign-off measured 10.0 mV on VDD and 8.5 mV on VSS, the worst at the element maps at
the centre, against 16.4 mV for the 850 MHz block. The flow's estimate at placement, with sources on
every top strap and inputs toggling at 0.2 a cycle, reads 0.6 times sign-off's, as it did for the
850 MHz block (1.50% against 2.61%).
