Floorplan and clocking
======================

The load unit is closed flat in one rectangle, taller than wide, with the data flowing from west to
east and back. Dispatch, index beats and the register-file writes sit on the west edge, the L2 and
TLB traffic on the east edge, and commit, faults, configuration and scan on the south edge. The
index buffers feed the address generators from the west, the splitter with its split lists and
element maps sits at the centre, and the line banks with the extract crossbar take the east side.
The write port's output register returns the rows to the west edge.

The outline was sized on the synthesized netlist of commit 0e4e996 (64,131 cells, LANES = 8, 304
spare groups) and its placement, and the frozen RTL of commit 05a1952 (64,462 cells) keeps it.
The layout is built in stages, each starting from the previous stage's database. The current
layout is built from the RTL of commit 05a1952 with the scripts of commit 0422bbd, and the figures
below are read on it. The layout was rebuilt from a clean checkout of commit 9a4c680 for the whole
sign-off runs of both steppings (run record 12) and gave the same figures. Figures that name an
earlier netlist are marked so.

Outline
-------

Utilization is the area of the standard cells (scan flops, spares, ties and taps included) plus the
macros, over the core area, on the placed design before the clock tree. We sized the core for 52%
from the placed areas below, read from the placed database of the netlist of commit 0e4e996.

=============================================== ========= =====================================
Item                                            Area um2  Note
=============================================== ========= =====================================
Logic cells                                     5,031.3   49,657 cells
Flops, swapped for their scan twins             4,553.9   12,491 flops, spare flops included
Spare gates                                     128.5     1,824 gates in 304 groups
Tie cells, one for each tied input              199.1     4,553 cells, most of them on spares
Placement repair                                319.6     4,284 buffers
Taps and end caps                               182.6     6,262 cells
Macros                                          5,794.5   16 memories, by their LEF outlines
Placed total                                    16,209.7
=============================================== ========= =====================================

The core area is 16,209.7 / 0.52 = 31,173 um2. At 1.5:1 that gives a width of 144.2 um, which we
round to 2,668 sites (144.072 um), and a height of 801 rows (216.27 um), so the aspect is 1.501. A
margin of 2.16 um (eight rows) on every side gives a die of 148.392 x 220.59 um (32,734 um2). The
placed design measures 52.0%.

The outline is fixed at RTL freeze. A later netlist changes the utilization, not the outline, and
the floorplan check fails once it moves more than 1.5 points from 52%.

Pins
----

Each interface keeps to one edge, so that its registers sit at the edge they serve. The table is
read from the placed database of the current layout.

============================ ======= ====== ============== ===========
Ports                        Edge    Pins   Average pitch  Slots used
============================ ======= ====== ============== ===========
``dispatch_``, ``index_``,   west    976    0.20 um        24%
``rf_``, ``clk``, ``rst_n``
``req_``, ``line_``,         east    633    0.29 um        16%
``xlat_``
``commit_``, ``fault_``,     south   159    0.91 um        6%
``ahb_``, ``scan_``,
``hclk``, ``hresetn``
============================ ======= ====== ============== ===========

- West and east pins use M4 and M6, south pins M5 and M7. At two tracks between pins an edge offers
  18 places a micron, so even the west edge is only a quarter full.
- ``clk`` and ``rst_n`` sit on the west edge and ``hclk`` and ``hresetn`` on the south edge, each
  within 12 um of the southwest corner.
- The AHB-Lite pins keep to the first 55 um of the south edge, towards the clock pin of the fabric
  side of the configuration unit.
- The scan pins stand in pairs (``scan_in`` then ``scan_out``) at a pitch of 7.5 um along the south
  edge, west to east. Chain 15, the fabric chain, is westmost, followed by chains 0 to 14.

Macros
------

Every memory has its pins on one vertical edge, on M4. R0 keeps them on the west edge and MY turns
them to the east. Positions are lower-left corners in die coordinates, on a grid of 0.432 um (sites
and M5 tracks) by 2.16 um (rows and M4 tracks), as placed in the current layout.

============================ ============== =========== ======================================
Instances                    Orientation    Position    Placement
============================ ============== =========== ======================================
``u_index_buffer[0:1]``      MY             12.096,     West, one above the other about
                                            58.320 and  mid-height, pins facing east to the
                                            114.480     address generators
``u_split_list[0:1]``        R0             74.304,     Centre, one stack with the element
                                            88.560 and  maps, pins facing west to the splitter
                                            103.680
``u_element_map[0:1]``       R0             74.304,     Centre, above the split lists
                                            118.800 and
                                            127.440
``u_line_bank[0:3]``         R0             112.320,    East, west column, banks 0 to 3 from
                                            43.200 up   the bottom, 34.56 um apart
``u_line_bank[4:7]``         R0             127.872,    East, east column, banks 4 to 7
                                            43.200 up
``u_fault_queue[0:1]``       R0             65.232 and  South, side by side
                                            76.896,
                                            15.120
============================ ============== =========== ======================================

Channels and keep-outs
----------------------

- The west channel (9.9 um) carries the wires of the west pins past the index buffers, and the
  9.4 um channel between the two buffers lets the address generators reach the west edge.
- The bank columns stand 7.2 um apart, so the pins of the east column face a channel of their own.
  The east channel is 10.0 um and the south channel 13.0 um.
- Rows are cut 1.08 um around every macro.
- Every pin edge keeps a strip of rows under a soft blockage, which global placement leaves empty
  for the hold buffers of the memory inputs (50 ps of hold at every corner). A strip is deep enough
  for five BUFx2 an input pin at 60% fill, and at least 1.08 um. The depths below are those of the
  floorplan run of the current layout.

===================== ============ ============= ===========
Memory                Input pins   Pin edge      Strip depth
===================== ============ ============= ===========
fakeram7_64x256       264          46.8 um       4.11 um
fakeregfile_128x64    144          33.6 um       3.12 um
fakeram7_64x28        36           6.0 um        4.38 um
fakeram_32x46         53           11.2 um       3.45 um
fakeram7_64x21        29           11.2 um       1.89 um
===================== ============ ============= ===========

After placement the fullest strip, that of the first split list, is 3% taken, by cells that
legalization pushed in (floorplan check on the placed database).

Power grid
----------

=========== ========= ========= ============================================================
Layer       Width um  Pitch um  Role
=========== ========= ========= ============================================================
M1, M2      0.018     0.27      Rails on every row edge
M5          0.12      5.4       Straps, a pair every 20 rows
M6          0.288     5.4       Straps
M7          0.544     10.8      Under the M9 straps, to lift M6 to M8
M8          1.6       10.8      Mesh
M9          1.6       10.8      Mesh, and the block's supply pins
M5 (macro)  0.12      1.08      Over every memory, to its M4 supply bars
=========== ========= ========= ============================================================

M6 and M8 both run horizontally, so M8 cannot land on M6 directly. We added M7 straps under the
M9 straps to carry the lower grid up to the mesh. They take 11% of the M7 tracks. The M6 to M7 vias
use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, as the kit's spacing rules and the GDS
merge need. M8 and M9 take the resistance of the extraction rules (8.4e-3 and 8.9e-3 per um),
because the platform gives them none.

We chose the pitches by the static drop that the router reports on the placed design, with every
memory at 2 mW as in the locked limits and inputs toggling at 0.2 a cycle (112 mW in all on an
earlier netlist, where the table below was measured). The limit is 3%.

======================================================= ========= =========
Grid                                                    VDD drop  VSS drop
======================================================= ========= =========
Mesh at 21.6 um, memories on the core M5 straps only    3.26%     3.43%
Mesh at 21.6 um, dense M5 over the memories             2.68%     2.81%
Mesh at 10.8 um, dense M5 over the memories (adopted)   1.12%     1.15%
======================================================= ========= =========

The worst drop sat on the small memories at the centre and the south, whose current had to travel
along M6 to the next M7 strap. On the current placed design (96 mW in all) the adopted grid drops
1.04% on VDD and 1.50% on VSS, and the worst VSS drop is again at the first split list. The sign-off
run takes the workload's activity, so these figures are an estimate.

Placement and timing
--------------------

- A first global placement, without timing, gives the spares and the scan chains their places.
- Spare groups are then fixed, each input gets its own tie cell, and the chains are stitched.
- A timing-driven and routability-driven pass at a target density of 0.60 follows, then design
  repair and legalization.
- ``scan_en`` stays free during placement and repair, so that it gets a buffer tree, and is held
  at 0 again for the reports.

The placed figures come from the placement run of the current layout. Its log gives the
utilization, the slacks and the drop, and the issue register's slack is read on its database with
the same estimate.

=============================== ==================
Placed figure (SS, func)        Value
=============================== ==================
Utilization                     52.1%
Worst setup slack               +29.9 ps
Total negative slack            0, no failing endpoint
Issue register of the splitter  +169.8 ps at its worst bit
IR drop estimate (2 mW a macro) 9.45 mV worst, on VSS
=============================== ==================

The worst endpoint is ``u_extract.current_vd[0]``, and the issue register's worst bit is
``u_splitter.issue_count[4]``. Clocks are ideal here, so hold is not judged yet. A global route of
the placed database with the routing stage's layers, adjustment and bank blockages leaves 8 gcell
edges over their reduced capacity by 9 tracks, none over the real one, and 725 mm of wire.

Scan chains
-----------

- After the floorplan, every plain flop with a scan twin is rebuilt as that twin under its own
  name, with its enable on ``scan_en``. Only the four flops of the two reset synchronizers stay
  plain, because no scan flop has an asynchronous reset.
- After the first placement the 12,319 core flops are cut into 15 vertical stripes of equal count.
  Each chain walks up the west half of its stripe and down the east half, so it starts and ends
  near its pin pair. The 162 fabric flops make chain 15.
- The scan flops have only QN, so every chain inverts at each flop.
- A synchronizer's first stage never ends a chain. Where the walk would end on one, the last flop
  of the chain that is none moves to the end.

The chain lengths are those stitched in the placement run of the current layout.

============= ======== ===========
Chains        Clock    Flops each
============= ======== ===========
0 to 14       clk      821 or 822
15            hclk     162
============= ======== ===========

Spare cells
-----------

A spare group is one scan flop and six gates (0.79 um2), and each of its 13 inputs has a tie cell
beside it. The package gives 296 core groups on ``clk`` and 8 fabric groups on ``hclk``. The
places below are read from the placed database of the current layout.

- One core group sits beside the splitter's issue register. The other 295 stand on an even grid
  over the whole core, the macros included, in 21 rows of 14 or 15. The pitch is about 10.3 um
  upwards and 9.6 to 10.3 um across. A point over a macro is served by the groups around it.
- The floorplan check finds every point of the core within 20.0 um of the far corner of an unused
  core spare of each kind (flop, INV, NAND2, NOR2, AND2, OR2, AO21), inside the 25 um reach. A spare
  that a later stepping wires no longer counts. On the respin's final database, with 15 cells used
  in six groups, the figure is still 20.0 um, and within 25 um of each used group it is 11.5 um at
  most (run record 11).
- One fabric group sits beside the STATUS register of the fabric side, and the other seven ring the
  fabric registers at their mean distance from its centre.
- On the routed netlist of the current layout the 304 groups hold 239.3 um2, which is 2.131% of
  the cell area (11,232.0 um2), or 3.67% with their tie cells. Two percent of that area is
  224.6 um2, which takes 286 groups. The grid follows the count, so only the package constants
  change. The respin's 15 used cells leave 238.0 um2, or 2.119%.

Clocking plan
-------------

- ``clk`` enters on the west edge within 12 um of the southwest corner. Its 12,321 flops and the
  24 memory clock pins (each line bank has a read and a write clock) centre at (68.5, 100.9) um on
  the placed database.
- The trunk runs north up the west channel to the channel between the index buffers, turns east at
  110.3 um and runs through it to that centre. Routed, it is about 182 um long. Up the channel it
  takes 80 um of M7 and 21 um of M5, and eastwards it runs on M6 for 61 of its 71 um. It keeps
  double spacing, because the kit's width table has no double width. The tree is built from the
  end of the trunk.
- The memory clock pins hang on the register tree, not on a tree of their own, so that memories and
  flops are clocked together. The design review allows 350 ps of insertion and 80 ps of skew over
  all sinks.
- ``hclk`` enters on the south edge within 12 um of the corner. Its 164 registers centre at
  (65.2, 6.8) um, along the south edge about 53 um east of the pin, so it gets a small tree of its
  own and no trunk.

Clock tree and routing
----------------------

Three more stages follow placement, each from the database of the one before, and a check of our
own judges the clock tree on the latest of them.

================ ============================== ================================================
Stage            Script                         Writes
================ ============================== ================================================
Clock tree       ``flow/cts.tcl``               ``4_cts``
Routing          ``flow/route.tcl``             ``5_1_global.odb`` after global routing, then
                                                ``5_route``
Finish           ``flow/finish.tcl``            ``6_final`` as database, DEF, netlist and GDS
Clock check      ``scripts/clock_tree.tcl``     verdicts and a figure line, exit 1 on a miss
================ ============================== ================================================

Clock tree
~~~~~~~~~~

- Before the tree every port but the clocks and ``scan_en`` gets a buffer (1,727 in all), because
  sign-off wants one between each switching port and its logic, and placement leaves 1,762 of the
  1,765 other ports wired straight into logic. The buffer at each port is kept from later repair,
  which had taken out the one on ``hresetn``. On an earlier netlist the port buffers cost about
  20 ps of worst setup slack after routing.
- Three BUFx16f buffers form the trunk: one beside the ``clk`` pin, one where the west channel meets
  the channel between the index buffers (6.9, 110.6), and the root at the centre of the sinks,
  (69.1, 101.1) on the current layout. They are locked before the tree is built, because the tree
  builder otherwise pulls every buffer it finds on the net to the centre.
- The tree below the root is built of SLVT buffers with a skew limit of 40 ps. The builder adds 588
  buffers (544 of them leaves, eight levels at most), so that ``clk`` has 607 with the trunk and
  the memory buffers, and ``hclk`` gets seven. It balances the five clock gates (256 to 588
  registers each) against the rest of the tree. Built as separate trees, the gated registers came
  about 200 ps after the others.
- The 24 memory clock pins come off ``clk`` before the tree. Afterwards each memory gets a BUFx12f
  of its own beside its pins, driven from the net above the nearest leaf that no clock gate stands
  behind. A memory clock pin loads 25 fF, as much as fifty flops, and memories hung directly on a
  leaf arrived up to 60 ps after the flops.
- The trunk and every tree net above the leaves keep double spacing on M4 to M7. The kit's width
  table has no double width, so the router wrote double-width wires as taper and we dropped it.
  On the current layout the router could not keep the spacing at one place, and wrote 17 um of
  such wire as taper.
- With the tree built the constraints are read again, so that the port budgets follow the mean
  arrival. Setup is repaired at SS and hold at FF with 10 ps of margin, and again on the global
  routes. ``scan_en`` stays free during repair, so that the shift paths get their hold buffers too.

The check measures every register clock pin of ``clk`` and every memory clock pin at SS, on the
placement estimate before routing and on extracted wires after it, with the constraints' OCV
derates. Insertion is the latest late arrival at any sink, and skew is that arrival less the
earliest early arrival, with no credit for a common path. A sink without a clock fails the check. The case ``tests/cases/clock_tree_bad`` cuts a fault
queue off the clock and puts eight small buffers ahead of one leaf, and the check must fail on
sinks, insertion and skew.

Routing
~~~~~~~

- Signals route on M2 to M7, with a quarter of every layer held back in global routing.
- The line banks' pins stand three M4 tracks apart. The router first reached them with vias, whose
  M5 landings collided along the pin column, and it stopped with 2,833 violations there. M5 is
  therefore blocked over each bank's pin column, from 0.1 um inside the bank's edge to 0.3 um
  (six M5 tracks) outside it, so that the pins are reached on M4 and no via lands beside them.
- The block stops short of the halo on purpose. A block over the whole halo took the vertical M5
  tracks beside the column, and on the larger netlist the router then stopped with 312 violations
  along the west bank column.
- Detailed routing starts only when setup misses by at most 30 ps on the global routes.
- The routing stage fails when the router leaves any violation, and saves that layout as
  ``5_route_unclosed`` for study instead of passing it to the finish stage.
- The kit's technology LEF has no antenna rules and the library has no diode, so the antenna checks
  find nothing. A finding would be cured with metal bridges.
- Filler cells of all three thresholds close the rows. Decap cells are left out, because placed
  after routing they can break spacing to the wires. KLayout merges the GDS with the platform's
  layer map, and the memories, which have no layout in the kit, stay empty.

The figures below come from the clock-tree, routing and finish runs of the current layout, and
from the clock check on its ``4_cts``, ``5_route`` and ``6_final`` databases. Run times are the
spans between the ends of the stage logs, with three layouts running side by side on four threads
each.

=================================== ============ ============ ============ ============
Figure                              Clock tree   Global route Routed       Final
=================================== ============ ============ ============ ============
Worst setup slack at SS             +36.5 ps     +43.2 ps     +52.1 ps     +52.1 ps
Worst hold slack at FF              +10.0 ps     +10.0 ps     +8.5 ps      +8.5 ps
Insertion delay (clock check)       302.6 ps                  289.3 ps     289.3 ps
Skew over all sinks (clock check)   64.3 ps                   62.5 ps      62.5 ps
Hold buffers added                  5,690        1,184
Utilization                         54.4%        54.8%        54.8%        54.8%
Gcell edges over real capacity                   0
Router violations                                             0
Run time                            145 s        191 s in all              58 s
=================================== ============ ============ ============ ============

Every total negative slack is zero after repair. Before it, the tree left setup at +5.9 ps with no
failing endpoint and hold at -50.3 ps, worst on the paths from the translation response inputs
into the splitter's response register. Global routing ends with 33 gcell edges over their reduced
capacity and none over the real one.

Detailed routing is down to 528 violations after its first five passes, about 84 s in, and its
last passes clear them. It leaves 578.4 mm of signal wire and 815,864 vias. The finish stage adds
fillers only, so the router's count was not taken again on the final layout.

The clock check reads the placement estimate at the clock tree and extraction after routing, with
the constraints' OCV derates. On the routed layout the latest sink is a spare flop and the
earliest the clock of the second element map, so a memory clock pin sets one end of the skew.

The sign-off figures of this layout are in the README and the release record (``runs/24``).

Running the flow
----------------

Each stage runs from the repository root as one call of the router on its script, and writes a
database and a DEF under the layout folder.

================ ===================================== ==========================================
Stage            Script                                Writes
================ ===================================== ==========================================
Floorplan        ``flow/floorplan.tcl``                ``1_floorplan``
Power grid       ``flow/pdn.tcl``                      ``2_pdn``
Placement        ``flow/place.tcl``, with              ``3_place`` and its netlist ``3_place.v``
                 ``flow/spares.tcl`` and
                 ``flow/scan.tcl``
Check            ``scripts/check_floorplan.tcl``       verdicts, exit 1 on any failure
================ ===================================== ==========================================

====================== ================================== ======================================
Variable               Default                            Meaning
====================== ================================== ======================================
``VLU_NETLIST``        ``build/synth/vlu.v``              Synthesized netlist
``VLU_SDC``            ``constraints/vlu_func.sdc``       Functional constraints
``VLU_LAYOUT_DIR``     ``build/layout``                   Databases, DEFs and reports
``VLU_CHECK_LAYOUT``   ``3_place.odb`` in the layout      Database that the check reads
                       folder
``VLU_GRADE_SETTINGS`` none                               A speed grade's settings file, read
                                                          after ``flow/settings.tcl``
====================== ================================== ======================================

On four threads the floorplan takes 3 s, the power grid 2 s and placement 33 s. The check holds
the placed design to the frozen outline, the utilization, the macro orientations, the keep-outs,
the pin edges, the routing layers, the chains and the spare reach. Run on a final database
(``VLU_CHECK_STAGE=final``), it takes the placed utilization from the placed check's figures file
and, for the respin, requires the cell area of the base's final database. The case
``tests/cases/floorplan_bad`` damages a placed design in six of these ways, and the check must fail
on each.

Speed grade vlu_950
-------------------

The 950 MHz grade keeps this outline, the pin plan, the macros' places and orientations, the hold
strips, the channels, the spare grid, the chains and the clock tree's plan. Its settings file,
``flow/vlu_950/settings.tcl``, changes three things and leaves the stage scripts as they are.

**Grid.** The 850 MHz grid would drop about 2.92% at the grade's power (design review V2), and its
worst drop sat at the small memories (the element maps, 6 um tall, under one M6 strap of each net).
The grade's grid:

=========== ========= ========= ==================================================================
Layer       Width um  Pitch um  Change from 850 MHz
=========== ========= ========= ==================================================================
M5          0.12      2.7       Half the pitch
M6          0.288     2.7       Half the pitch: two or three straps of each net over every memory
M7          0.64      10.8      The widest that rule M7.W.2 allows (0.544 before), centred under
                                the M9 straps as before
M8          2.0       10.8      The widest that the kit allows (1.6 before)
M9          2.0       10.8      The same pitch and offset (4.0 um), so that the chip's grid meets
                                the abstract where it met the 850 MHz one
M5 (macro)  0.12      1.08      Unchanged
=========== ========= ========= ==================================================================

The flow's estimate at placement, with inputs toggling at 0.2 a cycle and each memory at 2.24 mW,
fell from 1.19% on VDD and 1.71% on VSS (the grade's netlist on the 850 MHz grid) to 0.67% and
0.73% on the grade's layout, and the sign-off's drop on the workload is 1.72% (10.8 mV) against the
850 MHz grade's 2.61% (``runs/15``, ``runs/16``). An M7 strap may be at most 0.64 um wide by rule
M7.W.2, which the technology LEF does not state; a first try at 0.816 um failed the sign-off's DRC.
The denser M5 and M6 straps took routing resources, with no overflow after global routing.

**Memories' power.** Each memory is taken at 2.24 mW in the estimate, as in the grade's limits.

**Utilization bars.** In the fixed outline the floorplan check holds the grade to at most 56%
placed and at most 60% final (design review V4), in place of the 850 MHz target. The grade placed
at 52.1% and ends at 54.8% with the tree, the hold buffers and the repairs.

The grade runs the same stages with ``VLU_NETLIST``, ``VLU_SDC``, ``VLU_LAYOUT_DIR`` and
``VLU_GRADE_SETTINGS`` set by ``make grade-950``; its databases and reports are in
``build/vlu_950/layout``.

Compact derivative
------------------

The derivative ``vlu_compact`` (Specification, Compact derivative) is laid out again in a slot a
quarter smaller, with the 850 MHz block's arrangement by edge. Its settings file,
``flow/vlu_compact/settings.tcl``, holds every value that differs, and the stage scripts find the
macros, pins and straps by query as for the 850 MHz block. The figures below name their runs in
``runs/17`` and ``runs/18``.

**Outline.** The slot is 128.52 by 191.0 um and at most 24,550 um2. A core of 2,300 sites by 690
rows (124.2 x 186.3 um, aspect 1.500) with the 850 MHz margin of 2.16 um gives a die of
128.52 x 190.62 um, 24,498.5 um2, inside the slot in width, height and area. The 850 MHz block's
placed total of 16,210 um2 would fill 70.1% of that core; the derivative's netlist placed at 70.2%
and ends at 73.7% with the tree, the hold buffers and the repairs, under the bars of 72% and 76%
(design review C4). The floorplan check holds the die to the slot, the core to 1.5:1 and the
utilization to the bars.

**Gate run.** The derivative's netlist was placed and globally routed in this outline before the
outline was kept (design review C2). The first grid, the 950 MHz grade's, overflowed 222 gcell
edges against the router's reduced capacity, 215 of them on M6 over the line banks and at the
index buffers' pin edges: over the banks M6 is the only horizontal layer, and the grade's M6 straps
at 2.7 um took 37% of its tracks there. None of the overflow exceeded the real capacity. The
outline stood; the grid's M6 straps went back to the 850 MHz pitch at almost twice the width, and
the channel between the index buffers widened, which left 22 edges. Per-layer usage on the
router's capacity, placed database routed globally before the clock tree:

=========== ============= ================ ================== ===========================
Layer       850 MHz block Gate run (first  Closing floorplan  Derivative over 850 MHz,
                          grid)                               closing floorplan
=========== ============= ================ ================== ===========================
M2          15.3%         25.1%            24.8%              1.62
M3          26.5%         40.8%            41.3%              1.56
M4          29.9%         43.7%            42.9%              1.44
M5          20.0%         29.2%            31.2%              1.56
M6          30.1%         45.6%            45.9%              1.52
M7          23.1%         35.3%            33.8%              1.46
Overflow    9 edges       222 edges        22 edges
=========== ============= ================ ================== ===========================

Demand over capacity on M2 to M4 rose by 1.44 to 1.62, more than the plan's 1.26 from wire length
and free area alone and close to its 1.5 for pin access, which follows the cells' density. The
fullest places are the index buffers' pin edges and the channel between the buffers on M2 to M4, and
a band just east of the index buffers on M5 to M7, where the address generators' wires turn north
and south.

.. image:: images/vlu_compact_gate_congestion.png
   :alt: Congestion map of the gate run: M2 to M4 left, M5 to M7 right, index buffers west, line banks east
   :width: 45%

.. image:: images/vlu_compact_closing_congestion.png
   :alt: Congestion map of the closing floorplan: the M6 overflow over the line banks is gone
   :width: 45%

Each map colours a gcell by the guides that cross its edges over the layers' tracks less the
routing adjustment and the supply straps: blue below half, green, yellow, red at 100%; grey where
memories take M1 to M4. ``make compact-gate`` draws it (``scripts/congestion_map.py``).

**Macros.** The same arrangement by edge, with places derived for 186.3 um edges. Positions are
lower-left corners in die coordinates, on the 0.432 um by 2.16 um grid, from the closing floorplan.

============================ ============== =========== ======================================
Instances                    Orientation    Position    Placement
============================ ============== =========== ======================================
``u_index_buffer[0:1]``      MY             12.096,     West, one above the other about
                                            41.040 and  mid-height, pins facing east
                                            101.520
``u_split_list[0:1]``        R0             64.368,     Centre, one stack with the element
                                            73.440 and  maps, pins facing west to the splitter
                                            88.560
``u_element_map[0:1]``       R0             64.368,     Centre, above the split lists
                                            103.680 and
                                            112.320
``u_line_bank[0:3]``         R0             92.448,     East, west column, 34.56 um apart
                                            28.080 up
``u_line_bank[4:7]``         R0             108.000,    East, east column
                                            28.080 up
``u_fault_queue[0:1]``       R0             55.296 and  South, side by side
                                            66.960,
                                            15.120
============================ ============== =========== ======================================

**Channels and strips.** The west channel (9.9 um), the east channel (10.0 um), the south channel
(13.0 um), the bank columns' spacing (7.2 um) and the row cuts (1.08 um) keep the 850 MHz widths:
each is set by the pins or wires per micron of the edge it serves, which the shorter edges do not
lower. The channel between the index buffers is 13.7 um (9.4 um at 850 MHz): the 976 west pins
stand on 186.3 um of edge instead of 216.3 um, and the first gate run's tightest place was at its
mouth. The hold strips keep the 850 MHz depths (4.11, 3.12, 4.38, 3.45 and 1.89 um by memory),
since they follow each memory's input pins and edge alone. The centre, between the index buffers'
pin edge and the west bank column, is 47.1 um (67.0 um at 850 MHz), of which 37.7 um are rows
outside the strips.

**Pins.** The west and east pins keep the 850 MHz order along each edge: each pin keeps its layer
and shape, its place along the edge is scaled from the 850 MHz core to this one and moved up to the
next free track, so that no pin passes another and pins on one layer keep the 850 MHz floorplan's
least spacing on that edge. The south edge is ordered anew, west to east: ``hclk`` and ``hresetn``
within 12 um of the corner, the AHB-Lite pins in the first 48 um, the commit pins from 48 to 86 um
under the commit logic, and the fault pins from 86 um, by the fault queues. The 16 scan pairs keep
the 7.5 um pitch (120 um, centred on the edge), among the other pins on their own tracks.

============================ ======= ====== ============== =============================
Ports                        Edge    Pins   Average pitch  Order
============================ ======= ====== ============== =============================
``dispatch_``, ``index_``,   west    976    0.18 um        the 850 MHz block's
``rf_``, ``clk``, ``rst_n``
``req_``, ``line_``,         east    633    0.25 um        the 850 MHz block's
``xlat_``
``commit_``, ``fault_``,     south   159    0.77 um        AHB-Lite, commit, fault; scan
``ahb_``, ``scan_``,                                       pairs at 7.5 um
``hclk``, ``hresetn``
============================ ======= ====== ============== =============================

The floorplan check compares the west and east order with the 850 MHz floorplan's DEF, holds each
pin to its edge and to its range along the edge, and fails a case in which two west pins trade
places (``tests/cases/pin_order_bad``).

**Grid.** The cells' current a square micron of rows rises by half (design review C1). The
850 MHz block's sign-off drop of 16.4 mV (2.61%) sits at the small memories at the centre, whose
current reaches M7 along the M6 straps over them; scaled by half, it is 24.6 mV (3.9%) at the
850 MHz pitches, over the 18.9 mV limit. The derivative's grid lowers the resistance of that path
and of the rows' path to it:

=========== ========= ========= ============== ===============================================
Layer       Width um  Pitch um  Conductance    Change from 850 MHz
                                over 850 MHz
=========== ========= ========= ============== ===============================================
M5          0.12      2.7       2.0            Half the pitch
M6          0.544     5.4       1.89           Almost twice the width (0.64 um is the widest
                                               that rule M6.W.2 allows)
M7          0.64      5.4       2.35           The widest that rule M7.W.2 allows, at half
                                               the pitch: every other strap under an M9 strap
M8          2.0       10.8      1.25           The widest that the kit allows
M9          2.0       10.8      1.25           The widest that the kit allows; pitch and offset
                                               (4.0 um) kept
M5 (macro)  0.12      1.08      1.0            Unchanged
=========== ========= ========= ============== ===============================================

Every layer below the mesh gains at least 1.89 times the 850 MHz conductance over the logic,
against the 1.5 that C1 asks, and no memory lies more than 2.7 um of M6 from an M7 strap (5.4 um
at 850 MHz). The prediction: if the drop follows the M6 straps' conductance alone,
24.6 / 1.89 = 13.0 mV (2.07%); if it follows the M6 run to M7 as well, half that, 6.5 mV (1.03%).
The straps take 8.9% of the M5 area over the rows, 20.1% of M6 and 23.7% of M7 (4.4%, 10.7% and
10.1% at 850 MHz), which the usage table above includes. The flow's estimate at placement, with
inputs toggling at 0.2 a cycle and each memory at 2 mW, reads 0.94% on VDD and 0.85% on VSS
(1.04% and 1.50% for the 850 MHz block); the sign-off's drop on the workload is given in
``runs/18`` and in the README.

Low-power stepping
------------------

Stepping C ``vlu_lp`` (Specification, Low-power stepping) is laid out in the 850 MHz outline with
the 850 MHz floorplan, macro places, grid and stage scripts. Its settings file,
``flow/vlu_lp/settings.tcl``, copies the pins from the 850 MHz floorplan and sets
``memory_clock_gates``, which only it sets, so that the released builds are unchanged.

**Memory clock gates.** The stepping's 24 memory clock pins stand behind gates inside their
wrappers, one a pin, and none of them is on ``clk`` at the clock-tree stage. The wrapper
instantiates the kit's smallest gate, which cannot drive a 25 fF pin (several hundred picoseconds
of transition at SS) and which repair may not resize. The clock-tree stage therefore treats each
gate as the base treats a memory:

- Before the tree is built, every clock gate on ``clk`` whose output reaches a memory pin is taken
  off ``clk``, with the memory pins behind it.
- Once the tree stands, each gate becomes ICGx5 in SLVT (``memory_gate_cell``), which has the
  input load of the base's BUFx12f memory buffer, and stands in that buffer's place in the hold
  strip beside the pin. It takes its clock from the net above the leaf nearest to its pin, where
  the base's memory buffer takes its clock, and drives the pin itself.
- A gate whose tap lies a level deeper in the tree than most gates' taps moves up one level, to the
  depth that most gates have. On the current layout that moves the gates of line banks 5 and 6 and
  of index buffer 0, whose nearest leaves hang under the builder's sixth level.

The gate passes the clock in 45 to 51 ps and drives its pin with 60 to 65 ps of transition at SS
on the routed stepping. An ICGx1 driving a BUFx12f takes 65 to 75 ps, a level of the tree more
than a leaf buffer, and a gate of 5.9 fF input (the kit's ICGx8DC) slows the tree net that it
hangs on, so neither serves (``runs/23``). The memory pins arrive 265.8 to 290.0 ps after the
``clk`` pin (late, at SS), against 260.9 to 285.0 ps for the base's memories, and the check over
all 12,345 sinks gives 290.0 ps of insertion and 71.0 ps of skew, inside 350 and 80 ps. The pins'
later arrival costs the paths out of the memories and helps those into them, and the flow's
repair closes both.

**Gate enables.** A gate's clock arrives at its enable's check ahead of the memory pin by the
gate's delay, and the gate's setup is longer than the memory's. Every memory gate enable keeps at
least 54 ps of setup slack at SS on the stepping's tree database, before repair, and 93 ps on the
routed one, with at least 85 ps of hold slack at FF. The bank read gates and the single-port gates
are driven by their macros' own enables, and the bank write gates by the registered line-return
valid.
