Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it, each working
concrete cases through one kind of failure: ordinary operation (O), limits, errors and mode changes
(L), and budgets (B). The specification was then fixed. Where our specification later refined the
plan, the changes went through the same kind of review (R). Each serious finding is covered by a
bench run, a model or a flow script, named in the last column.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A masked ``vle32.v`` m8 with v0 = 0x5555... forms one run, and the element-map entry has no
       room for mask bits, so every element would be written.
     - serious
     - v0 is applied at the write port from the load's copy in the index buffer. A page whose
       elements are all inactive is neither translated, read nor faulted.
     - bench runs ``unit_stride`` and ``strided`` (alternating and sparse masks, a masked page
       crossing into an unmapped page)
   * - O2
     - A ``vluxei64`` with byte indices {0, 40, 8, 16, 56, 24, 48, 32} forms one run, and the
       extract takes element ``k`` from byte ``8k``.
     - serious
     - An indexed run grows only while each address is the previous one plus ``w``.
     - bench run ``indexed`` (permuted, repeated and page-crossing indices against the model)
   * - O3
     - Two slots held until the last write give 0.67 elements per lane per cycle at an L2 latency
       of 20.
     - serious
     - A slot's front end is released at its last issue; the element map, split list and fault
       queue are rings whose entries carry the sequence bit; each slot holds two loads with their
       own v0 copies.
     - bench run ``workload`` (every width at m1 and m8, 20-cycle L2 latency)
   * - O4
     - A ``vlse64`` with stride 4096 and vl 128 issues 128 one-line bursts, and entry 64 would
       overwrite entry 0.
     - serious
     - Rings with head and tail pointers; a full ring holds issue.
     - bench run ``rings`` (stride 4096 with vl 128 and 1024, a 1024-element gather, returns held
       past 64 cycles); ``pipeline.m`` checks that no live entry is overwritten
   * - O5
     - With 6 or 7 lanes an aligned ``vle64`` takes 6 elements and then 2.
     - serious
     - The window may span two lines of one burst, each bank reading its own row.
     - bench run ``workload`` at the chosen ``LANES``
   * - L1
     - A page's translation went out with its first burst, so a device page was read before its
       attributes were known, and the respin had nothing to hold.
     - serious
     - Translation runs ahead of issue; a burst is sent only after its page's response. The
       respin holds a device page's bursts until the load is oldest with no earlier fault.
     - the respin's bench cases in runs ``faults`` and ``credits`` with ``VLU_RESPIN``, and the
       proof of the respin's routed netlist against its patched RTL (``make respin``)
   * - L2
     - Same as O4.
     - serious
     - As O4.
     - As O4.
   * - L3
     - A fault on element 0 of a fault-only-first load was trimmed to vl 0, so a ``vle8ff`` loop
       livelocks on an unmapped page.
     - serious
     - A fault on element 0 is raised; a later first fault trims vl; inactive elements never fault.
     - bench run ``faults`` (element 0, element 1 with element 0 active and masked off, all
       masked off, vl 0)
   * - L4
     - A core reset alone with eight bursts outstanding restarts the credits full, old lines land
       in new slots, and the first edge of reset can take a micro-op.
     - serious
     - Credits restart at zero and the L2 grants them only after its old responses; returns for
       entries that are not reserved are dropped and counted; ``dispatch_ready`` and ``req_valid``
       fall with the asynchronous reset; flushed bursts keep their entries, discarded, until their
       lines return.
     - bench run ``core_reset`` (core reset in mid-traffic with returns during and after it, a
       dispatch in the first cycle after it), bench run ``flush``; ``credit_link.m``
   * - L5
     - After scan shift, registers behind a clock gate whose enable comes from reset-to-idle logic
       keep the shifted pattern through reset.
     - minor
     - ``vlu_clock_gate`` is open while its domain's reset is asserted.
     - ``make check-known`` (four states from power-up) and ``make check-scan`` on the placed and
       routed netlists (every chain shifted, then reset, a CONTROL read and one load, whose write
       and DONE are checked); the load passes two of the five clock gates
   * - B1
     - The 16 macros have 1,400 to 1,900 input pins with 50 ps of hold, which may need 500 to
       700 um2 of buffers beside their pin edges.
     - serious
     - Utilization is measured on the placed design before the clock tree, with scan flops,
       spares, taps and macros; rows are left at every SRAM pin edge and about 7 um between the
       bank columns. The final utilization is reported too.
     - the floorplan check on the placed design (52.0%) and on both final databases (54.6% with
       the tree and hold buffers), in the whole runs of commit 9a4c680
   * - B2
     - An AND2x2 spare 25 um from the issue net costs 65 to 94 ps at SS, more than 60 ps of slack.
     - serious
     - A spare group is placed beside the splitter's issue register, and the issue path keeps at
       least 100 ps of setup slack at SS in the base.
     - the base's routed timing through ``burst_base`` (124.5 ps at SS, frozen RTL); the respin's
       change report (63.1 ps through the spare AND2 at SS) and its whole sign-off run of commit
       9a4c680 (setup +63.9 ps at SS)
   * - B3
     - The command's insertion delay and skew count only registers and leave out SRAM clock pins.
     - not adopted in the limits
     - Our own clock-tree script measures insertion (at most 350 ps) and skew (at most 80 ps) over
       every sink, SRAM clock pins included.
     - ``scripts/clock_tree.tcl`` in ``make signoff``, at SS with the constraints' OCV derates:
       289.3 ps and 62.5 ps over 12,345 sinks on both final databases of release 1.4, and its bad
       case fails
   * - B4
     - ``cells = 100000`` is twice the planned size.
     - not adopted
     - The ceiling stays at twice the estimate; the size is held by ``LANES`` at the first
       synthesis and by the outline at 52%.
     - the first synthesis's cell count in the run table
   * - B5
     - IR drop was judged at the typical corner.
     - minor
     - ``[power] corner = "SS"`` in the locked limits.
     - ``ir_drop_pct`` in the whole runs of commit 9a4c680: 2.61% at SS on both steppings

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Respin: an older indexed load waits for its 32-beat stream while a younger strided load
       takes the generators; its first burst is a device page, held until it is oldest, so the
       generators never reach the older load and neither finishes.
     - serious
     - The generators serve front ends in dispatch order, and a run that cannot issue never blocks
       the other slot.
     - respin bench run ``faults`` with ``VLU_RESPIN`` (an indexed load with slow index beats ahead
       of a device-page load in the other slot; both finish)
   * - R2
     - Respin: a masked ``vle8ff`` faults at element 5 and its next page is device memory; the
       device run is held because a fault is recorded, so the front end and DONE never finish.
     - serious
     - The first fault run of a fault-only-first load ends the load: later runs are dropped and
       the front end finishes (the base does the same).
     - bench run ``faults`` (fault-only-first with pages after the trim)
   * - R3
     - With two loads per slot, a ``vle64`` m1 load (16 elements) holds its entry for at least
       31 cycles, so four loads in flight give at most 2 elements a cycle.
     - serious
     - Eight loads per slot, as the plan's v0 rows allow (rows 32 to 63). Short loads stay bound
       by latency, at about six elements a cycle for 16-element loads by our estimate; the bench
       measures it.
     - bench run ``workload``
   * - R4
     - A micro-op offered with ``commit_flush`` is taken on the flush edge, because
       ``dispatch_ready`` is registered; the first text said that no micro-op transfers.
     - serious
     - A micro-op that transfers on the flush edge is dropped by that flush and gives no report.
     - bench run ``flush``
   * - R5
     - Index beats of a load dispatched before a core reset arrive after it and would be taken as
       the next load's indices.
     - serious
     - A core reset ends every load without a report, and the register file sends no beat of a
       load dispatched before it.
     - bench run ``core_reset``
   * - R6
     - A fabric reset clears the CONTROL word while the core samples it under a request that is
       still synchronized high; a core reset changes 15 bits of a Gray counter at once.
     - minor
     - The handshake data words have no reset and change only when a request starts; a read that
       overlaps a core reset is undefined, as the interface note says.
     - bench run ``fabric_reset`` (fabric reset during a CONTROL write)
   * - R7
     - With ``q = 60`` the first rule read bank 7 from line ``L + 1``.
     - minor
     - Bank ``k`` reads line ``L`` when ``k`` is at least ``q / 8``.
     - bench run ``unit_stride`` (bases at many offsets in a line)
   * - R8
     - A misaligned unit-stride base with vl 0 raised a fault.
     - minor
     - The misaligned run at element 0 needs vl above 0.
     - bench run ``faults``

Second review of the plan
-------------------------

A second reading of the plan worked six more cases through it. Every case holds for the plan as
written. The fourth column says whether our specification already answered it or what changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Slot 0 holds three uncommitted short loads A, C and E with sequence bits 0, 1 and 0 behind
       a stalled older instruction. E's fault entry is the only one in the ring, and A, once
       oldest, finds an entry with its own bit and raises E's fault.
     - serious
     - Already answered. A fault entry goes to the load whose marker leaves the write port, in
       marker order, and the load of a marker is found by the load table's entry counts. The
       sequence bit is never used to match.
     - bench run ``faults`` (A, C and E in slot 0, B and D in slot 1, the head stalled until E's
       fault is in)
   * - S2
     - A flushed load's late translation response for an unmapped page arrives after the next
       load of the slot has requested its own page, and is taken as that page's response.
     - serious
     - Already answered. The tag names the split-list entry, and an entry whose request is out
       stays allocated after a flush until its response comes, so the next load's page takes
       another entry and the late response is dropped.
     - bench run ``flush`` (both orders of a faulting and a good response)
   * - S3
     - After a core reset alone, an old line returns once its entry is reserved again and is
       written as the new load's data. Old responses and credits do the same.
     - serious
     - The interface note already had the L2 deliver every earlier line and response before its
       first credit after a core reset. It now also counts earlier credits as returned, and the
       specification says why. Every beat, a translation-only one too, takes a credit.
     - bench run ``core_reset`` (old lines and responses during and after the reset, an
       assertion in the bench's L2 that no credit comes before them, a dispatch in the first
       cycle after it); the bench's credit check on every beat
   * - S4
     - A 64-bit element at 0x1FFC crosses a line and a page, and the plan names no fault for it,
       so the result depends on the reader.
     - serious
     - Already answered. An active misaligned element is a fault run of its own with cause 2,
       found at the address generators, and is never requested.
     - bench run ``faults`` (indexed load with base 0x1000 and index 0xFFC, with the
       fault-only-first bit, and with the element masked off)
   * - S5
     - Respin: a fault-only-first load's later page faults while its earlier device page waits
       for commit. A flag that only says that the slot has a recorded fault holds the device
       burst forever.
     - serious
     - The flag is set when a fault run of the load issues, and runs issue in element order, so
       it means a fault before the held burst. The specification says so.
     - bench run ``faults`` (device page ahead of an unmapped page, trimmed to vl 16, each device
       line read once); the same case in the respin's bench with ``VLU_RESPIN``
   * - S6
     - One strided load of 128 elements with a stride of 4 KiB makes 128 one-line bursts. Each
       needs an element-map write at issue and a read by the extract, on one single-port memory a
       slot, so the rate falls to a burst every two cycles. The split list has the same conflict.
     - serious
     - Fixed. Element-map and split-list entries alternate between the two memories of their
       kind, and a write always wins its memory. The run queue holds ten runs a slot to cover the
       translation wait, and a burst may follow a burst of its own load at once. The bench gave
       0.4476 bursts a cycle before and 1.0000 after.
     - bench run ``workload`` (``page_bursts_per_cycle``, at least 0.95 in the sign-off
       configuration)

Review of the one-a-cycle issue change
--------------------------------------

The fix of S6 changed the issue stage and the memory plan, so it went through the same kind of
review, by a reader who had no part in it, on the RTL and the specification as changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R9
     - Respin: the L2 grants one credit. A younger load's device burst is held, and because the
       hold was ANDed after the credit check, it still counts as a ready burst, so the older
       load's queued translation request waits for a second credit forever. The older load never
       finishes and the held load never becomes oldest.
     - serious
     - The hold is ANDed into ``burst_base``, the burst's readiness before its credit, which the
       base keeps as a net for the respin's gates.
     - bench run ``credits``, case ``held_device_behind_other_slot``: a younger device load in
       the older slot, one credit, and an older load of the other slot with pages left to ask
       for. It hangs on the respin RTL with R9 alone undone and passes with the respin's define.
   * - R10
     - A walk that starts in a slot still holding runs of an earlier load made the other slot the
       older one, so a younger load's requests and bursts went ahead of the oldest load's.
     - minor in the base, serious with R9
     - The older-slot choice changes only at a walk that starts in an empty slot.
     - bench run ``credits`` (the oldest load's 28 requests and bursts all leave before the
       younger load's first)
   * - R11
     - The line buffer marked a reservation made in a flush cycle discarded, but issue never
       reserves in a flush cycle, so the term never acts.
     - minor
     - The term is removed, and the specification says that issue never reserves in a flush
       cycle.
     - bench run ``flush``

Review of the speed-grade plan
------------------------------

The plan of the 950 MHz grade (Specification, Faster speed grade) went through the same kind of
review before the grade was built: the budgets of the grade were recomputed from the requirements,
the plan and the draft limits.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The 850 MHz crossing bound of 1,176 ps is longer than the grade's core period. A Gray
       counter can step every 1.052 ns: bit 0 toggling at 0 ns and arriving at 1.17 ns, and bit 1
       toggling at 1.052 ns and arriving at 1.062 ns, let an ``hclk`` sample between the two read
       a count that was never held.
     - serious
     - The grade's constraints bound both directions of the crossings, and the core reset, to
       1.052 ns. The bound is not a locked maximum on every ``set_max_delay``, since the shift
       mode's scan-enable bound (10 ns) and the fabric reset's (2.5 ns) are right as they are.
     - ``constraints/vlu_950_func.sdc`` and ``constraints/vlu_950_shift.sdc``; sign-off
       ``constrained``, ``exceptions`` and ``crossings`` in the grade's whole run; the worst
       crossing paths against the 1,052 ps bound in ``runs/15`` (``make crossing-report-950``)
   * - V2
     - The IR drop has no margin at 950 MHz: 2.61% x 950.6/850 = 2.92% (18.3 of 18.9 mV) before
       SLVT leakage, and the SRAMs at 2 mW ignore the faster clock.
     - serious
     - Each SRAM is taken at 2.24 mW in the grade's limits and in the flow's estimate. The grid is
       strengthened from the first placement (M5 and M6 at half the pitch, M7 0.64 um wide,
       M8 and M9 2.0 um wide), with the M9 straps at the same pitch and offsets.
     - the static drop at placement (``runs/14``, ``runs/15``) and sign-off ``ir`` in the grade's
       whole run
   * - V3
     - The hold mechanism was misstated: the period does not enter a hold check. An SLVT scan
       flop's clock-to-Q at FF is about 10 ps shorter, more than the 6.5 ps margin, and useful
       skew takes hold slack ps for ps.
     - minor
     - Flops stay LVT unless a report shows the need, and hold at FF is timed in both modes after
       each step. No report called for SLVT flops or useful skew.
     - sign-off ``slack`` at FF in both modes in the grade's whole run; hold after each step in
       ``runs/15``; hold at both periods on the same placement in ``runs/14``
   * - V4
     - No utilization bar in the fixed outline: one point is about 312 um2, so any upsizing breaks
       the 52% that the floorplan check holds.
     - minor
     - The grade holds placed at most 56% and final at most 60%, in its settings, and the
       project's floorplan check reads them.
     - ``make check-floorplan-950`` and ``check-floorplan-950-final`` on the grade's placed and
       final databases, and the case ``tests/cases/utilization_bad``, 4.5% of the core over the
       bar, which the check must fail
   * - V5
     - The count of failing paths was wrong: a register path on ``clk`` loses 124 ps, so it misses
       when its 850 MHz slack is below 124 ps; port paths lose 62 to 75 ps, since their budgets
       scale.
     - minor
     - The first run record sorts the path classes by their slack at 1.052 ns with the grade's
       constraints.
     - ``runs/14`` (``make grade-950-first-run``)

Review of the compact derivative plan
-------------------------------------

The plan of the compact derivative (Specification, Compact derivative) went through the same kind
of review before the derivative was laid out: the outline, the macro and pin fit, the IR drop, the
routing demand and the utilization were recomputed from the requirements, the plan and the draft
limits.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The IR budget scaled the wrong power by the wrong area. The cells' own 75.2 mW sit in rows
       of 0.666 of the 850 MHz block's, so current a square micron rises by half: 16.4 mV x 1.5 =
       24.6 mV (3.9%) at the 850 MHz pitches, against 18.9 mV.
     - serious
     - The grid is sized by calculation before the first placement, to at least 1.5 times the
       850 MHz strap conductance over the logic, within the kit's width rules, and its tracks are
       charged to the routing budget (floorplan note, Compact derivative, Grid).
     - the static drop at placement of the gate run and of each closure run (``runs/17``,
       ``runs/18``), and sign-off ``ir`` in the derivative's whole run
   * - C2
     - The routing estimate ignored the memories and put the congestion on the wrong layers:
       signals cannot use M1 to M4 over the memories, so the free area falls to 0.684 and M2 to M4
       demand over capacity rises by 1.26, pin access by 1.5, and the centre narrows to about
       55 um with the crossbar at about 1.6 times the density.
     - serious
     - Demand is budgeted by layer from the 850 MHz block's global route, and a gate run decides the
       outline before it is kept: the derivative's netlist placed and routed globally in the
       planned outline with the planned grid.
     - ``make compact-gate`` and ``make gate-base``: the gate run's record with per-layer usage
       beside the 850 MHz block's, overflow and the congestion map (``runs/17``), and the same for
       the closing floorplan (``runs/18``)
   * - C3
     - The die was checked against the slot's area, not its width and height: 128.52 x 190.62 um
       fits 24,550 um2 but not a slot of the 850 MHz die scaled (128.511 x 191.04 um) or of exactly
       1.5:1 (127.93 x 191.90 um).
     - serious
     - The slot is given as 128.52 by 191.0 um with at most 24,550 um2, and the planned die fits it.
     - ``make check-floorplan-compact`` and ``check-floorplan-compact-final`` (slot, and core
       aspect 1.5:1), the case ``tests/cases/slot_bad``, a die one site wider than the slot, which
       the check must fail; sign-off ``goals`` (die area 24,497.5 to 24,499.5 um2, the fixed outline)
   * - C4
     - The fill figures were understated: with the hold strips left clear logic fills about 71% of
       the free rows, and about 70% at the end; the scan pairs still fit at 7.5 um.
     - minor
     - Bars of 72% placed and 76% final; the south pin order derived anew, the scan pitch kept at
       7.5 um.
     - ``make check-floorplan-compact`` and ``check-floorplan-compact-final`` (utilization bars,
       pin ranges and order), the cases ``tests/cases/utilization_bad`` and
       ``tests/cases/pin_order_bad``, which the check must fail

Review of the low-power stepping plan
-------------------------------------

The plan of the low-power stepping (Specification, Low-power stepping) was read against the
released RTL, flow scripts and memory views for faults in operation, at resets and mode changes,
and against its budgets, before the RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The power estimate took the 20% of bank words that windows use, but the extract unit
       enables all eight bank reads in every cycle that a burst has its line in, about 79% of the
       workload's cycles. Gated by that enable the stepping comes to about 73 mW, 2 mW inside the
       goal.
     - serious
     - Each bank's read is narrowed to the banks that a lane of the window can take data from,
       from registered burst state, and the estimate is restated pin by pin.
     - each memory clock pin's open cycles on the workload with stepping B's and stepping C's
       enables, and the prediction (``make memory-clocks``, ``runs/20``); ``power_mw`` in the
       stepping's whole sign-off run (``runs/21``)
   * - P2
     - A gate on a memory clock pin cannot drive its 25 fF, and the tree stage looks for memory
       clock pins only on ``clk``: behind gates no memory buffer is inserted, and the memories
       would trail the flops past the skew limit.
     - serious
     - The gate becomes ICGx5 in SLVT, stands where the base's memory buffer takes its clock and
       drives the pin, a gate whose tap lies a level deeper than most moves up one level, and
       the tree stage finds memory pins behind gates under ``memory_clock_gates``, which only the
       stepping's settings set.
     - ``make check-clock-lp`` (insertion and skew over every sink of ``clk`` with the 24 memory
       pins, and its bad case), sign-off ``clocks`` and ``slack`` on the stepping; the released
       builds compared byte for byte after the change
   * - P3
     - With a gate enable formed outside the wrapper, neither the wrapper's proof nor the netlist
       proof against the stepping's own RTL can see a missing term. The gated macro holds its read
       data where the ungated model drives all ones, so the wrappers do not compare register for
       register.
     - serious
     - Each gate's enable is formed inside its wrapper from the macro's own access pin, but the
       bank write gate's, which comes a cycle early from the registered line-return valid; the
       line buffer carries the property that every write finds that enable set. The wrapper
       comparison is a property proof by induction. Each proof has a bad case.
     - ``make proofs-lp`` (five wrapper proofs, the line buffer's and the extract unit's) and
       ``make proofs-lp-bad`` (ten bad cases, each refuted with a counterexample)
   * - P4
     - The register gates that the plan named as a fallback already exist in stepping B (line
       return, write port, index beat, splitter staging), so that lever was nearly empty and its
       saving already in the 107.2 mW.
     - minor
     - The plan names them as gated; further register gates only where the per-instance report
       shows a gain.
     - the stepping's per-instance power in ``runs/21``
   * - P5
     - The gated wrappers need ``scan_en`` and ``reset``, which the top does not connect, so the
       stepping cannot live in wrapper files alone; the workload counts were also wrong (32
       unit-stride loads; 416 lines and 163 bursts include the strided load's 128 each).
     - minor
     - The stepping's changes are a second patch, ``eco/lp.patch``, applied after the respin's to a
       copy, so that the released configurations build byte for byte; the counts are corrected.
     - the released configurations' netlists, DEFs, views and GDS compared after every shared
       change (``runs/21``); the workload's SUMMARY line in the counts of ``runs/20``
