First full synthesis and the choice of LANES
============================================

We synthesized the complete RTL of commit ``bc6a100`` at the slow corner with the project's
synthesis script, once for each allowed number of extract lanes, with everything else equal
(registers kept, same polarity, LVT, RVT and SLVT libraries, 4 threads).

======= ======== =============== ================ ========= =================================
LANES   Cells    Cell area (um2) Macro area (um2) SLVT (%)  Worst slack, estimate (ps)
======= ======== =============== ================ ========= =================================
6       55,923   7,687.6         5,623.3          3.1       -137.2
7       56,566   7,799.9         5,623.3          2.3       -315.4
8       58,611   8,022.0         5,623.3          2.5       -121.5
======= ======== =============== ================ ========= =================================

No value comes near the planned 50,000 cells: the nearest, LANES = 6, is 12% over. The lanes
move the count by only 2,688 cells (4.6%) from 6 to 8, because the crossbar is a lane select in
front of one rotator, while the size is set by the 512-bit registers of the line input, merge and
output stages, the sixteen load-table entries and the line-ring state.

We keep LANES = 8. With six or seven lanes the write port's one-row window caps 8-byte loads at
8 elements in two cycles, 0.67 per lane, so the throughput goal of 0.95 per lane could not be met
without merging across two destination rows, which the specification does not provide. The
choice is fixed from here on.

The worst estimated slack at LANES = 8 is on the bank write enables (``u_line_buffer.input_tag``
to ``u_line_bank[*].u_macro/wen_in``, -121.5 ps) and the line-ring state update (-96.8 ps).
These are estimates before placement; the placed run decides whether the RTL must change.
