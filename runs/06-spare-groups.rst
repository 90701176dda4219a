Spare groups to 2% and the second whole sign-off run
====================================================

The first routed database held 246 spare groups in 1.844% of the cell area, because the clock
tree, hold and repair buffers came after the count had been set from the placed area. We raised
the core groups from 238 to 274 (282 in all, commit ``a73555f``), with the outline unchanged, and
ran the flow from synthesis to GDS and then the whole sign-off command on the result, at commit
``53ba612``, which added the bench cases of the second review and the burst-rate goal. The run was
made in a separate checkout without the locked limits beside it, so ``lock`` printed N/A.

    SIGNOFF FAIL vlu (not signed off): 26 passed; failed: goals; open: record; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults

=============================== ==================== ====================
Figure                          Run 05 (``79339f6``) This run (``53ba612``)
=============================== ==================== ====================
Synthesized cells               60,199               60,663
Spare groups, share of area     246, 1.844%          282, 2.098%
Utilization, placed             52.1%                52.3%
Setup slack, worst (func SS)    +58.0 ps             +68.2 ps
Hold slack, worst (FF)          +7.9 ps              +7.6 ps
Clock insertion, skew (ours)    254.1 ps, 20.5 ps    271.2 ps, 26.6 ps
IR drop, worst rail             2.82%                2.82%
Power (workload, SS)            105.4 mW             106.0 mW
Router and DRC violations       0 and 0              0 and 0
=============================== ==================== ====================

The spare miss is closed, and ``spare_area_pct`` leaves ``signoff/pending``. The only failure is
the new goal, ``page_bursts_per_cycle`` at 0.4476 against 0.95: one strided load of 128 pages
issues a burst every 2.2 cycles. Its cause is the run queue of four (a run waits about eight
cycles for its translation), the one-cycle wait between two runs of a slot, and the single-port
element map and split list of each slot. The RTL change that answers it follows this run.
``record`` stays open until a ``--record`` run. Excerpts are in ``excerpts/06-spares-signoff.txt``.
