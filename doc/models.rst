Protocol models
===============

Two Murphi models check the ordering, ownership and replay rules of the unit. Rumur turns each
model into a C verifier that visits every reachable state. ``model/run.sh`` installs Rumur with
apt-get, builds both verifiers with ``cc -O2 -mcx16``, runs them with four threads and stops any
run after five minutes. It then builds a copy of each model for every reading of the
specification that we did not choose, and each copy must fail with the message that the script
names. The copies run on one thread, which keeps the search breadth first, so each trace is a
shortest one. Logs and counterexample traces are written to ``build/models/``.

Credit link model
-----------------

``model/credit_link.m`` holds the messages between one load slot and the L2 and TLB. Every rule is
one event, so events interleave in any order.

- The unit holds a line ring of 2 entries, a split list of 2 entries, up to 2 formed runs, the
  request register and the credit counter. A burst has 1 or 2 lines, so it can wrap the ring.
- The front end forms runs on a new page or on the open page, and the last run of a page closes
  it. Runs of a page whose translation faults leave issue as fault markers.
- The L2 and TLB keep every accepted request until they answer it, and they answer in any order.
  They return credits at any time and hold at most 2 out.
- A flush or a core reset of the unit alone can come in any state. The L2 does not reset. It
  answers every request accepted before the reset and only then grants its credits afresh.
- Each outstanding request carries the address it asked for and whether it was accepted before
  the last core reset. These fields exist only for the checks.

The verifier checks that:

- no reservation or allocation takes a line-ring or split-list entry that is not free;
- no entry has two outstanding requests;
- every line taken into an entry is the line its burst asked for, and every translation the one
  its page asked for;
- no line or response accepted before a core reset is taken by an entry, and any other return
  that the unit's state does not expect is an error;
- every discarded entry still has its line coming;
- the credits held and owed together never exceed 2, and the counter stays between 0 and 2;
- from every state the link drains to idle with no flush, reset or new page on the way.

The last check is Rumur's liveness check. A ghost flag may be set in any state and then forbids
flushes, resets and new pages, and idle must be reachable with the flag set. Without the flag a
flush would empty the unit from any state and hide every deadlock.

A burst is sent only for a page whose response came back without a fault, and line ``j`` of a
burst goes to entry ``first + j``. Both hold by construction of the issue rule, and the address
check above would catch a break of the second.

Pipeline model
--------------

``model/pipeline.m`` holds the issue stage, the line ring and the extract of one slot, cycle by
cycle. One rule firing is one clock edge, and every register takes its next value from the state
of the previous cycle.

- The run queue (2 runs) and the attributes of the page being formed.
- The split list (2 entries) with its record walker.
- The request register and the credit counter (2 credits).
- The element map (2 entries), read in one cycle into the extract's next-entry register, and the
  extract's current burst and line pointer.
- The fault ring (2 entries), whose head commit takes when a marker leaves the extract.
- The line ring (2 entries) and the line input register.

In each cycle the front end forms at most one run (1 or 2 lines, the last of its page or not), the
L2 and TLB give at most one event (a credit, a line, or a response with or without a fault), and a
flush may come. Issue follows the table of the specification (Page splitter): a run waits for its
translation, and a burst waits for a credit, free lines at the tail, an element-map entry and a
free or leaving request register. A marker waits for an element-map entry and a fault-ring entry.

The verifier checks that:

- every write into the element map, fault ring, split list and line ring finds a free entry, so
  a full ring holds issue;
- the extract takes element-map entries in issue order, every burst reads only its own lines, and
  the fault-ring head matches every marker;
- a line on its way always owns a reserved or discarded entry, and a discarded entry always has
  its line coming, so it is freed only by its line;
- after a flush no register or ring holds an entry of a dropped load while new loads use the
  rings;
- the credit bound as in the credit link model;
- from every state the unit drains to idle without a flush.

Runs carry a number counted from the entry that the extract takes next, and entries that outlive
a flush carry a dropped flag. Both fields exist only for the checks. Rumur's liveness pass made a
run of this model take three to five minutes, so the last check is an invariant instead. From each state it
runs up to 64 cycles with no flush, the front end only closing its open page, and the L2 answering
translations first, then lines, then credits. The unit must reach idle. A fixed schedule is
stronger than the liveness check, and it raised no false alarm.

Readings we chose
-----------------

Where the Dillingen-VLU specification or interface note leaves a choice open, we chose the
reading below. Each constant in the models holds our reading, and the script runs a copy with the
other one.

====================== =========== ============================================ ============================================
Constant               Model       Our reading                                  Other reading fails with
====================== =========== ============================================ ============================================
RESERVE_AT_TAIL        credit link A burst needs free entries from the tail on  line-ring entry overwritten
RESPONSE_AFTER_SEND    credit link An entry takes a response once its request   translation from before a core reset taken
                                   has left                                     for a new page
FLUSH_SENDS_BURST      credit link A flush keeps the burst in the request       discarded entry has its line coming
                                   register
FLUSH_FREES_ARRIVED    pipeline    A flush frees arrived line entries           no table holds an entry of a dropped load
RESPONSE_BYPASS        pipeline    A run formed in its page's response cycle    unit drains to idle without a flush
                                   takes the response
FLUSH_CANCELS_READ     pipeline    A flush drops an element-map read in flight  extract takes an entry of a dropped load
FLUSH_MOVES_EXTRACT    pipeline    A flush sets the extract's line to the tail  extract reads a line of another burst
====================== =========== ============================================ ============================================

Each failure of the other reading is a counterexample. We give its event sequence, the change of
the specification that answers it, and a bench case at the real sizes. Section names in
parentheses are those of the specification unless the interface note is named.

Free lines after a flush
~~~~~~~~~~~~~~~~~~~~~~~~

A two-line burst A takes entries 0 and 1 and the tail wraps to 0. A flush discards both entries,
and A's beat still leaves. A's line for entry 1 returns and frees it. The next load's one-line
burst counts one free entry and reserves at the tail, which is entry 0, while A's line for entry
0 is still outstanding. That line then lands in the new burst.

- The specification should say (Line buffer, Signals between units) that issue reserves
  consecutive entries from ``line_tail``, and that ``line_free_count`` counts the free entries
  from ``line_tail`` up to the first entry that is not free.
- The bench lets one load reserve all 64 entries of a slot and holds its returns, flushes,
  returns only the line of entry 63, and then runs a one-line load on the same slot. Its burst
  must not be sent before the old line of entry 0 has returned, and its element must be the new
  line's.

Responses after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A translation request for split-list entry 0 is sent, and a core reset follows before the
response. A new load allocates entry 0 again, which needs no credit, and the old response arrives
while the new request still waits for a credit. The entry takes it as its own translation.

- The specification should say (Flush and resets, and Translation response of the interface
  note) that a split-list entry takes a response only while its request has been sent and not
  answered. Any other response is dropped and sets ``ERROR.XLAT``.
- The bench holds the TLB response, asserts ``rst_n``, releases it, and dispatches a load whose
  first page takes the same split-list index while ``req_credit`` stays low. It then returns the
  old response with ``xlat_fault`` set. The unit must drop it and set ``ERROR.XLAT``, and once
  credits come the load must send its own request and complete with DONE.

Flush with a burst in the request register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst is issued into the request register, and a flush comes before the beat leaves. If the
flush empties the register, the burst's entries stay discarded with no line coming, and the ring
loses them for good. The specification drops waiting runs and translation requests at a flush
but says nothing of an issued beat.

- The specification should say (Flush and resets) that a beat in the request register keeps its
  burst and leaves once it holds a credit. Only its translation request is dropped, and that
  split-list entry is freed.
- The bench times the flush so that it falls while an issued burst is still in the request
  register, for example a burst that waits there for a credit. The beat must be sent with
  ``req_burst`` high and ``req_xlat`` low, and a later load that uses all 64 entries of the slot
  must complete.

Arrived lines at a flush
~~~~~~~~~~~~~~~~~~~~~~~~

A one-line burst's line returns and is marked arrived in the cycle of a flush, before the extract
reads it. The specification turns only reserved entries into discarded ones, so the arrived
entry of the dropped load stays in the ring and is never freed.

- The specification should say (Line buffer) that a flush marks every reserved entry discarded
  and frees every arrived entry. Both belong to dropped loads only, because a retired load has
  freed all its lines.
- The bench issues a two-line burst, returns only its second line, flushes, and then runs a load
  that uses all 64 entries of the slot. That load must complete.

Translation response and run forming in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A page's first run waits for its translation. In the cycle in which the response arrives, the
splitter forms the page's second run. The response updates the waiting runs but misses the new
one, which then waits for good, and the unit never drains. A run formed later has nowhere to take
the attributes from at all, because the specification keeps them only in the waiting runs.

- The specification should say (Page splitter) that the splitter keeps the attributes of the
  page it is forming. A response updates them together with the waiting runs, and a run formed
  in the response's cycle takes the response.
- The bench runs a load whose first page holds two runs (an indexed load with a gap inside the
  page) and sweeps the translation response over the cycles around the forming of the second
  run, so that one run of the bench returns it in exactly that cycle. Both bursts must be sent
  and the load must complete in every run.

Element-map read at a flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A faulting run issues a marker into an empty element map, and the extract reads that entry in the
next cycle, which is the flush cycle. The read data reach the next-entry register after the flush
has emptied it, and the marker of the dropped load goes on to commit, which takes the head of an
empty fault ring.

- The specification should say (Extract crossbar) that a flush also drops an element-map read in
  flight.
- The bench runs a load whose first page faults and sweeps the flush over the cycles after the
  response, so that one run puts it in the cycle after the marker issues (two cycles after the
  response in the model). No report of the dropped load may appear, and the next load's FAULT
  must name its own element.

Extract line after a flush
~~~~~~~~~~~~~~~~~~~~~~~~~~

A one-line burst takes entry 0, and a flush comes before its line returns. The next load's bursts
take entries 1 and then 0, once the old line has freed it. An extract that stayed at entry 0
reads the new load's second line as its first. The element-map entry holds no line index, so the
extract must keep its own.

- The specification should say (Extract crossbar) that the extract keeps the line-ring index of
  its next line, and that a flush sets it to ``line_tail``.
- The bench flushes while a burst's line is outstanding, then runs a new load of two one-line
  bursts on the same slot and returns the old line first and the new lines in reverse order. The
  new load's data must be correct.

Further decisions
-----------------

These choices are built into the models with no switch.

- A flush frees split-list entries whose request is queued or in the request register, and the
  entries of pages still open. An entry waiting for its response is dropped and freed when the
  response comes. Closed records stay for the record walker.
- The record walker passes freed entries and stops at a dropped one until its response comes.
- A line return is checked as it enters the line input register. A flush acts on the entry after
  that cycle's arrival mark, so a line marked in the flush cycle is freed.
- Issue counts a credit as held when the counter is above zero, even while the leaving beat uses
  one. A beat waits in the request register until it has a credit.
- The splitter knows when it forms a run whether the run is the last of its page, so that issue
  can write the record as the specification says.
- Translation requests of a slot ride in allocation order.
- A flush suppresses issue, run forming and the start of a new beat in its cycle.

Left out
--------

- The second slot, and with it the issue and extract arbitration between slots. The credit link
  model with two slots passed 39 million states in five minutes without finishing.
- Rings of 64 entries and 15 credits. The pipeline model with a line ring of 4 entries passed 11
  million states in five minutes without finishing.
- Elements, windows, lanes and the write port. A burst takes one cycle per line in the extract.
- The bank write cycle. A line is marked arrived one cycle after the line input register.
- The load table, retire, DONE, FAULT and TRIM reports, and fault-only-first.
- Misaligned runs. The specification does not say whether a misaligned run on a new page
  allocates a split-list entry.
- Device pages, DEVICE_PAGES, the ERROR bits and the fabric side.
- An L2 that returns a line twice. After the entry is reused the unit cannot tell the second
  return from a new one.
- The issue stage as it now stands. The model keeps the earlier rule that two runs of a slot issue
  at least a cycle apart, a run queue of 2 and a memory port of its own for each ring. Back-to-back
  bursts of one load, with the two-free flag and the line room that counts both, and the
  interleaving of the element map and split list over two memories came with the single-load burst
  rate (S6 of the design review) and were checked by the bench and by the review that
  R9 to R11 of the design review record, not by a model.

Last run
--------

Both models pass, and every copy with the other reading fails with its message. The whole script
takes about five and a half minutes, most of it in the C compiler.

================================ ==================== ========= ========= =======
Check                            Result               States    Rules     Seconds
================================ ==================== ========= ========= =======
credit_link                      passed               1260916   7425826   39
pipeline                         passed               587600    5078608   94
credit_link RESERVE_AT_TAIL      failed as expected   56516     217136    1
credit_link RESPONSE_AFTER_SEND  failed as expected   1115      3246      0
credit_link FLUSH_SENDS_BURST    failed as expected   1713      5201      0
pipeline FLUSH_FREES_ARRIVED     failed as expected   5735      19492     1
pipeline RESPONSE_BYPASS         failed as expected   88        175       0
pipeline FLUSH_CANCELS_READ      failed as expected   1012      3626      0
pipeline FLUSH_MOVES_EXTRACT     failed as expected   2296      8523      1
================================ ==================== ========= ========= =======

The pipeline model spends most of its time in the drain invariant. The counterexample traces of
the last run are the event sequences given above.
