Floorplan and clocking
======================

The load unit is closed flat in one rectangle, taller than wide, with the data flowing from west to
east and back. Dispatch, index beats and the register-file writes sit on the west edge, the L2 and
TLB traffic on the east edge, and commit, faults, configuration and scan on the south edge. The
index buffers feed the address generators from the west, the splitter with its split lists and
element maps sits at the centre, and the line banks with the extract crossbar take the east side.
The write port's output register returns the rows to the west edge.

The outline comes from the synthesized netlist of the frozen RTL (64,131 cells, LANES = 8, 304
spare groups) and its placement. Figures further down that name an earlier netlist are marked so.
The layout is built in stages, each starting from the previous stage's database.

Outline
-------

Utilization is the area of the standard cells (scan flops, spares, ties and taps included) plus the
macros, over the core area, on the placed design before the clock tree. We sized the core for 52%
from the placed areas below, read from the placed database.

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

Each interface keeps to one edge, so that its registers sit at the edge they serve.

============================ ======= ====== ============== ===========
Ports                        Edge    Pins   Average pitch  Slots used
============================ ======= ====== ============== ===========
``dispatch_``, ``index_``,   west    976    0.21 um        26%
``rf_``, ``clk``, ``rst_n``
``req_``, ``line_``,         east    633    0.33 um        17%
``xlat_``
``commit_``, ``fault_``,     south   159    0.88 um        6%
``ahb_``, ``scan_``,
``hclk``, ``hresetn``
============================ ======= ====== ============== ===========

- West and east pins use M4 and M6, south pins M5 and M7. At two tracks between pins an edge offers
  18 places a micron, so even the west edge is only a quarter full.
- ``clk`` and ``rst_n`` sit on the west edge and ``hclk`` and ``hresetn`` on the south edge, each
  within 12 um of the southwest corner.
- The AHB-Lite pins keep to the first 55 um of the south edge, which puts the fabric side of the
  configuration unit beside its clock pin.
- The scan pins stand in pairs (``scan_in`` then ``scan_out``) at a pitch of 7.0 um along the south
  edge, west to east. Chain 15, the fabric chain, is westmost, followed by chains 0 to 14.

Macros
------

Every memory has its pins on one vertical edge, on M4. R0 keeps them on the west edge and MY turns
them to the east. Positions are lower-left corners in die coordinates, on a grid of 0.432 um (sites
and M5 tracks) by 2.16 um (rows and M4 tracks).

============================ ============== =========== ======================================
Instances                    Orientation    Position    Placement
============================ ============== =========== ======================================
``u_index_buffer[0:1]``      MY             12.096,     West, one above the other about
                                            56.160 and  mid-height, pins facing east to the
                                            112.320     address generators
``u_split_list[0:1]``        R0             72.576,     Centre, one stack with the element
                                            86.400 and  maps, pins facing west to the splitter
                                            101.520
``u_element_map[0:1]``       R0             72.576,     Centre, above the split lists
                                            116.640 and
                                            125.280
``u_line_bank[0:3]``         R0             108.864,    East, west column, banks 0 to 3 from
                                            41.040 up   the bottom, 34.56 um apart
``u_line_bank[4:7]``         R0             124.416,    East, east column, banks 4 to 7
                                            41.040 up
``u_fault_queue[0:1]``       R0             63.504 and  South, side by side
                                            75.168,
                                            15.120
============================ ============== =========== ======================================

Channels and keep-outs
----------------------

- The west channel (9.9 um) carries the wires of the west pins past the index buffers, and the
  9.4 um channel between the two buffers lets the address generators reach the west edge.
- The bank columns stand 7.2 um apart, so the pins of the east column face a channel of their own.
  The east channel is 9.9 um and the south channel 13.0 um.
- Rows are cut 1.08 um around every macro.
- Every pin edge keeps a strip of rows under a soft blockage, which global placement leaves empty
  for the hold buffers of the memory inputs (50 ps of hold at every corner). A strip is deep enough
  for five BUFx2 an input pin at 60% fill, and at least 1.08 um.

===================== ============ ============= ===========
Memory                Input pins   Pin edge      Strip depth
===================== ============ ============= ===========
fakeram7_64x256       265          46.8 um       4.13 um
fakeregfile_128x64    144          33.6 um       3.12 um
fakeram7_64x28        36           6.0 um        4.38 um
fakeram_32x46         53           11.2 um       3.45 um
fakeram7_64x21        29           11.2 um       1.89 um
===================== ============ ============= ===========

After placement the fullest strip is 4% taken, by cells that legalization pushed in.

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
memory at 2 mW as in the locked limits and inputs toggling at 0.2 a cycle (112 mW in all). The
limit is 3%.

======================================================= ========= =========
Grid                                                    VDD drop  VSS drop
======================================================= ========= =========
Mesh at 21.6 um, memories on the core M5 straps only    3.26%     3.43%
Mesh at 21.6 um, dense M5 over the memories             2.68%     2.81%
Mesh at 10.8 um, dense M5 over the memories (adopted)   1.12%     1.15%
======================================================= ========= =========

The worst drop sat on the small memories at the centre and the south, whose current had to travel
along M6 to the next M7 strap. The sign-off run takes the workload's activity, so these figures
are an estimate.

Placement and timing
--------------------

- A first global placement, without timing, gives the spares and the scan chains their places.
- Spare groups are then fixed, each input gets its own tie cell, and the chains are stitched.
- A timing-driven and routability-driven pass at a target density of 0.60 follows, then design
  repair and legalization.
- ``scan_en`` stays free during placement and repair, so that it gets a buffer tree, and is held
  at 0 again for the reports.

=============================== ==================
Placed figure (SS, func)        Value
=============================== ==================
Utilization                     52.1%
Worst setup slack               -28.9 ps
Total negative slack            -28.9 ps, one endpoint
Issue register of the splitter  +146.7 ps at the worst queue bit
IR drop estimate (2 mW a macro) 7.4 mV worst, on VSS
=============================== ==================

The one failing endpoint is ``u_splitter.lines_fit[1]``, which compares the line-ring free count of
the line buffer on the east side with the head run's line count a cycle ahead of issue. It lies
inside the placement budget of -60 ps. Clocks are ideal here, so hold is not judged yet. The
global-route overflow and wire length were read on an earlier netlist only (3 gcell edges over by 3
tracks, 466 mm).

Scan chains
-----------

- After the floorplan, every plain flop with a scan twin is rebuilt as that twin under its own
  name, with its enable on ``scan_en``. Only the four flops of the two reset synchronizers stay
  plain, because no scan flop has an asynchronous reset.
- After the first placement the 10,153 core flops are cut into 15 vertical stripes of equal count.
  Each chain walks up the west half of its stripe and down the east half, so it starts and ends
  near its pin pair. The 162 fabric flops make chain 15.
- The scan flops have only QN, so every chain inverts at each flop.
- A synchronizer's first stage never ends a chain. Where the walk would end on one, the last flop
  of the chain that is none moves to the end.

============= ======== ===========
Chains        Clock    Flops each
============= ======== ===========
0 to 14       clk      676 or 677
15            hclk     162
============= ======== ===========

Spare cells
-----------

A spare group is one scan flop and six gates (0.79 um2), and each of its 13 inputs has a tie cell
beside it. The package gives 120 core groups on ``clk`` and 8 fabric groups on ``hclk``.

- One core group sits beside the splitter's issue register. The other 119 stand on an even grid
  over the whole core, the macros included, in 13 rows of 9 or 10. The pitch is about 15.7 um
  upwards and 13.6 to 15.1 um across. A point over a macro is served by the groups around it.
- The farthest point of the core lies 21.8 um from the far end of a core group, which is inside
  the 25 um reach.
- One fabric group sits beside the STATUS register of the fabric side, and the other seven ring the
  fabric registers at their mean distance from its centre.
- The 128 groups hold 101 um2, which is 1.25% of the cell area after the scan swap (8,055 um2), or
  2.1% with their tie cells. Two percent of the cell area is 161 um2, and counting the groups alone
  that takes 205 of them. The grid follows the count, so only the package constants change.

Clocking plan
-------------

- ``clk`` enters on the west edge within 12 um of the southwest corner. Its 10,155 flops and the
  24 memory clock pins (each line bank has a read and a write clock) centre at (63.6, 97.7) um.
- The trunk runs north up the west channel to the channel between the index buffers and then east
  through it to that centre, about 160 um on M6 and M7 at double spacing, because the kit's width table has no double width. The tree is
  built from the end of the trunk.
- The memory clock pins hang on the register tree, not on a tree of their own, so that memories and
  flops are clocked together. The design review allows 350 ps of insertion and 80 ps of skew over
  all sinks.
- ``hclk`` enters on the south edge within 12 um of the corner. Its 164 registers centre at
  (17.6, 7.8) um beside the pin, so it gets a small tree of its own and no trunk.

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
  sign-off wants one between each switching port and its logic, and placement had left 143 ports
  wired straight into logic. The buffer at each port is kept from later repair, which had taken
  out the one on ``hresetn``. The port buffers cost about 20 ps of worst setup slack after routing.
- Three BUFx16f buffers form the trunk: one beside the ``clk`` pin, one where the west channel meets
  the channel between the index buffers (6.6, 107.6), and the root at the centre of the sinks,
  (66.4, 98.5) on the current netlist. They are locked before the tree is built, because the tree
  builder otherwise pulls every buffer it finds on the net to the centre.
- The tree below the root is built of SLVT buffers with a skew limit of 40 ps. The builder balances
  the five clock gates (257 to 589 registers each) against the rest of the tree. Built as separate
  trees, the gated registers came about 200 ps after the others.
- The 24 memory clock pins come off ``clk`` before the tree. Afterwards each memory gets a BUFx12f
  of its own beside its pins, driven from the net above the nearest leaf that no clock gate stands
  behind. A memory clock pin loads 25 fF, as much as fifty flops, and memories hung directly on a
  leaf arrived up to 60 ps after the flops.
- The trunk and every tree net above the leaves keep double spacing on M4 to M7. The kit's width
  table has no double width, so the router wrote double-width wires as taper and we dropped it.
- With the tree built the constraints are read again, so that the port budgets follow the mean
  arrival. Setup is repaired at SS and hold at FF with 10 ps of margin, and again on the global
  routes. ``scan_en`` stays free during repair, so that the shift paths get their hold buffers too.

The check measures every register clock pin of ``clk`` and every memory clock pin at SS, on the
placement estimate before routing and on extracted wires after it. Each sink counts with its
arrival midway between early and late, so that the derates of the constraints do not count as
skew. A sink without a clock fails the check. The case ``tests/cases/clock_tree_bad`` cuts a fault
queue off the clock and puts eight small buffers ahead of one leaf, and the check must fail on
sinks, insertion and skew.

Routing
~~~~~~~

- Signals route on M2 to M7, with a quarter of every layer held back in global routing.
- The line banks' pins stand three M4 tracks apart. The router first reached them with vias, whose
  M5 landings collided along the pin column, and it stopped with 2,833 violations there. M5 is now
  blocked over each bank's pin edge and halo, so that the pins are reached on M4, and detailed
  routing closes.
- Detailed routing starts only when setup misses by at most 30 ps on the global routes.
- The kit's technology LEF has no antenna rules and the library has no diode, so the antenna checks
  find nothing. A finding would be cured with metal bridges.
- Filler cells of all three thresholds close the rows. Decap cells are left out, because placed
  after routing they can break spacing to the wires. KLayout merges the GDS with the platform's
  layer map, and the memories, which have no layout in the kit, stay empty.

Figures on the current netlist:

=================================== ============ ============ ============ ============
Figure                              Clock tree   Global route Routed       Final
=================================== ============ ============ ============ ============
Worst setup slack at SS             +28.8 ps     +22.6 ps     +36.9 ps     +36.9 ps
Worst hold slack at FF              +9.9 ps      +10.0 ps     +6.7 ps      +6.7 ps
Insertion delay (clock check)       268.2 ps                  255.6 ps     255.6 ps
Skew over all sinks (clock check)   19.0 ps                   22.9 ps      22.9 ps
Hold buffers added                  5,272        1,681
Utilization                         54.5%        55.1%        55.1%        55.1%
Gcell edges over real capacity                   0
Router violations                                             0            0
Run time on four threads            79 s         74 s in all               44 s
=================================== ============ ============ ============ ============

Every total negative slack is zero after repair. Before it, the tree left setup at -54.6 ps on one
endpoint and hold at -45.7 ps, worst at the line banks' inputs (50 ps of hold) and the input
registers. Global routing ends with 12 gcell edges over their reduced capacity and none over the
real one. Detailed routing reaches zero violations in its seventh pass (28 s), with 552 mm of
signal wire and 779,721 vias. The clock check reads the placement estimate at the clock tree and
extraction after routing.

On the final layout, sign-off's placement, electrical, slack, routing and clocks checks pass. On its
own extraction it reads +54.7 ps of setup at SS, +7.2 ps of hold at FF, a mean register latency of
242 ps at SS and 21.6 ps of skew.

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

==================== ================================== ======================================
Variable             Default                            Meaning
==================== ================================== ======================================
``VLU_NETLIST``      ``build/synth/vlu.v``              Synthesized netlist
``VLU_SDC``          ``constraints/vlu_func.sdc``       Functional constraints
``VLU_LAYOUT_DIR``   ``build/layout``                   Databases, DEFs and reports
``VLU_CHECK_LAYOUT`` ``3_place.odb`` in the layout      Database that the check reads
                     folder
==================== ================================== ======================================

On four threads the floorplan takes 3 s, the power grid 2 s and placement 37 s. The check holds
the placed design to the utilization, the macro orientations, the keep-outs, the pin edges, the
routing layers, the chains and the spare reach. The case ``tests/cases/floorplan_bad`` damages a
placed design in five of these ways, and the check must fail on each.
