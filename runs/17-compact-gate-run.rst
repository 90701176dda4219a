Compact derivative: gate run
============================

The gate run places stepping B's netlist in the planned outline with the planned grid and routes it
globally before the clock tree, to decide whether the outline of 2,300 sites by 690 rows stands
(design review C2). It was made on a clean worktree of commit ``9dd4e51`` with ``make compact-gate
THREADS=3``: synthesis of the patched RTL with the 850 MHz constraints, floorplan, grid and
placement with ``flow/vlu_compact/settings.tcl`` as committed there (the 950 MHz grade's grid), and
``scripts/gate_route.tcl`` on the placed database. The 850 MHz block's placed database (the same
bytes as release 1.0's) went through the same script with ``make gate-base``, for the comparison.

The derivative's synthesized netlist is byte for byte the respin's (64,499 cells): the same RTL,
constraints, libraries and synthesis.

Figures
-------

=================================== ===================== =====================
Figure                              850 MHz block         Derivative, gate run
=================================== ===================== =====================
Placed utilization                  52.0%                 70.1%
Placed setup at SS (placement)      +29.9 ps              -24.0 ps, one endpoint
Setup at SS on the global routes    +29.9 ps              -72.8 ps, TNS -87.2 ps
Hold at FF on the global routes     -10.0 ps              -10.0 ps
Static drop at placement, VDD       1.04% (6.5 mV)        0.53% (3.4 mV)
Static drop at placement, VSS       1.50% (9.5 mV)        0.66% (4.1 mV)
Overflowing gcell edges             9                     222 (215 on M6)
=================================== ===================== =====================

Clocks are ideal here, and hold is repaired only after the clock tree: both layouts stand at the
flow's hold margin of 10 ps below zero before that repair. The drop is the flow's estimate, with
every memory at 2 mW and inputs toggling at 0.2 a cycle.

Per-layer usage, the router's demand over its own capacity (after the routing adjustment of 0.25,
the memories' blockages and the supply straps):

===== ============== ============== ====================
Layer 850 MHz block  Derivative     Derivative over
                                    850 MHz
===== ============== ============== ====================
M2    15.3%          25.1%          1.64
M3    26.5%          40.8%          1.54
M4    29.9%          43.7%          1.46
M5    20.0%          29.2%          1.46
M6    30.1%          45.6%          1.52
M7    23.1%          35.3%          1.53
===== ============== ============== ====================

.. image:: ../doc/images/vlu_compact_gate_congestion.png
   :alt: Congestion map of the gate run, M2 to M4 left and M5 to M7 right
   :width: 60%

The map (``scripts/congestion_map.py``) colours each gcell by the route guides that cross its edges
over its tracks less the adjustment, the memories and the straps: blue below half, green, yellow,
red at 100% and white above; grey where the memories take M1 to M4. Its demand equals the router's
on every layer; its capacity counts the straps by area and is therefore a little higher than the
router's.

Reading
-------

- All 222 overflowing edges lie within the real capacity: the router reports that every one still
  has free tracks, and only the adjustment of 0.25 is exceeded.
- 215 of them are on M6. Over the line-bank columns M6 is the only horizontal layer (the memories
  take M2 and M4), and the east pins' wires cross the columns there. The 950 MHz grade's M6 straps
  at 2.7 um pitch took 37% of the M6 tracks: the router's M6 capacity is 318,285 against 342,559
  with the straps at the 850 MHz pitch (``runs/18``, run 2).
- The rest sit at the index buffers' pin edges and at the mouth of the channel between the buffers,
  the router's tightest place at (51.3, 99.2) um, 103% of what detailed routing can fill.
- The failing setup endpoint, ``u_splitter.lines_fit[0]``, is a chain of full adders that the
  850 MHz block also has; placement and global routing move it by tens of picoseconds from run to
  run, and repair after the tree closes it (``runs/18``).

Decision
--------

The outline of 2,300 by 690 stands: the overflow comes from the grid's M6 straps and the channel's
width, both inside the outline, and none exceeds the real capacity. The closure runs change the M6
straps and the channel (``runs/18``).
