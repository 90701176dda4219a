Respin: the metal-only change and its first whole run
=====================================================

The respin carries the device hold and FQ_FULL as a patch in ``eco/`` and as a script on the routed
base database. ``make respin`` on the frozen base (commit ``90d3d7b``) rewired 14 spare gates and
one spare flop, added and moved no cell, routed the changed nets with 0 violations, and proved the
respin's routed netlist equal to the patched RTL; the proof failed, as it must, on a copy with a
NAND2 where an AND2 belongs.

====================================== =========== ===========
Figure (change script's report)        Base        Respin
====================================== =========== ===========
Worst setup at SS                      +55.3 ps    +55.3 ps
Worst hold at FF                       +6.8 ps     +6.8 ps
Setup through ``burst_base[0]`` at SS  +129.4 ps   +66.4 ps
Setup through ``burst_base[1]`` at SS  +124.5 ps   +63.1 ps
Router violations                      0           0
Spare cells used                                   15 of 30
====================================== =========== ===========

The hold costs about 61 ps on the issue path, inside the 100 ps that the base keeps there for it.

The first whole run of ``signoff/vlu_respin.toml`` (a clean clone of ``90d3d7b``) passed every
check it reached, ``frozen`` (base layers, placement, clock tree, pins and outline equal to the
base), ``lvs``, ``drc``, ``routing``, ``slack``, ``ir``, ``bench`` with the respin's cases,
``gatesim`` and ``mutants`` among them, but failed ``rtl`` and ``equiv`` on one register:

    FAIL  rtl    fail registers: 1 of 12673 registers' next states differ from the RTL:
                 u_spare_core.g_group[22].u_flop
    FAIL  equiv  fail registers: 1 of 12798 registers' next states differ from the synthesised
                 netlist: u_spare_core.g_group[22].u_flop

The sign-off pairs registers by name, and the flop that now holds FQ_FULL kept its spare name,
under which the RTL has a tied spare flop. The change script now renames that flop to the name that
synthesis of the patched RTL gives the flag (commit ``99f8b6c``), and the frozen table names the
rename as its one exception. A partial run on that layout passed ``frozen`` (8 of 8), ``equiv``,
``rtl``, ``lvs`` and ``slack``. The first run was stopped during its timing audits (``sdc``,
``clocks``, ``constrained``, ``exceptions``), which therefore have no result for it, and a whole
run of the renamed layout was started from a clean clone of ``99f8b6c``.
