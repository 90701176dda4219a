Low-power stepping: memory clock budget
=======================================

Stepping C gates each of the 24 memory clock pins with a clock gate in its wrapper. The single-port
memories open by their own ``enable``, each line bank's ``rclk`` by its narrowed ``read`` and its
``wclk`` by ``write_clock_enable``, the line buffer's registered return valid. Every gate is also
open during core reset and scan shift. This record takes the power of the 850 MHz block apart,
counts how often each of the 24 gates opens on the workload, and predicts stepping C's sign-off
power from the two. The goal is 75 mW on the workload at SS (``signoff/vlu_lp.limits.toml``).

Runs
----

All runs were made in a working tree of commit ``ddedb80`` whose RTL, bench, ``eco/respin.patch``
and ``eco/lp.patch`` were as committed.

#. ``make signoff-power-base``, that is ``signoff run signoff/vlu.toml --only power,ir -j 4 --out
   build/signoff/vlu_power``, on the
   routed 850 MHz block (``build/layout/6_final.def``, SHA-256 ``827d9567``)::

       PASS  power        4 of 4 items passed, 514 s
       PASS  ir           2 of 2 items passed, 785 s
       figures: power_mw=107.21

#. ``make memory-clocks`` simulates the workload
   (``+test=workload +seed=1 +period_ns=1.176``) on stepping B's and on stepping C's patched RTL
   with the bench unchanged, and writes ``build/memory_clocks/prediction.txt``::

       PASS ungated stepping: 24 pins counted over 1533 cycles of the window and 1533 of the run, workload passed
       PASS gated stepping: 24 pins counted over 1533 cycles of the window and 1533 of the run, workload passed

#. ``make memory-clocks-bad`` shows the counts refused for
   two bad inputs (see Checks).

The counting top, ``scripts/memory_clocks_tb.sv``, instantiates the locked bench and watches every
clock pin through hierarchical references into ``vlu_tb.dut``. At every rising edge of the core
clock it samples the pin's access signal (``ce_in``, or a line bank's ``wen_in`` and ``ren_in``)
and the gate's latched enable, and it counts the rising edges that reach the macro's clock pin.
Stepping B has no gates, so for it we count the cycles that a gate on the access signal would open
(access, core reset or ``scan_en``).

Power of the 850 MHz block
--------------------------

The sign-off's figures of run 1:

=============================== ========
Figure                          mW
=============================== ========
``power_mw``                    107.213
``macro_power_mw``              89.356
``sequential_power_mw``         10.474
``clock_power_mw``              4.286
``combinational_power_mw``      3.096
``internal_power_mw``           67.427
``switching_power_mw``          4.891
``leakage_power_mw``            2.895
=============================== ========

Note that the two sets of parts do not add up to the same total. ``power_mw`` is the sum of the
instances in ``power/instances.tsv`` (75.213 mW) plus the 2.0 mW that ``power.macro_mw`` adds to
each of the 16 memories (32.000 mW). The internal, switching and leakage parts hold the instances
alone, while the group parts carry the 32 mW in ``macro_power_mw``. The limits of stepping C state
the same 2.0 mW a memory, so these 32 mW stay in its ``power_mw`` whatever the gates do, and the
instances must come to at most 43 mW for the goal.

The instances, by the sign-off's own groups, with the flops and buffers split out:

=================================== ========= ============
Share                               mW        Of instances
=================================== ========= ============
Memories (16)                       57.356    76.3%
Scan flops (12,481)                 10.471    13.9%
Other flops (4)                     0.003     0.0%
Clock tree, buffers and gates (619) 4.286     5.7%
Other buffers and inverters         1.572     2.1%
Rest of the logic                   1.524     2.0%
All instances                       75.213    100.0%
=================================== ========= ============

Each memory in ``power/instances.tsv``:

===================== ====================== ========== ========== ======= =====
Instance              Cell                   Clock pins Clock pins Leakage Total
                                                        (mW)       (mW)    (mW)
===================== ====================== ========== ========== ======= =====
``u_index_buffer[0]`` ``fakeram7_64x256``    1          2.287      0.129   2.417
``u_index_buffer[1]`` ``fakeram7_64x256``    1          2.287      0.129   2.416
``u_split_list[0]``   ``fakeram7_64x21``     1          2.287      0.129   2.418
``u_split_list[1]``   ``fakeram7_64x21``     1          2.287      0.129   2.418
``u_element_map[0]``  ``fakeram7_64x28``     1          2.287      0.129   2.420
``u_element_map[1]``  ``fakeram7_64x28``     1          2.287      0.129   2.420
``u_fault_queue[0]``  ``fakeram_32x46``      1          2.287      0.129   2.416
``u_fault_queue[1]``  ``fakeram_32x46``      1          2.287      0.129   2.416
``u_line_bank[0]``    ``fakeregfile_128x64`` 2          4.575      0.129   4.770
``u_line_bank[1]``    ``fakeregfile_128x64`` 2          4.575      0.129   4.759
``u_line_bank[2]``    ``fakeregfile_128x64`` 2          4.575      0.129   4.746
``u_line_bank[3]``    ``fakeregfile_128x64`` 2          4.575      0.129   4.734
``u_line_bank[4]``    ``fakeregfile_128x64`` 2          4.575      0.129   4.768
``u_line_bank[5]``    ``fakeregfile_128x64`` 2          4.575      0.129   4.759
``u_line_bank[6]``    ``fakeregfile_128x64`` 2          4.575      0.129   4.746
``u_line_bank[7]``    ``fakeregfile_128x64`` 2          4.575      0.129   4.734
===================== ====================== ========== ========== ======= =====

Clock-pin energy
----------------

Every clock pin of the five memory views (``clk``, and ``wclk`` and ``rclk`` of the register file)
has a rise and a fall energy of 1.345 pJ, with no ``when`` condition, in a library whose units are
pF and V. The views therefore charge a fixed energy on every clock edge, enabled or not, and a pin
costs 2.69 pJ a cycle. The workload ran 1533 cycles in the sign-off's window of 1802.87 ns
(850.31 MHz), so an ungated pin draws 2 x 1.345 pJ x 1533 / 1802.87 ns = 2.287 mW.

The per-instance report agrees. An index buffer or fault queue, which the workload never accesses,
reports 2.287 mW of internal power, all of it its clock pin, and a line bank 4.575 mW. The other
pins add at most 0.002 mW of internal power to any memory. The 24 pins draw 54.896 mW, which is
95.7% of the memories' 57.356 mW and 73.0% of the instances' 75.213 mW. The rest of the memories'
power is leakage (2.062 mW) and the switching of their output nets (0.389 mW).

Open cycles
-----------

The power configuration names no window, so the sign-off counts the whole workload run
(``workload_ns`` 1802.87). The counts below use the same window, and the whole-run counts of both
steppings are the same numbers. Core reset holds for 22 of the 1533 cycles, and every gate is open
during it. Access counts the cycles with the access signal set, gate the cycles in which the gate
is open (for stepping B, would be open), and share is gate over 1533.

======================= ======== ======== ====== ======= ======== ====== =======
Instance                Pin      B access B gate B share C access C gate C share
======================= ======== ======== ====== ======= ======== ====== =======
``u_index_buffer[0,1]`` ``clk``  0        22     1.4%    0        22     1.4%
``u_split_list[0]``     ``clk``  164      186    12.1%   164      186    12.1%
``u_split_list[1]``     ``clk``  162      184    12.0%   162      184    12.0%
``u_element_map[0]``    ``clk``  164      186    12.1%   164      186    12.1%
``u_element_map[1]``    ``clk``  162      184    12.0%   162      184    12.0%
``u_fault_queue[0,1]``  ``clk``  0        22     1.4%    0        22     1.4%
``u_line_bank[0..7]``   ``wclk`` 416      438    28.6%   416      438    28.6%
``u_line_bank[0]``      ``rclk`` 1188     1210   78.9%   416      438    28.6%
``u_line_bank[1]``      ``rclk`` 1189     1211   79.0%   288      310    20.2%
``u_line_bank[2,3]``    ``rclk`` 1194     1216   79.3%   288      310    20.2%
``u_line_bank[4,5]``    ``rclk`` 1204     1226   80.0%   288      310    20.2%
``u_line_bank[6,7]``    ``rclk`` 1208     1230   80.2%   288      310    20.2%
======================= ======== ======== ====== ======= ======== ====== =======

Rows that name several instances hold equal counts for each. ``build/memory_clocks/prediction.txt``
lists all 24 pins.

- Each write gate is open in 438 cycles, as many as the 416 writes and the 22 reset cycles
  together, so ``write_clock_enable`` opens no extra cycle on this workload.
- The narrowed reads cut each bank's read cycles from 1188 to 1208 down to 416 (bank 0) and 288
  (banks 1 to 7).
- Stepping A's enables in the sign-off's gate-level run of run 1 (each pin's share of the window
  high, times 1533) equal stepping B's access counts on all 24 pins. The baseline of run 1 and
  stepping B thus use the memories alike on this workload.

Prediction
----------

We scale each pin's 2.287 mW by its open fraction in stepping C and keep every other figure of run 1.
The case with stepping B's bank reads takes each ``rclk`` gate at stepping B's read count plus the
reset cycles.

============================================ ============ ========= ===========
Case                                         Clock pins   Saving    ``power_mw``
                                             (mW)         (mW)      (mW)
============================================ ============ ========= ===========
850 MHz block, ungated (run 1)               54.90        0         107.21
Stepping C with stepping B's bank reads      21.03        33.86     73.35
Stepping C with the narrowed bank reads      10.36        44.54     62.67
============================================ ============ ========= ===========

Gating with stepping B's reads leaves a margin of only 1.65 mW to the goal, against effects that
were not estimated (see below). With the narrowed reads the margin is 12.3 mW.

The saving is that of the kit's views, which charge the same 1.345 pJ on every clock edge whether
the memory is enabled or not. A real memory's clock energy differs between idle and active cycles
and from these views, so the saving on silicon can be larger or smaller than this one.

Checks
------

``memory-clocks-bad`` runs the counts on two bad inputs, and both are refused:

- the gated stepping's probes on stepping B's RTL, which has no gates, where the simulator refuses
  each gate's path in ``scripts/memory_clocks_tb.sv``::

      FAIL simulation: the bench did not start, exit status 1 (build/memory_clocks/bad/path/run.log)

- stepping C with every line bank's write gate tied shut, where the workload fails::

      FAIL workload: the run did not end with BENCH PASS, exit status 1 (build/memory_clocks/bad/shut/run.log)
        BENCH FAIL 97.020 ns, cycle 83: load 1 'workload m8' (tag 0, unit-stride, e8, vl 1024, ...

On good runs the script also requires that every gated pin sees exactly as many rising edges as its
gate has open cycles, that every ungated pin sees all 1533, and that the counters' cycles equal the
bench's SUMMARY line. The prediction requires that both runs count the same window and that 1533
cycles of 1.176 ns fill the sign-off's window to within one cycle.

Not modelled or not checked
---------------------------

- No power run of stepping C's own netlist was read for this record. The stepping's first layout
  was built at the same time, and its sign-off (``runs/21``) decides the figure.
- The baseline is the 850 MHz block's netlist (stepping A). Stepping B's netlist was not run here,
  and its last recorded power is 107.2 mW, as the base's (``runs/12``).
- The 24 added gates are not counted. The five gates of the 850 MHz block draw 0.26 to 0.70 uW each
  in run 1, so 24 of them should add about 0.02 mW.
- The clock tree of stepping C drives 24 gate clock pins of about 2 fF in place of the memories'
  pins of 25 fF, a smaller load. The change in the tree's power was not estimated.
- A gated memory holds its last read data, where the ungated one returns all ones. The logic behind
  the read ports then toggles differently, and so does the narrowing logic itself. Neither was
  estimated.
- The counts come from the RTL with the gate's behavioural model. The sign-off counts toggles on the
  final netlist with the kit's cell.
- Only the workload with seed 1 was counted.
