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

The make targets write the routed database, DEF, GDS and netlist of the block, and ``make views``
writes a LEF abstract, Liberty views at SS and FF, the SPEF and the hand-off SDC into
``build/layout/views/``. The table is read from the final database and the LEF abstract of the
layout built from the RTL of commit 05a1952 with the scripts of commit 0422bbd.

Clocks and resets
-----------------

- ``clk`` (1.176 ns) and ``hclk`` (2.5 ns) are asynchronous. Every path between them ends in a
  synchronizer or in a word held by a handshake, and is bounded in the constraints to one core
  period.
- The tree of ``clk`` starts at the southwest pin; its insertion delay is 272.2 ps at SS on the
  routed block (clock check on the extracted final layout), which the chip's tree must balance
  against the neighbours of the block's ports.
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

Power
-----

The last whole sign-off run was made on an earlier netlist of 60,663 cells in a smaller outline
(run record 06, Spare groups to 2% and the second whole sign-off run). It gave 106.0 mW at SS on
the bench's workload and a static IR drop of 2.82% of the supply over the block's own grid fed at
its M9 pins. The chip grid's drop adds to this. These figures will be replaced by those of the
next whole run, on the frozen netlist.
