Dillingen-VLU interface
=======================

This note gives what is seen at the ports and registers of ``vlu``, complete enough to verify
the unit from. Every port is registered at the block edge, and no path runs from an input port
to an output port. All ports but the AHB-Lite ones are on ``clk``. Sizes: VLEN 1024 bits, ELEN
64 bits, LMUL up to 8, 48-bit virtual addresses, 4 KiB pages and 64-byte lines.

Clocks, resets and scan
-----------------------

=============== ===== ====== =======================================================================
Port            Dir   Width  Meaning
=============== ===== ====== =======================================================================
``clk``         in    1      Core clock, 850 MHz
``rst_n``       in    1      Core reset, active low, asynchronous assertion
``hclk``        in    1      Fabric clock, 400 MHz, asynchronous to ``clk``
``hresetn``     in    1      Fabric reset, active low, asynchronous assertion
``scan_en``     in    1      Scan shift enable, low in functional mode
``scan_in``     in    16     Scan chain inputs
``scan_out``    out   16     Scan chain outputs; chains invert, see the specification
=============== ===== ====== =======================================================================

Each reset is synchronized in its own domain and released on the second rising edge of its clock
after the port rises. Logic clocked by that edge is still in reset, so a transfer sampled on it is
ignored, and one sampled on the next edge is taken.

The core reset's assertion is the one path from an input port to output ports. ``dispatch_ready``
and ``req_valid`` fall with the asynchronous assertion, through the reset synchronizer, and
``rf_valid`` and ``fault_valid`` fall at the first ``clk`` edge after it, so a write or a report
can still be seen on that edge. All four stay low while the core reset is asserted, and every line
return and translation response is dropped. ``dispatch_ready`` is registered, so after ``rst_n``
rises it is first high on the fourth edge, although lines, responses and credits are taken from
the third.

Dispatch
--------

A micro-op transfers on a rising edge where ``dispatch_valid`` and ``dispatch_ready`` are both
high. ``dispatch_ready`` does not depend on ``dispatch_valid`` in the same cycle.

========================== ===== ===== ====================================================================
Port                       Dir   Width Meaning
========================== ===== ===== ====================================================================
``dispatch_valid``         in    1     A micro-op is offered
``dispatch_ready``         out   1     The unit takes a micro-op this cycle
``dispatch_kind``          in    2     0 unit-stride, 1 strided, 2 indexed; 3 is treated as 0
``dispatch_fof``           in    1     Fault-only-first; taken only with kind 0
``dispatch_masked``        in    1     Masked by v0 (the instruction's ``vm`` is 0)
``dispatch_width``         in    2     Data element width ``w``: 0 to 3 for 1, 2, 4 and 8 bytes
``dispatch_index_width``   in    2     Index element width, same codes; taken only with kind 2
``dispatch_base``          in    48    Base address
``dispatch_stride``        in    48    Byte stride, two's complement; taken only with kind 1
``dispatch_vl``            in    11    Vector length, 0 to 1024, at most VLMAX of the micro-op
``dispatch_vd``            in    5     Destination register, aligned to the register group
``dispatch_tag``           in    6     ROB tag; at most one load in the unit holds a tag
========================== ===== ===== ====================================================================

``dispatch_ready`` is high when ``CONTROL.ENABLE`` is set, the core reset is not asserted, and a
load slot can take a new load (its front end is idle and fewer than eight of its loads are still
unretired). A micro-op that transfers on the edge that samples ``commit_flush`` is dropped by that
flush and gives no report.

Index read port
---------------

After each accepted micro-op that is indexed or masked, the register file sends that load's
stream of 256-bit beats. Streams follow in dispatch order and a stream may start in the cycle
after its micro-op transfers. Beats may have gaps between them and there is no back-pressure.

=================== ===== ===== ==========================================================
Port                Dir   Width Meaning
=================== ===== ===== ==========================================================
``index_valid``     in    1     A beat is present
``index_data``      in    256   The beat, element 0 of a row in the low bits
=================== ===== ===== ==========================================================

A stream holds, in order:

- for an indexed load, ``ceil(vl * index_bytes / 32)`` beats of the index register group, beat
  ``b`` holding bytes ``32b`` to ``32b + 31`` of the group (none when vl is 0);
- for a masked load, four beats of v0, beat ``m`` holding mask bits ``256m`` to ``256m + 255``.

The register file sends no further beat of a load after a flush that drops it, or after a core
reset. A beat on the edge that samples that flush is ignored. A core reset ends every load in the
unit without a report.

Register-file write port
------------------------

=================== ===== ===== ==========================================================================
Port                Dir   Width Meaning
=================== ===== ===== ==========================================================================
``rf_valid``        out   1     A write this cycle
``rf_row``          out   6     Register-file row: register number times 2 plus the half (512 bits each)
``rf_data``         out   512   Data, byte ``j`` of the row in bits ``8j+7:8j``
``rf_be``           out   64    Byte enables; only enabled bytes are written
``rf_tag``          out   6     ROB tag of the load
=================== ===== ===== ==========================================================================

While ``rf_valid`` is low, ``rf_row``, ``rf_data``, ``rf_be`` and ``rf_tag`` keep the values of the
last write, so that the bus does not toggle between writes. The one exception is the cycle after a
flush, in which they may change once without a write.

Element ``k`` of a load with width ``w`` goes to row ``2 * vd + (k * w) / 64``, bytes
``(k * w) mod 64`` upwards, little-endian. Only active elements below vl are written: an element
of a masked load whose v0 bit is clear, and every element at or above vl, keep their old value.
Elements are written in ascending element order within a load, a row may be written more than once
with different byte enables, and writes of different loads may interleave. The element values are
memory's bytes at the element's address.

When a load reports a fault or a trim at element ``e``, its active elements below ``e`` have all been
written before the report. Its active elements at or above ``e`` (below the original vl) may be
written with their memory values or may keep their old values. No write of a load follows the cycle
after a flush that drops it.

Requests to the L2 and TLB
--------------------------

One beat a cycle, under credits. A beat is a cycle with ``req_valid`` high. It carries a burst,
a translation request, or both, and uses one credit.

======================= ===== ===== =========================================================================
Port                    Dir   Width Meaning
======================= ===== ===== =========================================================================
``req_valid``           out   1     A beat is sent
``req_burst``           out   1     The beat carries a burst
``req_line_addr``       out   42    Virtual address bits 47:6 of the burst's first line
``req_lines``           out   6     Number of lines in the burst, minus one; the lines are consecutive
``req_tag``             out   7     Bit 6 the load slot, bits 5:0 the line-ring index of the first line
``req_xlat``            out   1     The beat carries a translation request
``req_xlat_vpn``        out   36    Virtual page number, address bits 47:12
``req_xlat_tag``        out   7     Bit 6 the load slot, bits 5:0 the split-list index of the page
``req_credit``          in    1     One credit returned this cycle
======================= ===== ===== =========================================================================

The credit counter is zero after a core reset and counts up to 15. The unit sends a beat only when it
holds a credit. The L2 grants its first credits after a core reset only once it has delivered every
line and translation response for requests that it accepted before that reset, and counts the
credits that it granted before the reset as returned, so that none of them arrives after it. It
never holds more than 15 credits out. A burst never crosses a page, and its page's translation response has
always come back without a fault before the burst is sent.

A beat (a burst or a translation request) of a load that a flush drops can still be sent in the
cycle after the edge that samples ``commit_flush``, and none later. Its lines and its response are
taken and discarded without setting an ERROR bit.

Line ``j`` of a burst (``j`` from 0) is returned with tag ``{slot, (first + j) mod 64}``.

Line return
-----------

=================== ===== ===== ======================================================================
Port                Dir   Width Meaning
=================== ===== ===== ======================================================================
``line_valid``      in    1     A line is returned
``line_tag``        in    7     Load slot and line-ring index
``line_data``       in    512   The line, byte ``j`` in bits ``8j+7:8j``
=================== ===== ===== ======================================================================

Lines return in any order, one a cycle at most, with no back-pressure, from the cycle after their
beat on. A line whose ring entry is not reserved and waiting (after a core reset, or a second
return for one entry) is dropped and sets ``ERROR.LINE``.

Translation response
--------------------

======================= ===== ===== =================================================================
Port                    Dir   Width Meaning
======================= ===== ===== =================================================================
``xlat_valid``          in    1     A response
``xlat_tag``            in    7     Load slot and split-list index of the request
``xlat_fault``          in    1     The page may not be read
``xlat_cause``          in    1     With a fault: 0 page fault, 1 access fault
``xlat_device``         in    1     The page is device memory
======================= ===== ===== =================================================================

Responses return in any order, one a cycle at most, from the cycle after their beat on. A response
that matches no waiting request is dropped and sets ``ERROR.XLAT``.

Commit
------

======================== ===== ===== ===================================================================
Port                     Dir   Width Meaning
======================== ===== ===== ===================================================================
``commit_oldest_valid``  in    1     The ROB head is a load of this unit
``commit_oldest_tag``    in    6     Its tag, given every cycle
``commit_retire``        in    1     The load with ``commit_retire_tag`` retires
``commit_retire_tag``    in    6     Tag of the retiring load
``commit_flush``         in    1     Every load that has not retired is dropped
``commit_busy``          out   1     A load is in the unit and not retired
======================== ===== ===== ===================================================================

A load is retired only on an edge after the one on which its DONE transfers. A retire and a flush
in one cycle retire the load and then drop the rest.

``commit_busy`` is registered. It reads high from the edge after one on which a micro-op transfers,
also a micro-op that a flush on that edge drops. It reads low from the second edge after the edge
that samples the retire or flush that leaves no load in the unit.

Fault and completion report
---------------------------

One report transfers on a rising edge where ``fault_valid`` and ``fault_ready`` are both high. An
offered report stays unchanged until it transfers or a flush withdraws it.

======================= ===== ===== ===================================================================
Port                    Dir   Width Meaning
======================= ===== ===== ===================================================================
``fault_valid``         out   1     A report is offered
``fault_ready``         in    1     The core takes it
``fault_kind``          out   2     0 DONE, 1 FAULT, 2 TRIM
``fault_tag``           out   6     ROB tag of the load
``fault_element``       out   10    FAULT: the faulting element; TRIM: the new vl
``fault_cause``         out   2     FAULT: 0 page fault, 1 access fault, 2 misaligned address
======================= ===== ===== ===================================================================

Each load gives exactly these reports, unless a flush drops it first:

- no active element below vl faults: DONE, once its last element is written;
- the first faulting active element is ``e``, and the load is fault-only-first with ``e`` above 0:
  TRIM with ``e``, once the elements below ``e`` are written, then DONE;
- otherwise: FAULT with ``e`` and its cause, once the elements below ``e`` are written and
  ``commit_oldest_valid`` is high with the load's tag. No DONE follows; the core flushes.

An active element faults when its address is not a multiple of ``w`` (cause 2), or when its page's
translation response has ``xlat_fault`` set. Inactive elements never fault, and a page with no
active element is neither translated nor read. Reports of different loads may come in any order.

AHB-Lite configuration and status
---------------------------------

A subordinate on ``hclk``, with 32-bit data. Only word accesses are decoded; other sizes act on
the whole word. An access to an unmapped address reads zero and is ignored. ``hresp`` is always
OKAY. A write to CONTROL or ERROR holds ``hreadyout`` low until the core has taken it, for at most
12 ``hclk`` cycles while the core is out of reset. The core takes none while it is in reset.

=================== ===== ===== ==========================================================
Port                Dir   Width Meaning
=================== ===== ===== ==========================================================
``ahb_hsel``        in    1     Selected
``ahb_haddr``       in    12    Byte address
``ahb_htrans``      in    2     Transfer type; NONSEQ and SEQ start an access
``ahb_hwrite``      in    1     Write
``ahb_hsize``       in    3     Size
``ahb_hwdata``      in    32    Write data, in the cycle after the address
``ahb_hready``      in    1     The previous transfer has ended
``ahb_hrdata``      out   32    Read data
``ahb_hreadyout``   out   1     This subordinate ends the transfer
``ahb_hresp``       out   1     Always 0
=================== ===== ===== ==========================================================

======== ============== ====== =============================================================================
Address  Register       Access Fields
======== ============== ====== =============================================================================
0x000    CONTROL        RW     bit 0 ENABLE (reset 1): the unit takes micro-ops
0x004    STATUS         RO     bit 0 IDLE: no load is in the unit, that is, taken and neither retired nor
                               dropped. Lines and responses still due for dropped loads do not count.
                               Bit 1 SLOT0_BUSY, bit 2 SLOT1_BUSY: a load of slot 0 or 1 is in the unit
0x008    ERROR          W1C    bit 0 LINE, bit 1 XLAT, bit 2 reserved (reads 0)
0x00C    LOADS          RO     bits 15:0 DONE reports that transferred, also on a flush edge, modulo 2^16
0x010    BURSTS         RO     bits 15:0 bursts sent, modulo 2^16
0x014    DEVICE_PAGES   RO     bits 15:0 device pages translated without a fault, modulo 2^16. A page is
                               counted once for each page entry of a load (one translation request) from
                               which a burst was sent, when its slot issues a run of another page or once
                               its load has no run left to issue. A page still open at a flush is not
                               counted.
0x018    ID             RO     0x564C_0000 plus LANES
======== ============== ====== =============================================================================

Bits that the table does not name read 0, and writes to them are ignored.

CONTROL is held on both sides. A write updates the fabric copy at once and the core's copy
before the write ends, and a read returns the fabric copy. After a core reset alone, the core's
copy is back at its reset value and the fabric copy is unchanged, so software writes CONTROL
again. After a fabric reset alone, the fabric copy reads as its reset value while the core keeps
its last value, until software writes CONTROL again.

STATUS, ERROR and the counters are snapshots of core state and are at most 24 ``hclk`` cycles
old; after a fabric reset they read zero until the first snapshot, about 10 ``hclk`` cycles. A
read that overlaps a core reset may return any value, and a write to CONTROL that
overlaps a reset of either side may reach the core or not. ERROR bits are set in the core and stay set until a write of 1 to the bit clears them; a
set event in the same core cycle as the clear wins. The counters reset with the core.

In the respin, ERROR bit 2 is FQ_FULL, which follows the same rules as the other two bits. It is
set when a fault write fills the last of a slot's 32 fault-ring rows. The ring's oldest fault waits
in a register beside the rows, so while commit takes none that is the slot's 33rd fault.

Also in the respin, a burst of a page whose translation response has ``xlat_device`` set is sent
only once its load is the oldest (``commit_oldest_valid`` with its tag) and none of its elements
below the burst's faults, so a device line is read only for a load that will complete or trim
after it, once for each run that holds it.

Where requests meet
-------------------

====================================================== ===============================================================
Case                                                   Outcome
====================================================== ===============================================================
Two returns for one line-ring entry                    The first is taken, the second is dropped and sets ERROR.LINE
A line returns for an entry that a flush dropped       Taken into the buffer and discarded; the entry is then free
A line returns during or after a core reset            Dropped; after reset it sets ERROR.LINE
Two responses for one split-list entry                 The first is taken, the second is dropped and sets ERROR.XLAT
A translation responds for a page that a flush dropped The response is discarded; the entry is then free
Flush and retire in one cycle                          The retire acts first
Flush and dispatch on one edge                         The micro-op is dropped with the others and gives no report
Flush while a report is offered                        The report is withdrawn in the next cycle
Retire of a tag that no DONE load holds                Ignored
A fault report waiting when the load becomes oldest    FAULT is offered within two cycles of ``commit_oldest_tag``
Line return and extract on one line-buffer row         Not possible: a row is read only after its line is written
Index beat and a v0 read on one index-buffer row       The beat is written first; the read waits
Two loads of one slot write the same register row      Order of the loads' dispatch, because the slot extracts in order
Loads of different slots write the same register row   Order is free
AHB write to ERROR and a core set of the same bit      The set wins; the bit reads 1
AHB write to CONTROL while the previous one is moving  The second write waits in ``hreadyout`` low
Device page (base revision)                            Read like any other page; counted in DEVICE_PAGES
====================================================== ===============================================================
