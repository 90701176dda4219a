Freed load entries, five layouts again and the clock check with OCV
==================================================================

A load that writes no element-map entry (``dispatch_vl`` 0, or a masked load with every v0 bit
clear) let the next load dispatched into its load-table entry report DONE before its data. The
mend changes the RTL of every configuration, so all five were laid out again from synthesis. In
the same runs the project's clock check moved from nominal arrivals to the constraints' OCV
derates, which the low-power stepping then failed, and its memory clock gates were mended before
any sign-off.

Cause and fix
-------------

The page splitter registered ``load_front_done`` and ``load_entries`` from ``load_valid``. In the
cycle after a retire freed an entry they still showed the freed load as done, with its old entry
count. With a count of 0, the load-order logic of the extract, the write port and commit took the
freed number for a done load without entries, stepped past it again and set its passed flag, which
only a retire, flush or core reset clears. The next load given that number was passed at once, so
commit offered its DONE and the extract and write port gave its element-map entries to the
following load. Both registers now take the retire from commit and read 0 from the edge on which
their load retires (``67e7f6e``). Every reader, the splitter's record close among them, then sees
the freed number as not done.

The testbench's ``reorder`` run gained the case ``empty entry reuse``. Sixteen loads wait behind
an older instruction that holds the ROB head, filling every load number of both slots, and the
oldest writes no entry (vl 0 in the first round, masked with no v0 bit set in the second). Once
all sixteen have given DONE they retire in order, and a load waiting at dispatch takes the freed
number. Its DONE must follow the write of its last active element.

========================== ============================================ ========================
Run (``+test=reorder``)    RTL before ``67e7f6e``                       RTL of ``67e7f6e``
========================== ============================================ ========================
Seed 1                     BENCH FAIL: DONE 3 cycles after dispatch,    BENCH PASS, B's DONE
                           element 0 not written, 7 checks failed       44 cycles after dispatch
Seeds 2 to 5               fail the same way                            pass
Round 1 alone (masked)     fails the same way                           passes
========================== ============================================ ========================

::

    BENCH FAIL 3483.900 ns, cycle 2963: load 129 'B, in the entry that A frees' (tag 12, unit-stride, e64, vl 16, base 0x000091f10000, vd 16): DONE offered before element 0 was written (row 32 byte 0: expected 0f, register file holds 75)
    CASE empty entry reuse, round 0 (vl 0): 16 loads DONE in the stall, A retired at cycle 2958, B dispatched at cycle 2960, B's DONE at cycle 3004

All twelve bench runs pass on the new RTL (``make bench``, 9 s), and the reorder run passes on the
respin's and the low-power stepping's patched RTL. The respin and low-power patches were refreshed
to the new line numbers with their content unchanged.

Clock check with OCV
--------------------

``scripts/clock_tree.tcl`` counted each sink at the midpoint of its early and late arrival, so the
5% derates did not count and the figures against the 350 ps and 80 ps limits were nominal. It now
takes insertion as the latest late arrival at any sink and skew as that arrival less the earliest
early arrival, with no common-path credit (``24ea75b``). On the new layouts, before the stepping's
repair:

=============== ======================== ===================== ============================
Configuration   Release 1.3 (nominal)    New layout, OCV       Latest sink
=============== ======================== ===================== ============================
``vlu``         272.2 / 35.6 ps          289.3 / 62.5 ps       a spare flop
``vlu_respin``  272.2 / 35.6 ps          289.3 / 62.5 ps       the base's tree
``vlu_950``     272.4 / 27.3 ps          297.4 / 75.6 ps       line bank 0 ``rclk``
``vlu_compact`` 257.2 / 29.5 ps          279.7 / 59.9 ps       line bank 1 ``rclk``
``vlu_lp``      295.5 / 50.2 ps          318.1 / 99.5 ps, FAIL line bank 6 ``rclk``
=============== ======================== ===================== ============================

Low-power stepping's memory gates
---------------------------------

Each memory pin of the stepping sat behind an ICGx1 and a BUFx12f, 65 to 75 ps in all, on the net
above its nearest leaf, so the memories trailed every flop. Line banks 5 and 6 and index buffer 0
had their nearest leaves under the tree builder's sixth level, a level deeper than the other
gates, and arrived latest. We tried, on the routed stepping:

========================================================= ================= ==============
Memory gates                                              Memory pins, late Check
========================================================= ================= ==============
ICGx1 and BUFx12f, net above the nearest leaf (before)    287.3 to 318.1 ps 318.1 / 99.5
Tap chosen by estimated arrival, any level                249.3 to 313.8 ps 313.8 / 100.2
ICGx3 (SLVT) driving the pin                              274.7 to 306.7 ps 306.7 / 88.3
ICGx3, deep gates one level up                            276.3 to 297.3 ps 297.3 / 77.7
ICGx8DC, deep gates one level up                          254.2 to 293.8 ps 308.4 / 89.1
ICGx8DC                                                   250.6 to 298.3 ps 298.3 / 81.6
ICGx5 (SLVT), deep gates one level up (``8b3d87e``)       265.8 to 290.0 ps 290.0 / 71.0
========================================================= ================= ==============

Taps chosen by the placement estimate hung gates on long upper nets, which slowed every flop below
them. ICGx8DC passes the clock in 33 ps but loads its tap with 5.9 fF; on the BUFx4 above line
bank 6 that delayed a whole branch, and a flop there became the latest sink. ICGx5 loads its tap
with 2.2 fF, as the BUFx12f did, passes the clock in 45 to 51 ps and drives its pin with 60 to
65 ps of transition at SS. Every memory gate's enable keeps at least 54 ps of setup slack on the
tree database before repair and 93 ps on the routed one, and 85 ps of hold at FF.

Layouts
-------

Synthesis gives 64,131 cells for the base, 64,849 for the grade and 65,015 for the stepping
(synthesis' own count). The flow's routed figures, on the checkout of ``1db1e9b`` built from an
empty folder (the respin's from its change script's report):

=============== ================= ================== ====================
Configuration   Setup, SS         Hold, FF           Clock (OCV)
=============== ================= ================== ====================
``vlu``         +52.1 ps          +8.5 ps            289.3 / 62.5 ps
``vlu_respin``  +35.4 ps          +8.5 ps            289.3 / 62.5 ps
``vlu_950``     +35.1 ps          +7.2 ps            297.4 / 75.6 ps
``vlu_compact`` +40.7 ps          +9.0 ps            279.7 / 59.9 ps
``vlu_lp``      +45.8 ps          +7.0 ps            290.0 / 71.0 ps
=============== ================= ================== ====================

The respin is the change script run again on the new routed base: 15 spare cells of 30 rewired,
no cell added, removed, moved or resized, the router clean, its routed netlist proved equal to the
patched RTL, and all 16 drawn layers below M1 equal to the base's by XOR. Its worst setup path
now runs through the device hold's spares (``burst_base[0]``, +35.4 ps at SS).

In that checkout ``make -j3 signoff THREADS=4 SIGNOFF_CONFIGS=""`` built every configuration to
its views and ran every check of our own with its bad inputs, all passing, in 23 minutes. The
sign-off figures are in the release record (``runs/24``).

What did not run
----------------

- The known random form of the fault (``fault_ready`` high one cycle in ten, every third load
  masked with no v0 bit set) was not reproduced in the bench; the case covers the ordered form,
  with the load that writes no entry always the oldest.
- The case fixes neither the freed load number, which the earlier random loads of the run decide,
  nor any load but the unmasked unit-stride one that takes the freed entry.
