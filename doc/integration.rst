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
Die                          144.99 x 215.19 um, core 140.67 x 210.87 um
Signal layers                M2 to M7 inside the block; M8 and M9 carry only supply
Supply pins                  VDD and VSS straps on M9, 13 shapes each
Pins                         west: ``dispatch_``, ``index_``, ``rf_``; east: ``req_``,
                             ``line_``, ``xlat_``; south: ``commit_``, ``fault_``, ``ahb_``,
                             ``scan_``; ``clk``, ``rst_n``, ``hclk``, ``hresetn`` near the
                             southwest corner
SRAMs inside                 16, typical-only views, so paths through them are estimates
============================ ===============================================================

The make targets write the routed database, DEF, GDS and netlist of the block. A LEF abstract,
Liberty views by corner and the hand-off SPEF and SDC are not built yet.

Clocks and resets
-----------------

- ``clk`` (1.176 ns) and ``hclk`` (2.5 ns) are asynchronous. Every path between them ends in a
  synchronizer or in a word held by a handshake, and is bounded in the constraints to one core
  period.
- The tree of ``clk`` starts at the southwest pin; its insertion delay was 254.1 ps at SS on the
  routed block, which the chip's tree must balance against the neighbours of the block's ports.
- ``rst_n`` and ``hresetn`` are asserted asynchronously and released through two-flop
  synchronizers inside the block. The core reset's assertion reaches ``dispatch_ready`` and
  ``req_valid`` without a clock, so the chip must not time that path as a clocked one.
- After a core reset the L2 and TLB must deliver every response to requests accepted before the
  reset before they grant the first credit, and the register file must send no index beat of a
  load dispatched before it.

Port budgets
------------

The block was closed against external delays counted from the mean clock arrival at its port
registers: 530 ps in for dispatch and index, 470 ps out for the register-file write, 470 ps in for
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

The whole sign-off run gave 105.4 mW at SS on the bench's workload, of which 89.3 mW are the 16
SRAMs at the 2 mW each that the specification sets for them, and a static IR drop of 2.82% of the
supply over the block's own grid fed at its M9 pins. The chip grid's drop adds to this.
