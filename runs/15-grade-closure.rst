Speed grade vlu_950: closure
============================

Each run below is one layout of the grade from synthesis to the routed database (``make
grade-950``, 8 threads), judged at placement and global route from the flow's own reports, then by
the sign-off command and the project's checks. The levers come from the first run record
(``runs/14``). Setup is at SS in the functional mode, hold at FF; the flow's figures are estimates
on its own parasitics, the sign-off's are on a fresh extraction.

Runs
----

===== ========================================= ========= ============ ============ ============ ===========
Run   Change                                    Placed    After tree   Global route Routed       Drop at
                                                setup     setup, hold  setup, hold  setup, hold  placement
===== ========================================= ========= ============ ============ ============ ===========
1     Synthesis for 1.052 ns; 850 MHz grid       +32.3 ps +30.0, +9.8  +28.8, +10.0 +39.9, +7.9  1.19%, 1.71%
2     Run 1 and the grade's grid                -105.5 ps +38.1, +9.9  +31.3, +10.0 +45.9, +8.9  0.93%, 0.72%
3     Run 2 and the 850 MHz pins, copied        +29.4 ps  +28.6, +10.0 +30.7, +10.0 +42.0, +8.4  0.55%, 0.70%
4     Run 3 with the M7 straps at 0.64 um       -3.2 ps   +27.7, +9.8  +16.3, +10.1 +24.5, +8.7  0.67%, 0.73%
===== ========================================= ========= ============ ============ ============ ===========

The drop at placement is the flow's estimate on VDD and VSS, with each memory at 2.24 mW and inputs
toggling at 0.2 a cycle. Every run routed with 0 violations of the router.

Run 1: synthesis for the grade's period
---------------------------------------

The patched RTL synthesized against ``constraints/vlu_950_func.sdc`` gave 64,833 cells, 8,865.0 um2
of cell area and 5.1% SLVT cells (the 850 MHz netlist: 64,462 cells, 8,840.5 um2, 3.0% SLVT), with
the synthesis tool's own estimate of -330.3 ps before any buffering (the 850 MHz netlist's was
-245.1 ps at 1.176 ns, and closed at +63.9 ps). Placement and repair closed the 124 ps that the
first record showed: +32.3 ps placed, +39.9 ps routed, with hold repaired to +7.9 ps. The cones of
the first record needed no other lever, so neither placement guides nor useful skew were tried,
and the flops stayed LVT.

The placed drop estimate rose to 1.19% and 1.71%, as the first record foretold on the 850 MHz grid.

Run 2: the grade's grid
-----------------------

The grid of ``flow/vlu_950/settings.tcl`` (floorplan note, Speed grade vlu_950) halved the
estimate on VSS, to 0.72%. The sign-off command, asked for ``slack``, ``electrical``, ``power`` and
``ir`` alone on this layout, passed all four, with 1.57% of static drop on each rail against 3%
(the 850 MHz grade read 2.61%).

The placed setup read -105.5 ps: repair at placement had strung a chain of ten buffers and inverters on
``u_rf_write.merge_start[3]`` to ``mask_bits``. The repair after the tree took the chain out
(+38.1 ps), and the routed figure was the best of the three runs. Global routing left no overflow;
the denser straps took M6 from 33.7% to 35.0% of its remaining tracks.

The LEF abstract of this run, compared with the 850 MHz one by ``scripts/compare_abstracts.py``,
had the same outline and pin names but 1,707 of its 1,768 signal pins elsewhere along their edges:
the pin placer follows the netlist, and the grade's netlist is not the 850 MHz one. A drop-in
replacement must keep every pin.

Run 3: the 850 MHz pins
-----------------------

The grade's floorplan now copies every pin's layer, shape and place from the 850 MHz floorplan's
DEF (``pins_from_def``), and ``make check-abstract-950`` holds the two abstracts equal at every
signal pin. The placement of run 3 no longer built the chain: +29.4 ps placed, +42.0 ps and +8.4 ps
routed, 0.55% and 0.70% of drop at placement.

The project's checks on run 3 (``make grade-950-checks``):

============================================= ============================================================
Check                                         Result
============================================= ============================================================
Floorplan, placed and final                   8 of 8 each; 52.1% placed (at most 56%), 54.7% final (at
                                              most 60%); spare reach 20.0 um
Floorplan, bad inputs                         the five damages and the utilization case fail as expected
Clock tree                                    insertion 287.6 ps, skew 43.9 ps over 12,345 sinks with the
                                              SRAM clock pins (at most 350 and 80); bad tree fails
Cell mix                                      SLVT 6.2% of 81,919 cells; spares 2.123% of cell area
Scan shift, placed and final                  27 of 27 each; damaged chain fails
Known outputs                                 21 of 21 on the patched RTL; damaged RTL fails
Proofs                                        synthesized, placed and routed netlists equal to the patched
                                              RTL; a NAND-for-AND copy is refuted
Abstract against 850 MHz                      0 of 1,768 signal pins differ; VDD and VSS straps on M8 and
                                              M9 2.0 um wide (1.6 before); one pin moved fails
============================================= ============================================================

The whole sign-off run of run 3 passed every check that it reached but one: ``drc`` found 26
markers of rule M7.W.2 in the 69 windows that it drew, the widest horizontal extent of an M7 shape
being 640 nm. Every one lay on a 0.816 um M7 strap of the grade's grid; the router's own checks
pass such straps, since the technology LEF sets no widest width on M7.

Run 4: M7 straps within the rule
--------------------------------

The M7 straps are now 0.64 um wide, the widest that the rule allows, centred where the 850 MHz
ones stood (offset 4.48 um). The drop at placement rose a little, to 0.67% and 0.73%. Setup fell to
+24.5 ps after routing; the worst paths are now the commit unit's fault record
(``u_commit.oldest_tag`` to ``fault_tag`` and ``fault_element``), then the splitter's base to the
AGUs' addresses at +28.0 ps. This is the grade's layout; its checks and its sign-off are in the
release record.

No ECO stage was needed: the routed database met every target that the flow's reports and the
sign-off command judge, so there was no last violation to fix. The stage stays unwritten for the
grade.
