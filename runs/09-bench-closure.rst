Bench closure: R9 alone and the two surviving mutants
=====================================================

The respin holds a device burst until its load is the oldest, and R9 of the design review puts
that hold into ``burst_base``, so that a held burst does not count as ready when a queued
translation request asks for a second credit. Until now the ``credits`` run failed only with R9
and R10 both undone. We added a case that fails with R9 alone undone and a case in which index
beats meet v0 reads, and we read the two survivors of the mutant check against the RTL. No RTL,
mutant draw or bench limit was changed.

The RTL copies below were made in a scratch folder under ``build/`` (written ``SCRATCH``) and are
not committed. The respin copy is ``rtl/*.sv`` with ``eco/respin.patch`` applied by ``patch -p2``,
as ``make respin`` does. Bench runs used ``$(SIM)`` with ``THREADS=4``, as the ``bench`` target
does, on ``tb/vlu_tb.f`` or on a copy of it that names the copied RTL and adds
``+define+VLU_RESPIN``::

    $(call SIM,FILE_LIST,vlu_tb,+test=credits +seed=1 +period_ns=1.176)

A run passes when it exits 0 and its last line is ``BENCH PASS``.

R9 on its own
-------------

The R9-undone copy is the respin copy with the hold ANDed after the credit check again and with
the queued request's credit test reading ``burst_base``. R10's fix stays:

.. code-block:: diff

   -      burst_ready[slot] = burst_allowed[slot] && credit_ok;
   +      burst_ready[slot] = burst_base[slot] && credit_ok && burst_allowed[slot];
   ...
   -  assign queue_go = |queue_want && (issue_sends || credits > 4'(|burst_allowed)) && !flush;
   +  assign queue_go = |queue_want && (issue_sends || credits > 4'(|burst_base)) && !flush;

With R10 fixed, the existing case (V, Y and X) keeps V's slot the older one, and V's requests ride
V's own bursts, so R9 never matters there. R9 needs a younger device load in the older slot, which
the specification allows: a younger load of the older slot can go ahead of an older load of the
other slot once the older slot's earlier runs are gone. The new case in ``credits``
(``held_device_behind_other_slot``) brings the L2 down to one credit, granted only once the previous
beat is complete, and then sends:

- W, slot 1, two pages by a stride of 4 KiB;
- X, slot 0, six pages;
- Y, slot 1, a device page and then an ordinary page.

X's walk and Y's walk both start while slot 1 still holds W's runs, so slot 1 stays the older slot
and Y's requests go ahead of X's. Once W's runs are gone, Y's translated device run leads slot 1,
held because X is older, while X still has pages to ask for.

The case fails if the loads do not finish within 3,000 cycles, if a page gets other than one
request and one burst, or if a load ends without exactly one DONE. It also fails when its premise
did not arise, that is, when Y's device page was not answered before X's last request or a load
took another slot. With ``VLU_RESPIN`` it also requires that Y's device burst follows every request
and burst of X, and that each device line is read once.

========================== ========== ============== ==============================================
RTL                        Define     Runs           ``credits``
========================== ========== ============== ==============================================
``rtl/`` (base)                       12 of 12 pass  pass
Respin copy                VLU_RESPIN 12 of 12 pass  pass
Respin copy, R9 undone     VLU_RESPIN 11 of 12 pass  fails, the loads hang in the new case
Respin copy, R10 undone    VLU_RESPIN ``credits``    fails, the existing case and the new premise
========================== ========== ============== ==============================================

The verdicts at seed 1 were::

    respin      CASE held device burst behind the other slot: Y's device page answered at cycle
                9762, X's last request at cycle 9901, X's DONE at cycle 9956, Y's device line read
                at cycle 9962
    R9 undone   BENCH FAIL 14929.320 ns, cycle 12695: held device burst behind the other slot: the
                loads did not finish within 3000 cycles, 3 beat(s) sent, 1 credit(s) unused
    R10 undone  BENCH FAIL 11787.048 ns, cycle 10023: held device burst behind the other slot: Y's
                device page was answered at cycle 9929, not before X's last translation request at
                cycle 9898

On the R9-undone copy W retired, and X and Y never wrote an element. Three beats went out (W's
first request, then W's two bursts carrying W's second request and Y's first), after which the one
credit stayed unused: Y's held run counted as a ready burst, so X's queued request waited for a
second credit that never came. The case failed the same way at seeds 2 to 5 and passed at those
seeds on the respin copy. The base passes it with Y's burst unheld (Y's device page answered at
cycle 9628, X's last request at 9797).

Index beats and v0 reads
------------------------

The index buffer of a slot has one port. A beat write wins, then a v0 read of the write port, then
a generator read. A copy of the RTL that drops ``!write_here`` from the v0 read of slot 1 (not a
mutant of the draw) passed all twelve runs. A probe on the committed RTL had counted 9 and 7 cycles
of the ``indexed`` run (slots 0 and 1) in which a v0 read met a beat of its slot, so none of those
reads fell on a row whose windows held an inactive element, which the write cycle's all-ones data
would have enabled.

The new case in ``indexed`` (``v0_reads_meet_beats``) puts a masked unit-stride load A (e64, vl 128,
every other element active) into slot s, and a strided load B of 64 one-element runs into the other
slot, so that C, an indexed load with 32 index beats and a v0 copy, follows A into slot s. C's
stream arrives while A's rows leave the write port. The case runs three rounds a slot and fails
unless A and C took slot s and some index beat came while A still had rows to write. On the copy
without the term, the ``indexed`` run now fails::

    BENCH FAIL 12196.884 ns, cycle 10372: load 144 'A, masked, rows leaving while C streams' (tag 15,
    unit-stride masked, e64, vl 128, base 0x000033b30000, vd 8): bad write: row 16 byte 8 belongs to
    inactive element 1

Surviving mutants
-----------------

Both draws were made with::

    signoff run signoff/vlu.toml --only mutants -j 4 --out SCRATCH/mutants

The first ran on the bench with the new ``credits`` case, and the second on the bench with both new
cases. Every mutant has the same verdict in both runs.

============================ ============ ============
Mutants caught               Before       After
============================ ============ ============
All modules, of 30           28 (93.3%)   28 (93.3%)
Control logic, of 20         20 (100%)    20 (100%)
Time, 4 cores                275 s        341 s
============================ ============ ============

Mutant 100 of the control draw was set aside by rule and redrawn in both runs. The survivors are
those of ``04-mutants``::

    survivor 12 (all): rtl/vlu_index_fill.sv:134: u_index_fill.write_here[1] stuck at 0 in
      '!write_here[slot]', in the logic of u_index_fill.generator_here
    survivor 18 (all): rtl/vlu_sram_64x28.sv:11: u_splitter.issue_load[0] inverted at pin wd_in of
      u_element_map[0].u_macro

Survivor 18
~~~~~~~~~~~

The mutant inverts the sequence bit (bit 27) of every element-map entry written to memory 0. On a
read, the bit goes from the extract's look-ahead queue through ``setup_entry[27]``,
``current_seq``, ``read_seq`` and ``select_seq`` to ``window_seq``. Only assertions read it, at
``vlu_extract.sv:666`` and ``vlu_rf_write.sv:315``. The extract and commit find an entry's load by
the load table's counts, as the specification says, so no port can show the bit. The mutant check
reads the RTL without its assertions. In simulation with them, the same change made by hand fails
the ``unit_stride`` run on both assertions, which the mutant check cannot count.

The macro is compared at its pins, so for the proof both copies hold the element map as a memory of
registers, with the behavioural model's read rule, in place of the macro. The golden copy is the
committed RTL, and the candidate adds the inverted bit-27 pin of ``u_element_map[0]``::

    $(call SYNTH_REFERENCE,vlu,SCRATCH/m18_golden/reference/vlu.v,GOLDEN_RTL)
    $(call SYNTH,vlu,SCRATCH/m18_mutant/synth,MUTANT_RTL)
    $(call EQUIV,SCRATCH/m18_mutant-m18_golden,SCRATCH/m18_golden/reference/vlu.v,
                 SCRATCH/m18_mutant/synth/vlu.v,SCRATCH/m18_mutant/synth/stages)

The equivalence checker found the two equivalent (exit 0) in 30 s, with the job that ``$(EQUIV)``
writes for every proof of the project (``scan_en`` held at 0, the other 14 macros compared at
their pins). The same job on a copy with bit 26 inverted instead, the marker bit that the extract
does use, ended not equivalent (exit 1) after 8 minutes, with a difference at
``u_line_bank[7].u_macro.raddr_in[5]``.

Survivor 12
~~~~~~~~~~~

The mutant grants a generator read of slot 1 in a cycle in which an index beat is written to slot
1. The write still takes the port, so the generators would take the write cycle's data as their
row. This cannot happen:

- The generators read only in the walk's group state, for the load that holds the front end of
  ``current_slot``, and that load's walk starts only after its last beat is written.
- Streams follow dispatch order, so a beat belongs to the oldest load whose stream is unfinished. A
  load dispatched earlier into the same slot has finished its stream, because its walk ended before
  the walking load could take the slot.
- A load dispatched later into the same slot transfers only after the front end is released
  (``walk_done``, a cycle after the walk leaves the group state) or after a flush, which also ends
  the group state. Its first beat is written two edges after its transfer at the earliest.

A probe bound into ``vlu_index_fill`` over the twelve runs of the final bench counted no cycle in
which a generator read met a beat of its slot, against 2,375 beat writes and 1,545 generator read
cycles. The v0 read met a beat of its slot in 83 cycles, 55 of them in ``indexed``.

The argument rests on dispatch, walk and stream state across three units, so a proof must start
from reset. We gave the equivalence checker the committed RTL's reference and the mutant's
synthesized netlist, made as for survivor 18 but with every macro in place. The project's job,
which names no reset, ended without an answer (exit 2) after 821 s. Without a reset the candidate
may power up in a state that the golden lacks, so a copy of the job held ``rst_n`` and ``hresetn``
low for four cycles. It also ended without an answer (exit 2) at the end of its 900 s budget,
having found no run on which the two designs part, and so did the same job with a budget of
2,700 s. The checker cannot decide this mutant, which rests on the reading and the probe above.

Open items
----------

- The R9 row of ``doc/design_review.rst`` still says that R9 alone has no failing case in the
  bench. It can now name the ``credits`` case ``held_device_behind_other_slot``.
- Survivors 12 and 18 stay in the draw, because no port can see either change. Survivor 18 is
  proved so, and survivor 12 is argued from the RTL but not proved.
- The respin's bench runs were made by hand, because ``make bench`` runs only the base.
