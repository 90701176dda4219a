Integration notes
=================

The load unit is one hard block, ``vlu``, placed in the vector core between the register file on
its west side and the L2 and TLB ports on its east side. These notes give what the chip needs from
the block and what the block needs from the chip. Port functions and registers are in the
interface note; the floorplan and clocking note gives the sizes behind the figures here.

Block views
-----------

============================ ===============================================================
Item                         Value
============================ ===============================================================
Die                          148.392 x 220.59 um, core 144.072 x 216.27 um
Signal layers                M2 to M7 inside the block; M8 and M9 carry only supply
Supply pins                  VDD and VSS straps on M9 (13 each), and in the LEF also the M8
                             mesh straps (20 shapes each)
Pins                         west: ``dispatch_``, ``index_``, ``rf_``; east: ``req_``,
                             ``line_``, ``xlat_``; south: ``commit_``, ``fault_``, ``ahb_``,
                             ``scan_``; ``clk``, ``rst_n``, ``hclk``, ``hresetn`` near the
                             southwest corner
SRAMs inside                 16, typical-only views, so paths through them are estimates
============================ ===============================================================

The table is read from the final database and the LEF abstract of the layout built from the RTL of
commit 05a1952 with the scripts of commit 0422bbd. The files that the chip takes are listed under
Hand-off.

Hand-off
--------

Both steppings are handed off as the same nine files under the same names, so that the chip can
take the respin in place of the base. ``make views`` writes the base's set from
``build/layout/6_final.*`` and ``make views-respin`` writes the respin's from
``build/respin/6_final.*``. The GDS, netlist, database and DEF are copies of the layout's own files.
The LEF, Liberty, SPEF and SDC are written by ``flow/views.tcl`` in one session of the router a
corner, because a session with both corners loaded gives the fast view the slow clock-to-output.
The stamps and logs of these sessions are kept in ``build/views/work/``, and a set is written again
only when the content of its layout files, scripts or constraints changes.

===================== ================================================================ =====================
File in build/views   Content                                                          Target
===================== ================================================================ =====================
``base/vlu.gds``      GDS of the routed block with the kit's cells merged in. The      ``make views``
                      memories are empty cells, because the kit has no layout for
                      them.
``base/vlu.lef``      LEF abstract: signal pins on M4 to M7, VDD and VSS on M9 and on  ``make views``
                      the M8 mesh straps, obstructions on M1 to M7
``base/vlu_ss.lib``   Timing model at SS (library ``vlu_ss``, cell ``vlu``)            ``make views``
``base/vlu_ff.lib``   Timing model at FF (library ``vlu_ff``, cell ``vlu``)            ``make views``
``base/vlu.v``        Routed netlist, with the scan chains, tie cells, taps and        ``make views``
                      fillers
``base/vlu.spef``     Extracted parasitics with couplings, one file for both corners   ``make views``
``base/vlu.sdc``      Functional constraints with the port budgets below, each counted ``make views``
                      from a reference register of the routed clock tree
``base/vlu.odb``      The router's database of the routed block                        ``make views``
``base/vlu.def``      DEF of the routed block, for tools that do not read the database ``make views``
``respin/vlu.gds``    GDS of the routed respin                                         ``make views-respin``
``respin/vlu.lef``    LEF abstract of the respin                                       ``make views-respin``
``respin/vlu_ss.lib`` Timing model of the respin at SS (library ``vlu_ss``)            ``make views-respin``
``respin/vlu_ff.lib`` Timing model of the respin at FF (library ``vlu_ff``)            ``make views-respin``
``respin/vlu.v``      Routed netlist of the respin                                     ``make views-respin``
``respin/vlu.spef``   Extracted parasitics of the respin                               ``make views-respin``
``respin/vlu.sdc``    Functional constraints of the respin                             ``make views-respin``
``respin/vlu.odb``    The router's database of the respin                              ``make views-respin``
``respin/vlu.def``    DEF of the respin                                                ``make views-respin``
===================== ================================================================ =====================

The timing models are measured from the ports under ``constraints/vlu_views.sdc``, which sets no
port budget, driver or load, so the chip's own constraints apply at the boundary. The memories
inside have typical views only. The extraction rules hold a single model, so one SPEF serves both
corners.

Base and respin
~~~~~~~~~~~~~~~

The respin is a metal-only change of the routed base. Every cell keeps its master, place and
orientation, and the clock tree and the scan chains are those of the base. The function changes in
two ways, which the specification describes under Respin:

- Device hold: a burst of a page whose translation has ``xlat_device`` set is sent only once its
  load is the oldest at commit and has no recorded fault.
- FQ_FULL: ERROR bit 2, read through the STATUS and ERROR snapshot, is set when a fault ring of
  either slot fills and cleared by writing 1. In the base it reads 0.

The change rewires 15 spare cells of the core groups, 14 gates and one flop, each the free cell of
its kind nearest its target (``build/respin/reports/respin_spares.rpt``):

========================= =========================================== ===============
Function                  Spare groups and cells                      Distance
========================= =========================================== ===============
Device hold, slot 0       150: AND2, NAND2, OR2; 136: NAND2           0.1 to 3.4 um
Device hold, slot 1       0: AND2, NAND2, OR2; 137: NAND2             4.5 to 8.0 um
FQ_FULL flag              22: flop, INV, NAND2, AND2, NOR2            1.1 to 2.1 um
ERROR snapshot bit 2      8: NOR2, OR2                                3.4 to 3.6 um
========================= =========================================== ===============

Their 28 inputs are lifted from their tie cells, which stay in place and drive nothing. The wires
of the 58 nets whose pins change, those tie nets included, are removed, and the router joins the
nets again around the wires that stand, with no violation in either stepping. The change report
(``build/respin/reports/respin_summary.rpt``) gives:

======================================= =========== ===========
Figure                                  Base        Respin
======================================= =========== ===========
Worst setup at SS                       +55.3 ps    +55.3 ps
Worst hold at FF                        +6.8 ps     +6.8 ps
Setup through ``burst_base[0]`` at SS   +129.4 ps   +66.4 ps
Setup through ``burst_base[1]`` at SS   +124.5 ps   +63.1 ps
Router violations                       0           0
======================================= =========== ===========

The two sets of views differ as follows:

- ``vlu.lef`` has the same outline and pins. Its obstructions differ on M1 to M7 where nets were
  rerouted.
- ``vlu_ss.lib`` and ``vlu_ff.lib`` have the same pins and arcs. Their table values move by at most
  1.08 ps at SS and 0.59 ps at FF, the most on ``commit_oldest_tag``, which now feeds the hold.
- ``vlu.sdc`` has the same constraints and budgets. The budgets on ``clk`` name another register of
  the tree as their reference pin.
- ``vlu.v``, ``vlu.spef``, ``vlu.def``, ``vlu.odb`` and ``vlu.gds`` carry the rewired spares and
  the rerouted nets.

Spare cells and the proof
~~~~~~~~~~~~~~~~~~~~~~~~~

``vlu_spare`` instantiates the kit's cells directly, 296 groups on ``clk`` and 8 on ``hclk``, each
of one flop and six gates (INV, NAND2, NOR2, AND2, OR2 and AO21). In the RTL every input is tied
low and every output is left open, and the cells are kept by their ``keep`` attribute and by
``dont_touch`` in synthesis. The respin's patch gives the module a flag input and output and
connects them to the flop of group 22 alone (D takes the flag's next state, QN gives its
complement). Every other spare input stays tied low. In the layout the spare flops become scan
flops on the chains, and every tied input has a tie-low cell of its own beside it, so that a change
can lift one input at a time. There are 3,952 such inputs in the base (13 a group) and 3,924 in the
respin.

``make equiv-final`` proves the base's routed netlist equal to the frozen RTL, and ``make respin``
proves the respin's routed netlist equal to the patched RTL, with the same job. ``scan_en`` is held
at 0, ``scan_out`` is taken off both sides, and taps and fillers are dropped. The claim in the
checker's report (``build/respin/equiv/eco/report.json``) is one-way and leaves registers unpaired:
from every power-up state of the netlist the RTL can start in a state from which the 747 output bits
and the 1,940 pins of the 16 memories agree at every clock (3,310 points, all compared). The claim
names no register and no spare cell.

- An unused spare drives nothing in either design. In the layout a spare flop's output reaches only
  the next flop's scan input, which is not read while ``scan_en`` is 0. The unused spares therefore
  lie outside the cone of every compared point and are neither compared nor paired, and their tie
  cells are read as constants.
- The flag's flop lies in the cone of ``ahb_hrdata[2]``. It is matched through the relation between
  the registers that the checker's search finds, and the search pairs registers by name or by
  behaviour. The patch holds the flag in ``u_spare_core.g_group[22].u_flop``, so the flop has the
  same name in the RTL and in the layout, and the respin's proof takes about 25 s. On a copy of the
  respin's netlist with that one flop renamed, the proof ended without an answer, because the search
  found no relation within its 810 s share of the 900 s budget. The sign-off's ``rtl`` and
  ``equiv`` checks passed on the respin with the flop under that name.

Speed grade vlu_950
~~~~~~~~~~~~~~~~~~~

The 950 MHz grade is handed off as the same nine files under the same names, so that the chip can
take it in place of the 850 MHz block in the same slot. ``make views-950`` writes them into
``build/views/vlu_950/`` from ``build/vlu_950/layout/6_final.*``, with the timing models measured
under ``constraints/vlu_950_views.sdc`` and the constraints written from
``constraints/vlu_950_func.sdc``.

Against the 850 MHz abstract, ``make check-abstract-950`` finds the same outline and the same 1,768
signal pins, each with the same direction, layer and shape, because the grade's floorplan copies
the pins of the 850 MHz floorplan. The differences:

- ``vlu.lef``: the VDD and VSS pins are the M9 straps and the M8 mesh straps, as before, at the same
  pitch and offsets, but 2.0 um wide instead of 1.6. A chip grid that lands on the 850 MHz straps
  lands on these. The obstructions on M1 to M7 follow the grade's own routing.
- ``vlu_ss.lib`` and ``vlu_ff.lib``: the same pins and the same number of timing groups (3,464 at
  SS); their values are the grade's.
- ``vlu.sdc``: ``clk`` at 1.052 ns, the grade's port budgets (below), and the crossings and the
  core reset bounded to 1.052 ns.
- ``vlu.v``, ``vlu.spef``, ``vlu.def``, ``vlu.odb`` and ``vlu.gds``: the grade's own netlist and
  layout, stepping B's function (the respin's), synthesized and laid out afresh.

The chip's constraints for the grade owe the block no more than these core-clock budgets: 475 ps
in for dispatch, index, translation responses and ``req_credit``, and each way for commit and
fault; 421 ps out for the register-file write and in for line return; 528 ps out for requests.
AHB-Lite keeps 1,250 ps each way on ``hclk``.

Compact derivative vlu_compact
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact derivative is handed off as the same nine files under the same names, for the
cost-reduced derivative's slot of 128.52 by 191.0 um. ``make views-compact`` writes them into
``build/views/vlu_compact/`` from ``build/vlu_compact/layout/6_final.*``, with the timing models
measured under ``constraints/vlu_views.sdc`` and the constraints written from
``constraints/vlu_func.sdc``, as for the 850 MHz block.

It is not a drop-in for the 850 MHz block. Against the 850 MHz abstract (``scripts/compare_abstracts.py``
on the two LEFs, which fails them, as it must for a new outline):

- ``vlu.lef``: SIZE 128.52 BY 190.62 (148.392 BY 220.59). The same 1,770 pin names and directions,
  and every signal pin the same shape. The 1,609 west and east pins keep their layers and their
  order along each edge, at places scaled to the 186.3 um edges; of the 159 south pins, 51 changed
  between M5 and M7, and all stand in a new order (AHB-Lite, commit, fault, with the scan pairs at
  7.5 um). The VDD and VSS pins are M9 straps at the same 10.8 um pitch and 4.0 um offset, 2.0 um
  wide (1.6), with 11 and 12 M9 shapes (13 each) and 17 M8 shapes each (20).
- ``vlu_ss.lib`` and ``vlu_ff.lib``: the same pins and the same number of timing groups; their
  values are the derivative's.
- ``vlu.sdc``: the 850 MHz constraints, unchanged.
- ``vlu.v``, ``vlu.spef``, ``vlu.def``, ``vlu.odb`` and ``vlu.gds``: the derivative's own netlist and
  layout, stepping B's function (the respin's), synthesized and laid out afresh.

The chip's constraints owe the derivative the 850 MHz block's budgets, listed below. The tree of
``clk`` starts at the southwest pin, as in the 850 MHz block; its insertion delay is 279.7 ps at SS
with OCV derates, with 59.9 ps of skew, on the routed derivative (``make check-clock-compact``).

Low-power stepping vlu_lp
~~~~~~~~~~~~~~~~~~~~~~~~~

Stepping C is a drop-in for the 850 MHz block ``vlu``: the same slot, outline, pins and
constraints, stepping B's function at every port and register, and the same nine files under the
same names. ``make views-lp`` writes them into ``build/views/vlu_lp/`` from
``build/vlu_lp/layout/6_final.*``, timed as the 850 MHz block's are. Against the 850 MHz abstract
(``make check-abstract-lp``, which must pass, and its bad case, which must fail):

- ``vlu.lef``: the same outline and the same signal pins, shape for shape, as the 850 MHz LEF; the
  supply straps are the 850 MHz grid's.
- ``vlu_ss.lib`` and ``vlu_ff.lib``: the same pins and timing groups; their values are the
  stepping's.
- ``vlu.sdc``: the 850 MHz constraints, unchanged.
- ``vlu.v``, ``vlu.spef``, ``vlu.def``, ``vlu.odb`` and ``vlu.gds``: the stepping's own netlist and
  layout, with a clock gate in front of each of the 24 memory clock pins.

What the chip sees differently:

- Power on the workload falls below 75 mW at SS (the README gives the measured figure). Most of
  the saving is the memory views' clock-pin energy, which the views charge on every edge, enabled
  or not. A real memory's idle clock energy differs, so the chip's own memory models decide the
  real saving.
- ``rf_data`` bytes whose ``rf_be`` bit is clear may differ from the 850 MHz block's in the same
  write. The interface gives them no value, but a chip test that compares ``rf_data`` against a
  recording of ``vlu`` must mask it with ``rf_be``.
- The tree of ``clk`` starts at the southwest pin, as in ``vlu``; its insertion delay at SS with
  OCV derates is 290.0 ps with 71.0 ps of skew on the routed stepping (``make check-clock-lp``),
  against 289.3 ps and 62.5 ps for ``vlu``.

Clocks and resets
-----------------

- ``clk`` (1.176 ns) and ``hclk`` (2.5 ns) are asynchronous. Every path between them ends in a
  synchronizer or in a word held by a handshake, and is bounded in the constraints to one core
  period.
- The tree of ``clk`` starts at the southwest pin; its insertion delay is 289.3 ps at SS with OCV
  derates on the routed block (clock check on the extracted final layout), which the chip's tree
  must balance against the neighbours of the block's ports.
- ``rst_n`` and ``hresetn`` are asserted asynchronously and released through two-flop
  synchronizers inside the block. The core reset's assertion reaches ``dispatch_ready`` and
  ``req_valid`` without a clock, so the chip must not time that path as a clocked one.
- After a core reset the L2 and TLB must deliver every response to requests accepted before the
  reset before they grant the first credit, and the register file must send no index beat of a
  load dispatched before it.

Port budgets
------------

The block was closed against external delays counted from the mean clock arrival at its port
registers: 530 ps in for dispatch, index, translation responses and ``req_credit``, 470 ps out for the register-file write, 470 ps in for
line return, 590 ps out for requests, 530 ps each way for commit and fault, and 1,250 ps each way
for AHB-Lite. The chip owes the block no more than these. Inputs were driven by BUFx4 and outputs
loaded with 5 fF.

Test
----

- ``scan_en`` shifts 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]`` at 100 MHz. Chains 0 to
  14 hold the core's flops and chain 15 the fabric's. Every scan flop inverts.
- Clock gates are transparent while ``scan_en`` is high.
- ``scan_en`` is timed in the shift mode, with the shift budget of 2 ns against both clocks. At the
  10 ns shift period its network keeps +7,482 ps of setup at SS and +32.8 ps of hold at FF on the
  routed base (run record 11).

Power
-----

The whole sign-off runs of commit 9a4c680 gave 107.2 mW at SS on the bench's workload and a static
IR drop of 2.61% of the supply (16.4 mV) over the block's own grid fed at its M9 pins, for the base
and the respin alike. The memories count 2 mW each, because their views are typical only, so both
figures are estimates. The chip grid's drop adds to this. The low-power stepping measured 62.4 mW
and a drop of 1.43% (9.0 mV) in the release run of 1.3 (``runs/22``).
