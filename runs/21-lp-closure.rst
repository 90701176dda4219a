Low-power stepping: layout and first sign-off
=============================================

Stepping C's first layout closed every target in one pass, and its whole sign-off run measured
62.4 mW on the workload at SS against the goal of 75 mW and the prediction of 62.7 mW
(``runs/20``). No RTL change after ``ddedb80``, no register gate and no ECO stage was needed.

Runs
----

All runs were made in the working tree of commits ``ddedb80`` (RTL) and ``3a04b08`` (layout,
checks and proofs), whose inputs to the stepping's build are those committed in ``3a04b08``.

#. ``make lp-synth``: 65,174 cells against the respin's 64,499 (the 24 memory gates, the bank
   narrowing and the wider reset and scan-enable nets), 3.0% SLVT, worst slack estimate -214.3 ps
   before placement (the respin's synthesis gives -245.1 ps on the same estimate).
#. ``make lp``: floorplan, grid and placement as for the 850 MHz block, then the clock tree with
   ``memory_clock_gates`` set, routing and finish. The tree stage printed::

       0 memory clock pins and 24 memory clock gates taken off clk
       u_line_bank\[6\].u_read_gate.u_icg: 1 clock pins of u_line_bank\[6\].u_macro behind it, under clknet_5_17__f_clk_trunk_010938, beside clkbuf_leaf_365_clk_trunk_010938

#. The own checks and proofs (``make lp-checks``, ``make views-lp``), each listed below.
#. ``signoff run signoff/vlu_lp.toml -j 4`` on the routed stepping, 48 minutes::

       SIGNOFF FAIL vlu_lp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

   ``record`` fails because ``runs/signoff.csv`` has no row of the stepping before its recording
   run; every other check passed.

Layout
------

================================ ============= ============= ===========================
Figure                           Tree stage    Routed (flow) Sign-off
================================ ============= ============= ===========================
Setup, func, SS                  +28.7 ps      +31.4 ps      +41.5 ps
Hold, func, FF                   +10.0 ps      +6.4 ps       +5.9 ps
Router violations                                            0; DRC and LVS pass
Utilization, placed and final    52.2%         55.3%
Clock tree, SS                   308.0 / 49.3  295.5 / 50.2  port skew 11.4 ps
                                 ps            ps
================================ ============= ============= ===========================

The clock figures are insertion and skew over all 12,345 sinks of ``clk`` with the 24 memory
pins, by ``scripts/clock_tree.tcl`` on the placement estimate and on the routed extraction. The
memory pins arrive 279.3 to 295.5 ps after the ``clk`` pin on the routed stepping, against
236.6 to 272.2 ps on the routed 850 MHz block (``make check-clock``). Each gate drives 2.4 to
3.4 fF with 41 to 55 ps of transition at SS and passes the clock in about 45 ps, so ICGx1 was
kept.

On the tree stage's database, with the constraints read again and the tree propagated, every memory
gate's enable met its clock-gating check with room:

=============================== =================== ===================
Gates                           Setup, SS           Hold, FF
=============================== =================== ===================
Bank write gates (8)            +389.3 to +564.9 ps +104.3 to +180.4 ps
Bank read gates (8)             +150.6 to +224.8 ps +147.0 to +165.8 ps
Element maps, split lists (4)   +220.7 to +277.8 ps +117.9 to +156.4 ps
Index buffers, fault queues (4) +211.2 to +407.7 ps +126.6 to +158.4 ps
=============================== =================== ===================

The worst is bank 4's read gate, whose enable comes from ``current_offset`` through the window's
position adder, ``bank_touched`` and the line-arrival select. Sign-off's ``slack`` judges the same
checks on extracted wires in both modes and passed.

Power
-----

The 850 MHz block's figures are those of ``runs/20`` (its power run on the routed base).

=============================== ================= ================
Figure                          850 MHz block     Stepping C
=============================== ================= ================
``power_mw``                    107.21            62.36
``macro_power_mw``              89.36             44.74
``sequential_power_mw``         10.47             10.44
``clock_power_mw``              4.29              4.11
``combinational_power_mw``      3.10              3.07
``internal_power_mw``           67.43             22.89
``switching_power_mw``          4.89              4.64
``leakage_power_mw``            2.90              2.83
Instances                       75.21             30.36
Memories (instances)            57.36             12.74
Flops                           10.47             10.44
Buffers, inverters, clock tree  5.86              5.72
Clock gates                     0.002             0.016
Rest of the logic               1.52              1.45
=============================== ================= ================

Each memory's power, predicted pin by pin from the open cycles of ``runs/20`` at 2.287 mW a pin and
measured in ``power/instances.tsv`` of run 4:

=========================== ========================= =============== ==============
Memories                    Gate open, cycles of 1533 Predicted clock Measured
                                                      pins (mW)       internal (mW)
=========================== ========================= =============== ==============
Index buffers, fault queues 22                        0.033           0.033
Split lists, element maps   184 to 186                0.275 to 0.278  0.276 to 0.279
Line bank 0                 438 write, 438 read       1.307           1.310
Line banks 1 to 7           438 write, 310 read       1.116           1.119
=========================== ========================= =============== ==============

The measurement follows the prediction within 0.3 mW in all (62.36 against 62.67 mW). The
memories' 12.74 mW is now the clock-pin energy of the gates' open cycles, their leakage and their
output nets, and the 32 mW that the limits add for the memories stay. The next lever would be the
12,485 flops at 10.4 mW, but with 12.6 mW of margin to the goal no register gate was added.

The memory views charge a fixed energy on every clock edge, enabled or not, so the memories' saving
is that of the views. A real memory's idle clock energy differs from this model, and the chip's
memory models decide the real saving.

Own checks and proofs
---------------------

=================================== =========================================================
Check                               Result
=================================== =========================================================
Floorplan, placed and final         8 of 8 each: 52.2% placed (target 52%), 55.3% final, pins
                                    1,768 on their edges, 16 chains, spares within 20.0 um
Floorplan, bad input                fails on outline, keepouts, pins, layers, chains, macros
Clock tree and its bad input        295.5 / 50.2 ps; the damaged tree fails sinks, insertion
                                    and skew
Cell mix                            SLVT 4.8%, spares 2.088% of cell area
Scan shift, placed and routed       27 of 27 each; the cut chain fails
Known outputs and its bad input     21 of 21; the damaged copy fails
Netlists against the stepping's RTL synthesized, placed and routed proved; the routed netlist
                                    with one AND made a NAND refuted
Abstract against the 850 MHz LEF    same outline, 1,768 signal pins equal, supplies equal; the
                                    moved pin fails
Property proofs                     7 of 7 proved by k-induction, 10 of 10 bad cases refuted
Memory clock counts, bad inputs     both refused
=================================== =========================================================

The property proofs take the page splitter's alignment of every burst as an assumption of the
extract unit's proof, and exclude marker windows, which carry no data. The line buffer's proof
starts from any state, so its counterexamples need not be reachable from reset.

Released configurations
-----------------------

``flow/cts.tcl`` and ``flow/settings.tcl`` changed for the stepping, and the floorplan check's bad
case now picks the memory macros by their master (a stepping's gate in the same wrapper came first
by name). After those changes the four released configurations were built again in this tree and
compared with a clean checkout of ``a4db93a`` built from an empty folder: the synthesized netlists,
the placed and routed DEFs and netlists of the base, the respin, the grade and the derivative, and
all 28 LEF, Liberty, SDC, SPEF, netlist and DEF view files are byte for byte equal, and the four
GDS files equal with their date stamps set aside. The floorplan checks of the base, the grade and
the derivative fail their bad inputs as before.

Not checked
-----------

- ``record`` could not pass before the recording run.
- Only seed 1 of the workload was simulated for power, as sign-off does.
