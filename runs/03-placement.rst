Placement of the full netlist
=============================

The first placement ran on an early full netlist (52,893 cells) on a core sized from it, 135.756 x
203.58 um: 52.0% utilization and +82.9 ps worst setup slack at SS with ideal clocks.

The netlist then grew, with eight loads per slot, the front-end release and the spare groups, and
the floorplan check failed on the old outline:

    FAIL utilization: 54.4% of the core (target 52.0%, 69833 cells and 16 macros)

We resized the core from the placed areas, first to 138.834 x 208.17 um (53.4% placed, because
repair added buffers), then to 140.67 x 210.87 um (51.9%, commit ``8dedec2``). The spare cells
were 1.7% of the placed cell area at 205 groups, so we raised them to 246 (commit ``79339f6``).

============================== ============ ============ ============
Figure (SS, func, ideal clock) ``8dedec2``  ``79339f6``  Limit
============================== ============ ============ ============
Synthesized cells              60,304       60,199       100,000
Placed cells and taps          73,214       73,711
Utilization                    51.9%        52.1%        52% +- 1.5
Worst setup slack              +43.1 ps     -28.9 ps     -60 ps here
Total negative slack           0            -28.9 ps
Spare share, reach             1.7%, 21.6   2.0%, 21.9   2%, 25 um
IR drop estimate, worst rail   7.9 mV       7.4 mV       18.9 mV
============================== ============ ============ ============

The one failing endpoint on ``79339f6`` is ``u_splitter.lines_fit[1]``, fed from
``u_line_buffer.tail``: the line-ring free count travels from the east side to the splitter and is
compared with the next head run's line count a cycle ahead of issue. The splitter's issue register
and run queue keep at least 146.7 ps, more than the 100 ps that the respin needs.

    u_splitter.lines_fit[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1117.94 1146.83  -28.89 (VIOLATED)
    u_splitter.queue[628]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1116.73  970.02  146.71 (MET)

Hold, the clock tree and routing were not run.
