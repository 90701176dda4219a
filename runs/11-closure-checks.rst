Closure checks: scan enable, the respin's own checks, base layers and proofs
============================================================================

These runs were made on the layout of the frozen RTL (commit ``05a1952``, layout scripts unchanged
since ``0422bbd``), rebuilt in ``build/`` with 8 threads. The rebuilt base gave the same clock tree
(272.2 ps insertion, 35.6 ps skew over 12,345 sinks) and the same change report for the respin as
the runs of ``runs/07`` and ``runs/08``.

Scan enable in shift mode
-------------------------

Both modes held ``scan_en`` by case analysis, so its own network (the port, its buffers, every scan
mux select and the five clock gates' test pins) was never timed, although placement buffers it. We
took the case analysis out of ``constraints/vlu_shift.sdc`` and left the functional mode as it was.
Capture paths are then timed in the shift mode as well, at the 10 ns shift period.

The first try gave ``scan_en`` the core port budget (2 ns of the 10 ns period) alone. The sign-off's
``slack`` check failed on the 162 flops of the fabric chain, because their paths started on ``clk``
and fell under the crossings' bound of one core period::

    fail setup/shift/SS: -1.3181 ns (at least 0), scan_en to u_config.clear_acknowledge_sync.q$_DFF_P_/SE;
         162 of 38489 endpoints miss, by 207.3 ns in all

The port now carries the fabric budget as well (``-add_delay`` on ``hclk``). A second try cut the
launch against the other clock with a false path. ``slack`` passed, but ``constrained`` failed,
because a path between clocks must keep a bound::

    fail crossings/shift: clk to hclk: no bound on the paths to u_config.ahb_hrdata[0]$_SDFFE_PP0P_/SE,
         ... and 160 more; hclk to clk: no bound on the paths to g_agu[0].u_agu.address[0]$_DFFE_PP_/SE,
         ... and 12322 more

The launch against the other clock is now bounded by one shift period with
``set_max_delay 10000 -ignore_clock_latency`` and has no hold check. The enable must settle within
the shift period, and this bound says exactly that. The worst paths from ``scan_en`` on the routed
base, at the parasitics of that run (``make scan-enable-report``):

========================================= ============= ============= ===============================
Path from ``scan_en``                     SS            FF            Endpoint
========================================= ============= ============= ===============================
Setup, core budget                        +7,482.5 ps   +7,691.8 ps   ``u_splitter.u_index_gate`` SE
Setup, fabric budget                      +7,727.5 ps   +7,820.7 ps   ``u_config.burst_count_sync``
Hold, core budget                         +57.5 ps      +32.8 ps      ``u_config.load_gray[5]`` SE
Hold, fabric budget                       +73.7 ps      +38.8 ps      fabric chain
Hold to a clock gate's test pin           +196.2 ps     +115.3 ps     ``u_line_buffer.u_input_gate``
========================================= ============= ============= ===============================

The enable arrives 544 ps after its budget at SS through the three-level buffer tree that placement
built (``rebuffer6933``, ``rebuffer8728``, ``rebuffer7375`` on the worst hold path), so the layout
needs no repair. A partial run of ``slack``, ``constrained``, ``exceptions`` and ``sdc`` on this
constraint passed all four. The run now times 66,024 endpoints, against 53,538 before, under 21
exceptions, against 18.

The respin's own checks
-----------------------

The project's checks now run on the respin's final database as on the base's (``make
respin-checks``). A used spare no longer counts as a spare: a gate is used once its output has a
reader or an input is driven by anything but its tie cell, and a flop once its D input is. The reach
is now measured to the far corner of the nearest unused cell of each of the seven kinds, where it was
measured to the far corner of the nearest whole group. The placed base reads 20.0 um by the new rule,
against 21.3 um by the old.

=================================== ================================ ================================
Check                               Base, final database             Respin, final database
=================================== ================================ ================================
Outline                             144.072 x 216.270 um, 1.501      144.072 x 216.270 um, 1.501
Utilization, final (placed)         54.6% (52.0%)                    54.6%, cell area equal to base
Insertion delay, skew of ``clk``    272.2 ps, 35.6 ps, 12,345 sinks  272.2 ps, 35.6 ps, 12,345 sinks
SLVT                                5.7% (4,635 of 81,787)           5.7% (4,635 of 81,787)
Spare share of cell area            2.131%, 0 used                   2.119%, 15 used cells left out
Reach to an unused spare of each    20.0 um                          20.0 um
kind
Scan shift and two loads            27 of 27                         27 of 27
=================================== ================================ ================================

Near the groups that the respin used, every point within 25 um of the group reaches an unused spare
of each kind within these distances (the check's own lines):

    u_spare_core.g_group[22], and, inv, nand, nor, flop used: within 25 um of it, flop 10.0, inv 9.9,
      nand 10.0, nor 10.9, and 9.9, or 11.0, ao21 7.8 um
    u_spare_core.g_group[8], nor, or used: within 25 um of it, flop 10.0, inv 9.9, nand 10.0,
      nor 10.9, and 9.9, or 11.0, ao21 7.8 um
    u_spare_core.g_group[0], and, nand, or used: within 25 um of it, flop 8.5, inv 8.1, nand 11.5,
      nor 8.4, and 10.0, or 9.6, ao21 8.0 um
    u_spare_core.g_group[150], and, nand, or used: within 25 um of it, flop 9.9, inv 9.4, nand 11.5,
      nor 9.3, and 10.0, or 9.6, ao21 9.5 um

Groups 136 and 137 (one NAND2 each) read 11.5 um at most. Each new rule was seen to fail once: the
reach check fails on a respin whose 30 spare flops within 40 um of group 22 take their D input from
the flag (flop reach 42.2 um), and the spare share fails on a respin netlist whose 296 spare flops
all take ``scan_en`` as D.

Base-layer comparison and proofs
--------------------------------

``scripts/compare_base_layers.py`` reads the kit's layer map, takes every entry below M1 by its name
(33 of 108), and XORs each drawn one between the base and respin streams in 25 um tiles with 4
threads, with text labels compared by string and place. A layer that the map does not name but the
stream holds (31/0, the placement blockages) is compared as well. All 16 drawn layers agree, with
shape counts equal in both streams, in 112 s. A respin stream with one buffer moved by one site
fails on 13 layers. Excerpts are in ``excerpts/10-base-layers.txt``.

``make equiv-final`` proves the routed base netlist equal to the frozen RTL (exit 0, 3,310 points:
747 output bits and 1,940 pins of the 16 memories) and fails, as it must, on a copy with the AND2
that drives ``dispatch_ready``'s output buffer turned into a NAND2. The respin's proof and its bad
case passed again on this build.

Not run here: the whole sign-off of either stepping, which ``runs/12`` records.
