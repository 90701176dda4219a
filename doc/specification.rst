Dillingen-VLU specification
===========================

Dillingen-VLU is the strided and indexed vector load unit of one vector core. It takes decoded
vector load micro-ops from dispatch, generates element addresses ahead of commit, turns them into
64-byte line requests split at 4 KiB pages, collects the returned lines and writes the elements
into the vector register file. The block is ``vlu``, closed flat on ASAP7 at 850 MHz (1.176 ns)
with spare cells and a metal-only respin. The ports and registers are in the interface note; this
document gives the function behind them, the plan of the block and its sizes.

Parameters
----------

================== ============================== ===============================================
Name               Value                          Note
================== ============================== ===============================================
VLEN, ELEN         1024, 64 bits                  A register is two 512-bit rows
LMUL               up to 8                        A group is at most 16 rows, vl at most 1024
Element widths     1, 2, 4, 8 bytes               Index widths the same
Addresses          48-bit virtual                 4 KiB pages, 64-byte lines
Load slots         2                              Each owns one index buffer and one fault queue
Loads in a slot    8                              One in the front end, the rest draining
``LANES``          8                              Extract lanes; fixed at the first synthesis
L2 latency         20 cycles                      Request beat to first line, no contention
TLB latency        6 cycles                       Request beat to response, no contention
================== ============================== ===============================================

The design is sized for the two latencies above, and the bench's L2 and TLB model uses them. The
throughput target is one element per lane per cycle on a sustained stream of unit-stride loads
with line-aligned bases. It is met when the L2 returns each burst's lines together, in the order of
the beats, and the rate then stays at the target after the stream's first load. Where the L2
interleaves the lines of the two slots' bursts, the rate can fall to about 0.97, because the
extract takes one burst at a time. The bench measures the rate over the whole workload, from the
first to the last register-file write, so its start and end are included, and requires at least
0.95 of that measure. An unaligned 1 KiB load of 8-byte elements spans 17 lines for 16 rows, so it
is bound at 16/17.

RTL freeze
----------

The RTL is frozen at commit ``05a1952``. Later RTL changes need a reason from a report, a review or
a failing test, and a change of the stepping goes through the respin's patch in ``eco/``.

========================== ==========================================================
Item                       Frozen value
========================== ==========================================================
``LANES``                  8
Synthesized cells          64,462 (cell area 8,840.5 um2, 16 macros of 5,623.3 um2)
Core                       144.072 x 216.27 um (2,668 sites by 801 rows), aspect 1.501
Die                        148.392 x 220.59 um, 32,734 um2, with a margin of 2.16 um
Utilization                52.0% placed, by the floorplan check, within 1.5 points
========================== ==========================================================

The floorplan and clocking note derives the outline from the placed areas.

Normal operation
----------------

A load flows through the unit as follows.

1. Dispatch gives the micro-op a load slot and a load number in that slot (0 to 7, in turn), and
   stores it in that slot's load table entry of that number.
2. Index fill writes the load's index beats and v0 beats into the slot's index buffer.
3. Once the stream is complete, the slot's front end walks the elements. It forms runs of
   elements that lie in one page and in consecutive lines, allocates a split-list entry for each
   new page, and asks for the page's translation.
4. The issue stage sends each run as one burst once its page's translation is back and it holds a
   credit, line-ring entries for every line, and an element-map entry. The burst's element-map
   entry records which elements its lines hold.
5. Lines return into the line buffer in any order. The extract walks the slot's element map in
   order, reads up to ``LANES`` elements a cycle out of the current line and the next, rotates them
   to their place in the destination row and passes them to the write port.
6. The write port merges elements of one destination row, clears the bytes of inactive elements
   from the load's copy of v0, and writes the row.
7. When the load's last element is written, commit reports DONE; the core retires the load, which
   frees its load table entry.

A slot's front end is released in the cycle after its walk has formed the load's last run. The
runs then wait in the slot's run queue for their translation and for issue, while the next load of
the slot is walked. A load's front end is done when its walk is finished and none of its runs is
left in the queue or in issue.

Units
-----

============================ =================== ===========================================================
Unit                         Module              Work
============================ =================== ===========================================================
Dispatch queue               ``vlu_dispatch``    Slot choice, load table, front-end start
Index fill                   ``vlu_index_fill``  Index-buffer writes and the buffer's read arbitration
Address generators           ``vlu_agu`` (x8)    One element address a cycle each, two stages
Page splitter                ``vlu_splitter``    Runs, pages, translation requests, issue, split-list records
Request port                 ``vlu_request``     Request register and credit counter
Line buffer                  ``vlu_line_buffer`` Eight banks, line input register, line rings
Extract crossbar             ``vlu_extract``     Element-map walk, window choice, lane select and rotate
Write port                   ``vlu_rf_write``    Merge register, v0 masking, write-port register
Deferred-fault queue         ``vlu_fault_queue`` Per-slot fault rings
Commit and fault report      ``vlu_commit``      Commit inputs, completion and fault reports
Configuration and status     ``vlu_config``      AHB-Lite subordinate and the crossings to the core
Spare cells                  ``vlu_spare``       Spare groups of one flop and several gates
============================ =================== ===========================================================

Dispatch queue
~~~~~~~~~~~~~~

A slot can take a load when its front end is idle and the load table entry of its next load
number is free. When both can, the slot that did not take the previous load is chosen. The load
numbers of a slot are used in turn (0 to 7), and the sequence bit of a load is its number's lowest
bit. A table entry holds the micro-op's fields, the state of its reports, and counts of
element-map entries written and consumed; it is freed when the load retires or is flushed. The
loads of one slot finish in dispatch order inside the unit, because the slot's rings are walked in
order; the extract and commit find the load of each entry by the entry counts.

Eight loads per slot are needed for throughput: a load holds its entry from dispatch to retire,
about 40 cycles at the stated latencies (the first translation request 4 cycles after dispatch,
translation 6, the burst 3 cycles after the response, L2 20, the data path 6, and the report and
retire registers), so sixteen loads in flight carry sixteen-element loads at about six elements a
cycle while larger loads reach the full rate.

The derived element step ``s`` of a load decides how runs form and how the extract reads them:

================================================ ================ ====================================
Load                                             Step ``s``       Runs
================================================ ================ ====================================
Unit-stride                                      ``w``            Whole page parts
Strided, stride from 0 to 64                     the stride       Page parts, consecutive lines
Strided, other stride                            none             One element each
Indexed                                          ``w``            Consecutive addresses in one page
================================================ ================ ====================================

Index fill
~~~~~~~~~~

Streams are taken in dispatch order from a queue of at most two pending streams. Index beat ``b``
is written to row ``b`` of the slot's buffer (rows 0 to 31), and v0 beat ``m`` to row
``32 + 4q + m``, where ``q`` is the load's number in its slot, so rows 32 to 63 hold the v0 copies
of the slot's eight loads. The front end
starts once the last beat is written. The buffer has one port: a beat write always wins, then a
v0 read of the write port, then a read of the address generators. A granted read's data is in
the read-data register in the next cycle.

Front end and address generators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An unmasked unit-stride load takes the direct path: the splitter forms each run as the elements
from the current one to the end of its page or of vl, one run a cycle, without the address
generators.

Every other load is walked by the eight address generators in groups of eight consecutive
elements. Generator ``i`` gives element ``8g + i`` of group ``g``: its address (base plus element
times stride, or base plus the zero-extended index, modulo 2^48), whether it is active (below vl,
and for a masked load its v0 bit set), and whether it is misaligned (address not a multiple of
``w``). A group takes one cycle, or two with 64-bit indices, where a group needs two index rows.
The generators serve one slot at a time, in dispatch order: a load never takes them while an
older load of the other slot has not finished its walk. The walk is shared by both slots, so a
younger load also waits while the older load's walk waits for room in its run queue. This keeps a younger load that is
held at issue (the respin's device hold) from starving an older one.

Page splitter
~~~~~~~~~~~~~

Run rules, in element order:

- A run starts at an active element and ends where the next element would break it or at vl.
- A unit-stride or short-stride run goes on through inactive elements while the next element is
  in the same page.
- An indexed run goes on only while the next element is active, in the same page, and at the
  previous address plus ``w``.
- A run of a strided load with any other stride holds one element.
- A misaligned element, active or not, ends the run before it, so that no run reaches past its
  last line or page.
- An active misaligned element is a fault run of its own, with cause 2, no page and no
  translation. An unmasked unit-stride load with a misaligned base and vl above 0 gives one such
  run at element 0 and no other.

A run whose page differs from that of the load's last run that is not misaligned allocates the next
entry of the slot's split list and queues a translation request for it. Pages with no active
element get no run, so they are never translated or read. Per slot, up to ten formed runs wait for issue,
each holding its page's attributes, which a translation response updates when it comes back. Ten
covers the eight cycles that a run of a new page waits for its translation (request register,
TLB latency and response register) with two to spare, so that runs that each open a page issue
one a cycle. The head run sits in a register of its own, and the others wait in a ring behind it.

The splitter's next-run decision takes one cycle: a 48-bit add, a page compare in each lane, a
first-break select over the lanes, and the next-start mux. It is not pipelined.

Issue takes one run a cycle, the head run of the older slot first. The older slot is set when a
walk starts in a slot that holds no run: the other slot becomes the older one if it holds runs,
else the walking slot. A walk that starts in a slot still holding runs of an earlier load leaves it
as it is. Translation requests from the run queues follow the same order. Because the choice is by
slot, a younger load of the older slot can go ahead of an older load of the other slot once the
older slot's earlier runs are gone. A run that cannot issue never blocks the other slot's run:

============================= ==================================================================================
Run                           Issued when
============================= ==================================================================================
Translated, no fault          a credit is held, the slot's line ring has an entry for each line, the element
                              map has an entry, and the request register is free or leaving
Translated with a fault, or   the element map and the fault ring each have an entry
misaligned
============================= ==================================================================================

A translated run becomes a burst: one request beat, line-ring entries reserved, and an element-map
entry. A faulting run becomes a fault marker in the element map and a fault entry. A translation
request goes into the request register in the cycle it is chosen, on the same beat as a burst or
on a beat of its own. The first run of every load opens its own page.

The ring-free flags are registered and do not yet count the run in the issue register. A burst
may still follow a burst of its own load in the next cycle, because issue then asks for two free
element-map entries and for line room that counts both bursts, and the credit check counts the
run in the issue register. Any other run waits a cycle after a run of its slot, so that the cut of
a fault-only-first marker catches the next run of its load, and the respin's oldest-load compare,
which is a cycle behind the head, is never read for a new load. Runs of the two slots can issue
back to back. A translation request from the queue waits for a second credit while a burst is
ready, and then goes on that burst's beat. A request from the new-run register always waits for a
second credit unless it rides a burst's beat.

When issue reaches the first run of the next page, or once the load's front end is done, the
finished page's record is written into the split list. At most one record is written a cycle: a
record whose load is done waits while a page change of either slot is written, slot 0 first. The
record walker reads the oldest closed record, one a cycle, adds a page that is device memory and
has no fault to DEVICE_PAGES, and frees the entry, so that the ring turns over while a load is
still issuing.

A single load whose runs each open a page (a stride of 4 KiB, for example) issues one burst a
cycle. The bench measures it in the workload run (``page_bursts_per_cycle``) and requires one burst
a cycle. A translation response for the head run is used in
the cycle in which it is registered, so with a credit held and room in the rings the run's burst is
on the port three cycles after ``xlat_valid`` (edge to edge, as the TLB latency is counted): the
response register, the issue register and the request register.

A burst whose line-ring entries are reserved is always sent, also when a flush follows, because
its entries are freed only when its lines return. Such a beat, or a translation request already in
the request register, can still be on the port in the cycle after the edge that samples
``commit_flush``, and none later, because no beat enters the request register while the
registered flush is high. The credit is taken when a beat enters the
request register, so a beat is on the port for exactly one cycle; a translation request that has
not yet entered the register is dropped by the flush. A split-list entry takes a translation response only once its own request
has been sent, so a late response to a request from before a core reset or a flush is dropped. A
run formed in the cycle in which its page's response arrives takes that response, because the
splitter keeps the attributes of the page being formed in a register. A flush also drops an
element-map read that is under way.

Request port
~~~~~~~~~~~~

The request register holds one beat. The credit counter is zero after reset, adds each
``req_credit`` pulse, and loses one for each beat sent. A beat is sent only with a credit.
``req_valid`` is forced low by the asynchronous assertion of the core reset.

Line buffer
~~~~~~~~~~~

Eight two-port banks of 128 rows by 64 bits; bank ``k`` holds bytes ``8k`` to ``8k + 7`` of
every line. Line-buffer row ``64p + i`` is entry ``i`` of slot ``p``'s line ring. A return is
registered in the line input register, written to all eight banks in the next cycle, and marked
arrived in the cycle after that, so that no row is read while it is written.

Each line-ring entry is free, reserved, arrived, or discarded. Issue reserves entries at the tail
of the ring; the extract frees them at the head as it moves past each line. A flush frees every
arrived entry and marks every reserved one discarded; a discarded entry is freed once its line has
arrived. Entries are marked in the cycle after their reservation, and a flush in that cycle marks them
discarded. Issue never reserves in a flush cycle. Entries are freed in ring order, so a burst
always takes consecutive free entries from the tail, and a discarded entry whose line is still out
keeps every later entry from being reused. A flush sets the extract's line pointer to the tail.

Extract crossbar
~~~~~~~~~~~~~~~~

The extract walks each slot's element map in order, keeping the next entries of both rings in
registers so that bursts follow each other without a gap, and takes one burst at a time. When
both slots have a burst ready, it takes them in turn. For the current burst it tracks the current line ``L`` (a line-ring index) and
the byte offset ``q`` of the next element in it. Each cycle it takes a window of ``n`` elements,
the largest number that satisfies all of:

- ``n`` is at most ``LANES`` and at most the elements left in the burst;
- the elements lie in one destination row;
- the window spans at most ``64 - (q mod 8)`` bytes, so ``(n - 1) * s + w <= 64 - (q mod 8)``,
  which keeps it within lines ``L`` and ``L + 1`` with no bank needed from both;
- every line that the window touches has arrived.

Bank ``k`` reads its row in line ``L`` when ``k`` is at least ``q / 8`` (rounded down), else in
line ``L + 1``. Lane ``i`` then selects element ``i`` at byte ``q + i * s`` out of the two lines,
and the lanes' elements are placed at bytes ``(k + i) * w mod 64`` of the destination row, where
``k`` is the window's first element. A fault marker is passed on as an event, with no data.
After the burst's last window, every line up to the last element's line is freed.

Write port
~~~~~~~~~~

The merge register holds one destination row of one load with its byte mask. A window for the
same row is merged into it; any other window, or an event, sends it on. For a masked load, the
row's v0 bits are read from the load's v0 copy in the index buffer when the row enters the merge
register, and the bytes of inactive elements are cleared before the row enters the output
register; their data bytes are left as they are and only ``rf_be`` clears them. The last window
of an element-map entry closes the merge register, so a row shared by two bursts is written twice
with different byte enables. The output register drives ``rf_`` and sits at the west edge. Events leave the write
port in order with the data, so commit sees them only once every earlier element is written.

Deferred-fault queue and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot's fault ring holds, for each fault marker, the faulting element and its cause. When a
marker leaves the write port, commit takes the head entry of that slot's ring. The first one of a
load sets the load's fault state; later ones of the same load are dropped. Reports then follow the
rules of the interface note. The load's DONE is due when its front end has finished, every
element-map entry that it wrote has been consumed, and the last of them has left the write port.
The extract, the write port and commit each follow a slot's loads in load-number order and step
over done loads that wrote no entry (``dispatch_vl`` 0, or a masked load with every v0 bit clear).
A load's ``load_front_done`` and ``load_entries`` read 0 from the edge on which it retires, so its
number is never taken for such a load again before it is dispatched anew.
A FAULT waits for ``commit_oldest_valid`` with the load's tag, which commit registers every cycle.

Signals between units
---------------------

Every unit runs on ``clk`` with the synchronized core reset ``core_reset`` (active high,
synchronous) and the registered flush ``flush``. Arrays are packed, ``[slot][load number]``.

==================================== ====================================== ==========================================================
Signal                               From, to                               Meaning
==================================== ====================================== ==========================================================
``load_valid[1:0][7:0]``             dispatch, all                          Load table entry in use
``load_tag``, ``load_vd``            dispatch, all                          ROB tag (6), destination register (5)
``load_width``, ``load_vl``          dispatch, all                          Element width code (2), vl (11)
``load_masked``, ``load_fof``        dispatch, all                          Masked, fault-only-first
``load_step_mode``                   dispatch, extract                      0 step ``w``, 1 step from 0 to 64, 2 one element a run
``load_step``                        dispatch, extract                      Step ``s`` in bytes (7), with mode 1
``load_front_done``                  splitter, extract, write port, commit  No further element-map entry of the load will be written
``load_entries``                     splitter, extract, write port, commit  Element-map entries written for the load (11)
``load_free``, ``_slot``, ``_seq``   commit, all                            The load (slot, load number) retired; free its entry
``emap_write``, ``_slot``,           splitter, extract                      Write one element-map entry at the slot's tail
``emap_write_entry``
``emap_free[1:0]``                   extract, splitter                      The slot's element map has a free entry
``emap_two_free[1:0]``               extract, splitter                      At most 61 entries of the slot's element map were in use in the previous cycle
``fault_write``, ``_slot``,          splitter, fault queue                  Write one fault entry at the slot's tail
``fault_write_entry``
``fault_free[1:0]``                  fault queue, splitter                  The slot's fault ring has a free entry
``line_reserve``, ``_slot``,         splitter, line buffer                  Reserve ``count`` (1 to 64) line-ring entries at the tail
``line_reserve_count``
``line_free_count[1:0]``             line buffer, splitter                  Free line-ring entries of each slot (7)
``line_tail[1:0]``                   line buffer, splitter                  Next line-ring index to reserve, the burst's first line (6)
``v0_read``, ``_slot``, ``_row``     write port, index fill                 Read one index-buffer row
``v0_grant``                         index fill, write port                 The read is taken this cycle
``v0_data``                          index fill, write port                 The row, in the cycle after the grant (256)
``oldest_valid``, ``oldest_tag``     commit, splitter                       Registered ``commit_oldest_valid`` and tag
``enable``                           configuration, dispatch                CONTROL.ENABLE in the core
``status_idle``, ``status_busy``     dispatch, configuration                No load in the unit; each slot busy
``error_line``, ``error_xlat``       line buffer, splitter, config          One-cycle events that set ERROR bits
``count_load``, ``count_burst``,     commit, request, splitter,             One-cycle events that count LOADS, BURSTS, DEVICE_PAGES
``count_device``                     configuration
==================================== ====================================== ==========================================================

Memories
--------

============================= ======================= ===== =======================================
Instance                      Macro                   Count Use
============================= ======================= ===== =======================================
``u_index_buffer[0:1]``       ``fakeram7_64x256``     2     Index rows and v0 copies of each slot
``u_split_list[0:1]``         ``fakeram7_64x21``      2     Page records, entry ``i`` in memory ``i mod 2``
``u_element_map[0:1]``        ``fakeram7_64x28``      2     Bursts and markers, entry ``i`` in memory ``i mod 2``
``u_line_bank[0:7]``          ``fakeregfile_128x64``  8     Line buffer, bank ``k`` bytes ``8k`` to ``8k + 7``
``u_fault_queue[0:1]``        ``fakeram_32x46``       2     Faults of each slot
============================= ======================= ===== =======================================

Each macro sits behind a ``vlu_sram_*`` wrapper. Read data is valid in the cycle after a read
only; our behavioural models return all ones in every other cycle, so that logic that relies on
held data fails in simulation. The views are typical only, so every figure on a memory path is an
estimate and is derated by 10%.

Entry formats, most significant field first:

============== ====== ==========================================================================================
Ring           Bits   Fields
============== ====== ==========================================================================================
Element map    28     sequence bit (1), marker (1), first element (10), element count minus one (10), first byte
                      offset in the first line (6); a marker carries only its first element
Split list     21     sequence bit (1), first element (10), runs in the page, saturating at 63 (6), device (1),
                      fault (1), cause (2)
Fault queue    46     sequence bit (1), element (10), cause (2); bits 32:0 are written as zero
============== ====== ==========================================================================================

Every ring has a head and a tail pointer per slot. A full ring holds issue, or for the split list
holds run forming, and no live entry is ever overwritten. A slot's split list can hold all 64
entries, because its room is judged a cycle late against 63 in use, so that the allocation in
flight takes the last.

The element map and the split list are each written and read once for every burst or page, which
one single-port memory a slot could not serve at one a cycle. Entry ``i`` of slot ``p``'s ring
therefore lives in memory ``i mod 2`` at row ``{p, i[5:1]}``, so that consecutive entries of a ring
alternate between the two memories. A write always takes its memory in its cycle. A read that
finds its memory written waits a cycle, after which a stream of writes and a stream of reads of
consecutive entries use different memories every cycle. When both slots want to read one memory,
they take turns.

Faults, masks and fault-only-first
----------------------------------

- An active element faults when it is misaligned or its page's translation has a fault. Inactive
  elements never fault, and an all-inactive page is never translated or read.
- Faulting runs are not read. For a load that is not fault-only-first, the issue stage goes on
  with its later runs, so later elements may still be written (the interface note allows it) and
  later faults still fill the fault ring. For a fault-only-first load, the first fault run ends
  the load: its walk stops, and its runs still in the run queue are dropped one a cycle instead of
  issuing, so that its DONE never waits on a held run.
- A fault-only-first load whose first fault is element 0 raises it like any load. A later first
  fault trims vl to the faulting element.
- v0 is applied at the write port, from the load's own copy in the index buffer.

Flush and resets
----------------

A flush drops every unretired load: front ends stop, waiting runs and translation requests are
dropped, the element map and fault rings empty, load table entries of unretired loads are freed,
and the merge and output registers are cleared. Reserved line-ring entries become discarded, and
split-list entries still waiting for a response stay allocated until it comes, so that a late
return can never land in an entry of a new load.

Each clock domain has its own reset. A core reset alone ends every load in the unit without a
report, and resets the whole core domain, every ring pointer back to entry 0: the credit
counter restarts at zero, every line and translation return during and after the reset is
dropped until the entry is reserved again, and ``dispatch_ready`` and ``req_valid`` fall with the
asynchronous assertion. The core's copy of CONTROL returns to its reset value.

The unit cannot tell an old return from a new one once the entry is reserved again, because the
tags restart at entry 0. The L2 and TLB therefore deliver every line and translation response of
the requests that they accepted before a core reset, and count their earlier credits as returned,
before they grant the first credit after it (interface note, Requests to the L2 and TLB). Every
beat takes a credit, a translation-only beat too, so nothing is sent and nothing is reserved
before that first credit, and every old return is dropped. A fabric reset
alone resets the AHB-Lite side and the fabric halves of the crossings; the core keeps running with
its last configuration, and every crossing restarts from idle on both sides.

Crossings
---------

============================ ============== ==================================================================
Crossing                     Direction      Scheme
============================ ============== ==================================================================
CONTROL                      fabric to core Four-phase request and acknowledge; data held while requested
ERROR clear mask             fabric to core Four-phase request and acknowledge; data held while requested
STATUS and ERROR snapshot    core to fabric Four-phase request and acknowledge, refreshed continuously
LOADS, BURSTS, DEVICE_PAGES  core to fabric Gray-coded counters through two-flop synchronizers
Resets                       each domain    Two-flop reset synchronizer with asynchronous clear
============================ ============== ==================================================================

The data words of the handshakes have no reset and change only when a request starts, so a
reset of one side during a transfer lets the other side take the word in flight or not, never a
word that was not sent. A counter read that overlaps a core reset may return any value.

Clock gates, scan and spares
----------------------------

- Clock gates are ``vlu_clock_gate`` instances around the kit's ICG, with the test enable on
  ``scan_en``. A gate is open while its domain's reset is asserted, so that every register behind
  it resets.
- Scan: 16 chains from ``scan_in`` to ``scan_out``, each inside one clock domain. Chains 0 to 14
  hold the core's flops and chain 15 the fabric's. ASAP7's scan
  flops have only QN, so a chain inverts at each flop. The reset synchronizers' flops are not on
  chains.
- Spare groups of one flop and several gates are placed on a grid; their flops are clocked and on
  the chains, and their inputs are tied.

Respin
------

The next stepping carries two changes, made with at most 30 spare gates, with no cell added or
moved, and with the clock tree and chains unchanged.

1. Issue holds a burst of a device page until its load is the oldest at commit and has no
   recorded fault. The base keeps, beside the issue logic, each waiting run's device bit, a
   register per slot that compares ``commit_oldest_tag`` with the tag of the load whose run is at
   the head of the slot's run queue, and that load's fault-recorded flag.
2. ERROR bit 2 becomes FQ_FULL, set when a fault ring fills and cleared by writing 1 over AHB-Lite.
   The base has the ring-full event in the core, the clear mask bit in the core, and the snapshot
   flop of the bit, whose input is tied low.

The fault-recorded flag is set when a fault run of the head run's load issues, and cleared when
the head run belongs to another load. Runs of a slot issue in element order, so the flag means a
fault before the held burst. A fault that a translation response brings for a later page waits in
that page's run and never sets it, so a device page ahead of an unmapped page is read once its load
is oldest, and a fault-only-first load then trims vl at the unmapped page. A device burst whose
load has the flag set stays held. The load's FAULT is raised when it is oldest, and the flush that
follows drops the burst.

In the respin a burst of the slot's head run may issue only when

    ``!device || (oldest_match && !fault_recorded && !cut_hold)``

where ``device`` is the head run's device bit (with the response bypass), and the term is ANDed into
``burst_base``, the burst's readiness before its credit. A held burst therefore neither issues nor
counts as ready when a queued translation request asks for a second credit, which would otherwise
keep an older load of the other slot from its translation when the L2 grants a single credit. The cut-hold flag is set in the cycle after a fault-only-first cut or a dropped
run, which is the one cycle in which the oldest-load compare still names the dropped load while a
run of a younger load already leads the queue. Markers are never held.

For the second change, the core keeps a sticky flag that takes
``(flag && !error_clear[2]) || ring_filled`` every cycle and is cleared by the core reset. The
snapshot takes it into bit 2 of the error word like the other two bits. The flag is held in the flop
of spare group 22, the free group nearest its inputs, and the respin's patch puts it there in the
RTL too, so that the flop keeps its name, and the proof finds the flop's partner in the RTL by that
name.

The respin's bench cases are: one device page, a stride of 4 KiB into device pages, a fault before
a device page, a fault-only-first load whose device page comes before an unmapped page, an indexed
load ahead of a device-page load in the other slot (R1 of the design review), and FQ_FULL set by a
full fault ring and cleared by writing 1.

The respin is a script on the routed base database that rewires spares only; its RTL change is a
patch in ``eco/``. ``make respin`` applies the patch to a copy of the RTL, synthesizes it for the
proof, runs ``flow/eco_respin.tcl`` on the base's final database and proves the respin's routed
netlist equal to the patched RTL. The script takes each gate from the free spare group nearest its
target net and fails if it would use more than 30 spare cells or add or move a cell. It uses:

- for the device hold of each slot, an AND2 that takes over the loads of ``burst_base``, a NAND2
  and an OR2 for the release term, and a NAND2 of the fault and cut flags, from the group beside
  the issue register and grid groups 0.1 to 8.0 um from their nets;
- for FQ_FULL, a group's flop with its INV, NAND2, AND2 and NOR2 for the flag, 1 to 2 um from the
  flags, and a NOR2 and an OR2 of another group, 3.5 um away, for bit 2 of the snapshot register.

Fourteen gates and one flop are used in all.

Both steppings are handed off as the same nine files. ``make views`` writes the base's into
``build/views/base/`` and ``make views-respin`` writes the respin's into ``build/views/respin/``,
as the integration note lists them. The respin's set keeps the base's outline, pins and port
budgets, and differs in the 15 rewired spare cells, the 58 nets that are routed again, and the
obstructions, parasitics and timing arcs that follow from them. The unused spare inputs are tied low
in both designs, by constants in the RTL and by a tie cell each in the layout, and the unused spares
drive nothing, so the proof neither compares nor pairs them. The proof leaves registers unpaired in
its claim and matches the flag's flop through the relation that its search finds, by the name that
the flop shares with the RTL. ``make equiv-final`` proves the base's routed netlist in the same way.

Faster speed grade
------------------

The grade ``vlu_950`` is stepping B at 950 MHz for the SoC's upper bin, a drop-in replacement for
the 850 MHz block in the same slot of the chip floorplan. Its function is the respin's: the frozen
RTL with the respin's patch applied, synthesized afresh for the grade's period, with no functional
change, and its bench is the release 1.0 bench with the respin's cases at the grade's period.

=============================== ==================================================================
Item                            950 MHz grade
=============================== ==================================================================
Core clock ``clk``              1.052 ns (950.6 MHz)
Fabric clock ``hclk``           2.5 ns, as at 850 MHz
Scan shift                      10 ns on both clocks, as at 850 MHz
Uncertainty, derates            35 ps setup, 8 ps hold; 5% on cells and wires, 10% on the memories
Core-clock port budgets         475 ps dispatch, index, commit, fault, translation and credit;
                                421 ps ``rf_`` out and ``line_`` in; 528 ps ``req_`` out
AHB-Lite and scan budgets       1,250 ps on ``hclk``; 2 ns in shift
Crossings and core reset        bounded to one core period, 1.052 ns, in both directions
Outline and pins                those of the 850 MHz grade: die 148.392 x 220.59 um, core
                                144.072 x 216.27 um, the same pin edges and pin order
Macros                          the same places and orientations
Utilization                     placed at most 56%, final at most 60%
IR drop                         at most 3% per rail, each SRAM taken at 2.24 mW
Clock tree                      insertion at most 350 ps and skew at most 80 ps over every sink
Other targets                   as at 850 MHz: M1 to M7, SLVT at most 32% of cells, spares at 2%
                                of cell area within 25 um, the unit-stride throughput goal
=============================== ==================================================================

The port budgets keep their share of the period (x 1.052/1.176, rounded up to the picosecond). The
crossing bound is one core period because a Gray-coded counter steps at most once a core cycle: a
longer bound would let an ``hclk`` sample read a code that the counter never held.

The grade changes the implementation, not the design:

- Synthesis for 1.052 ns, which picks faster and SLVT cells in the long cones. Flops stay LVT.
- The power grid is stronger from the first placement: M5 and M6 straps at half the pitch
  (2.7 um), M7 straps of 0.64 um and an M8 and M9 mesh of 2.0 um, with the M9 straps at the
  pitch and offsets of the 850 MHz grade, so that the chip's grid meets the abstract as before.
  The floorplan note gives the table.
- Everything else stays: the floorplan, the pin plan, the macro places, the clock tree's plan, the
  scan chains, the spare groups, the flow's stages and repair margins.

The grade builds in ``build/vlu_950/`` (``make grade-950``), with its constraints in
``constraints/vlu_950_*.sdc``, its settings in ``flow/vlu_950/settings.tcl`` and its sign-off
configuration in ``signoff/vlu_950.toml``. ``make views-950`` writes its hand-off set into
``build/views/vlu_950/``.

Compact derivative
------------------

The derivative ``vlu_compact`` is stepping B at 850 MHz for the SoC's cost-reduced derivative,
whose floorplan gives the load unit a slot a quarter smaller than the 850 MHz block's. Its function
is the respin's: the frozen RTL with the respin's patch applied, at ``LANES`` 8, synthesized afresh
with the 850 MHz constraints, with no functional change. Its bench is the release 1.0 bench with
the respin's cases. The block is laid out again in the new outline.

=============================== ==================================================================
Item                            Compact derivative
=============================== ==================================================================
Slot                            128.52 x 191.0 um, at most 24,550 um2 (three quarters of the
                                850 MHz die's 32,734 um2)
Outline                         core 124.2 x 186.3 um (2,300 sites by 690 rows, aspect 1.500),
                                margin 2.16 um, die 128.52 x 190.62 um (24,498.5 um2)
Clocks, modes, budgets          those of the 850 MHz block, and its constraints as they are
Crossings and core reset        bounded to 1,176 ps in both directions, as at 850 MHz
Pins                            the 850 MHz block's edges; its order along the west and east edges;
                                the south edge's order derived anew
Macros                          the 850 MHz arrangement by edge, with places derived anew
Utilization                     placed at most 72%, final at most 76%
IR drop                         at most 3% per rail, each SRAM taken at 2 mW
Clock tree                      insertion at most 350 ps and skew at most 80 ps over every sink
Other targets                   as at 850 MHz: M1 to M7, SLVT at most 32% of cells, spares at 2%
                                of cell area within 25 um, the unit-stride throughput goal
=============================== ==================================================================

What stays and what changes:

- The RTL, the constraints, the clock tree's plan, the scan chains, the spare groups and the flow's
  stage scripts and repair margins stay those of the 850 MHz block.
- The outline, the macros' places, the channel between the index buffers, the pins' places along
  each edge and the power grid are the derivative's own. The floorplan note, Compact derivative,
  derives each.
- The abstract differs from the 850 MHz one in outline, pin places and supply straps; the
  integration notes list the differences.

The derivative builds in ``build/vlu_compact/`` (``make compact``), with its settings in
``flow/vlu_compact/settings.tcl`` and its sign-off configuration in ``signoff/vlu_compact.toml``.
``make views-compact`` writes its hand-off set into ``build/views/vlu_compact/``.

Low-power stepping
------------------

Stepping C (``vlu_lp``) is stepping B's function at 850 MHz with its memory clocks gated, for an
SoC whose power budget gives the load unit at most 75 mW on the workload at SS. It is a drop-in
for ``vlu``: the 850 MHz outline, pins, macro places, grid, clocks, modes and constraints, with
every other target of the 850 MHz block held. Its RTL is the frozen RTL with the respin's patch and
then ``eco/lp.patch`` applied to a copy, at ``LANES`` 8, so that the four released configurations
build byte for byte as released. Its bench is the release 1.0 bench with the respin's cases.

=============================== ==================================================================
Item                            Low-power stepping
=============================== ==================================================================
Power on the workload, SS       at most 75 mW, the memories' 2 mW each included
Clocks, modes, budgets          those of the 850 MHz block, and its constraints as they are
Outline, pins, macros, grid     those of the 850 MHz block; pins copied from its floorplan
Utilization                     52% placed, as at 850 MHz
Clock tree                      insertion at most 350 ps and skew at most 80 ps over every sink
                                of ``clk``, the memory clock pins behind their gates included
Other targets                   as at 850 MHz: IR drop at most 3% per rail, M1 to M7, SLVT at
                                most 32% of cells, spares at 2% of cell area within 25 um, the
                                unit-stride throughput goal
=============================== ==================================================================

Memory clock gates
~~~~~~~~~~~~~~~~~~

Nearly all of the block's power was the memory views' clock-pin energy, charged on every edge
whether the memory is enabled or not (``runs/20``). Each wrapper therefore
gates each clock pin of its macro through ``vlu_clock_gate``, with test enable ``scan_en`` and the
gate open during a core reset, as for the register gates.

================== ========== ====================================================================
Memory             Pin        Gate enable
================== ========== ====================================================================
Single-port        ``clk``    the macro's ``enable``
Line bank          ``rclk``   the bank's ``read``, narrowed as below
Line bank          ``wclk``   ``write_clock_enable``: the line buffer's registered line-return
                              valid, set in every cycle that writes
================== ========== ====================================================================

The bank write's own enable (the entry state looked up by the returned tag) comes too late for the
gate, whose clock arrives ahead of the macro's pin by the gate's own delay. The write clock therefore
opens on every returned line, a cycle earlier than the accept is known, and a line that is
discarded or in error opens it without a write. The property that every write finds its gate open
is proved on the line buffer.

Between reads a gated macro holds its last read data, where the behavioural models of stepping B
return all ones. Every consumer uses read data only in the cycle after a read of that memory:

================== ==================================== ========================================
Memory             Register that takes the read data    Loaded only when
================== ==================================== ========================================
Index buffer       ``mask_bits`` (write port);          the cycle after a granted v0 or
                   ``index_staging``, ``v0_staging``    generator read, by ``v0_arriving``,
                   (splitter, and its generators)       ``index_inflight`` and ``v0_inflight``
Split list         ``count_device`` (splitter)          ``walker_pending``, the cycle after a
                                                        walker read of ``walker_bank``
Element map        ``queue`` (extract)                  ``read_pending``, the cycle after a read
                                                        of ``read_bank``
Line banks         ``select_lanes`` (extract)           ``read_valid``, the cycle after issue
Fault queue        ``fault_head_*`` (fault queue)       ``read_pending``, the cycle after a read
================== ==================================== ========================================

Narrowed bank reads
~~~~~~~~~~~~~~~~~~~

Stepping B reads all eight banks in every cycle that a burst has its line in. Stepping C reads a
bank only if a lane of the window can take its element from it: lane ``i`` may be chosen where the
wider of the two window choices allows it (``allow[1]``), and it reads bank
``position[i][5:3]``. Every input of that set is registered with the burst. A marker reads no bank.

No lane below the window's count takes data from a bank that was not read in the cycle before.
Lanes at or above the count still select a bank, and in stepping C that bank may not have been
read, so their bytes carry its last read data. They reach ``rf_data`` only in bytes whose ``rf_be``
bit is clear, which the interface gives no value. These bytes are the only port bits in which
stepping C can differ from stepping B, so any comparison of the two at the port masks ``rf_data``
with ``rf_be``.

Proofs
~~~~~~

The stepping's synthesized, placed and routed netlists are proved equal to its own RTL, because a
gated clock pin and a narrowed read enable differ from stepping B's at the memory pins. That its RTL
does what stepping B's does rests on the bench, the gate-level runs and the mutants of sign-off,
and on property proofs by k-induction (``make proofs-lp``, each with a bad case that must be
refuted by ``make proofs-lp-bad``):

- each gated wrapper against stepping B's ungated one, each with its own macro model: the contents
  stay equal, and read data are equal in the cycle after every read;
- on the line buffer, every bank write finds ``write_clock_enable`` set;
- on the extract unit, whenever a window with data leaves the read stage, every lane below its
  count reads a bank that was read in the cycle before. The proof assumes what the page splitter
  guarantees: a burst's first offset, and its step when it has more than one element, are
  multiples of the element width.

What stayed
~~~~~~~~~~~

The register gates of stepping B (the line-return input register, the write-port output register,
the index beat register and the splitter's staging registers) stay as they are. No register gate
was added: the per-instance power of the stepping's run shows where the rest of the power goes. The
constraints, floorplan, grid, scan chains, spare groups and stage scripts are the 850 MHz block's.
The clock-tree stage takes each memory gate off ``clk`` before the tree is built and hangs it where
the memory's buffer takes its clock, as the floorplan note describes.

The stepping builds in ``build/vlu_lp/`` (``make lp``), with its settings in
``flow/vlu_lp/settings.tcl`` and its sign-off configuration in ``signoff/vlu_lp.toml``.
``make views-lp`` writes its hand-off set into ``build/views/vlu_lp/``.
